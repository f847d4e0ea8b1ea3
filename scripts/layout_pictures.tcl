# DEF=... MACRO_VIEWS=... IMAGES=... QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_pictures.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set images $::env(IMAGES)
file mkdir $images

proc picture {file options} {
    set arguments {}
    foreach option $options {
        lappend arguments -display_option $option
    }
    save_image -width 1000 {*}$arguments $file
}

# layout: macros, cells and signal routing, without filler cells and the power grid
set plain {
    {{Instances/Physical/Fill cell} false}
    {{Instances/Physical/Welltap} false}
    {{Nets/Power} false}
    {{Nets/Ground} false}
}
picture $images/layout.png $plain

# congestion: the router's demand estimated from pin spread (RUDY), over the cells without their wires
set unwired [concat $plain {{{Nets/Signal} false} {{Nets/Clock} false}}]
picture $images/congestion.png [concat $unwired {{{Heat Maps/Estimated Congestion (RUDY)} true}}]

# placement density
picture $images/density.png [concat $unwired {{{Heat Maps/Placement Density} true}}]

# close-up of the cells that CLOSE_UP names by pattern, highlighted, with 40 um around them
if {[info exists ::env(CLOSE_UP)]} {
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
        error "layout_pictures: CLOSE_UP matches no cell"
    }
    foreach pattern $::env(CLOSE_UP) {
        select -type Inst -name $pattern -highlight 0
    }
    set margin 40.0
    set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
        [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
    set options {}
    foreach option $plain {
        lappend options -display_option $option
    }
    save_image -area $area -width 800 {*}$options $images/close_up.png
}
