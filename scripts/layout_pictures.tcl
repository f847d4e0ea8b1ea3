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

