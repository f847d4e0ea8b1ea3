# DEF=... MACRO_VIEWS=... IMAGES=... CLOSE_UP="PATTERN ..." [CLOSE_UP_NETS="NET ..."] QT_QPA_PLATFORM=offscreen
#     openroad -gui -exit -no_splash scripts/close_up_picture.tcl
# the highlight needs the GUI, which writes only pictures of a given area
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set images $::env(IMAGES)
file mkdir $images
set plain {
    {{Instances/Physical/Fill cell} false}
    {{Instances/Physical/Welltap} false}
    {{Nets/Power} false}
    {{Nets/Ground} false}
}
# the cells that CLOSE_UP names, highlighted, with 40 um around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(CLOSE_UP) {
        if {[string match $pattern $name]} {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            break
        }
    }
}
if {$x0 eq ""} {
    error "close_up_picture: CLOSE_UP matches no cell"
}
foreach pattern $::env(CLOSE_UP) {
    select -type Inst -name $pattern -highlight 0
}
if {[info exists ::env(CLOSE_UP_NETS)]} {
    foreach net $::env(CLOSE_UP_NETS) {
        select -type Net -name $net -highlight 1
    }
}
set margin 40.0
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
set options {}
foreach option $plain {
    lappend options -display_option $option
}
save_image -area $area -width 800 {*}$options $images/close_up.png
