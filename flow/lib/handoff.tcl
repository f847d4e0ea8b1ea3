# one corner a session, so that each timing view carries only its own corner's delays; then one session a mode for
# the constraints, with the parasitics of all three corners
set level $::env(LEVEL)
source flow/$level/setup.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set views $::env(MACRO_VIEWS)
set results $::env(PNR_DIR)
set out $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)
set work $out/work
file mkdir $work
set_thread_count $threads

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
    ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
set macro_libs [lsort [glob $views/*.lib]]

if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $results/7_eco.odb

    # the functional constraints without the port drivers, which would count the driver into every arc of the view
    set source [open constraints/func.sdc]
    set sdc [open $work/func_views.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $sdc $line
        }
    }
    close $source
    close $sdc
    set ::clock_tree_built 1
    read_sdc $work/func_views.sdc
    set_propagated_clock [all_clocks]

    # the views carry the hand-off cell name, which is not the database's top where two levels share one RTL top.
    # The SPEF writer takes the top's name, so the delivered copy gets its header renamed.
    extract_parasitics -ext_model_file [dict get $corner_rules $corner]
    write_spef $work/$corner.spef
    set extracted [open $work/$corner.spef]
    set spef [open $out/${cell}_$corner.spef w]
    while {[gets $extracted line] >= 0} {
        if {[string match {\*DESIGN *} $line]} {
            puts $spef "*DESIGN \"$cell\""
            break
        }
        puts $spef $line
    }
    fcopy $extracted $spef
    close $extracted
    close $spef
    file delete $work/$corner.spef
    write_timing_model -library_name ${cell}_$corner -cell_name $cell $out/${cell}_$corner.lib

    if {$corner eq "ss_100C_1v60"} {
        source flow/lib/abstract_lef.tcl
    }
} else {
    # constraints of one mode
    # the source SDC measures the port delays on the tree at run time; written back from the timer, each delay
    # counts from one register's clock pin, the one nearest the mean arrival at every corner, and the file reads
    # anywhere
    set mode $::env(MODE)
    foreach corner $corners {
        read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $results/7_eco.odb

    set_mode $mode
    foreach corner $corners {
        set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        define_scene $corner -mode $mode -liberty [concat $cell_lib $macro_libs]
        read_spef -corner $corner $out/${cell}_$corner.spef
    }

    set ::clock_tree_built 1
    read_sdc -mode $mode constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $work/${mode}_timer.sdc
}
