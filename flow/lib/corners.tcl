# slow and fast scenes for the stages behind the tree; setup.tcl has read the ss library, which keeps the cells'
# pins and functions, and the SRAMs have their typical view at both corners
set cell_libs $kit/sky130_fd_sc_hd/lib
set slow_lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $fast_lib
set macro_libs [lsort [glob $views/*.lib]]
set_mode func
define_scene slow -mode func -liberty [concat $slow_lib $macro_libs]
define_scene fast -mode func -liberty [concat $fast_lib $macro_libs]

# shift mode beside the functional one, once the clock tree stands, so that repair sees the scan paths too; its
# scenes come first, since the port delays of its constraints count from the registers' mean clock arrival in them
proc read_shift_mode {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::slow_lib $::macro_libs]
    define_scene shift_fast -mode shift -liberty [concat $::fast_lib $::macro_libs]
    read_sdc -mode shift constraints/shift.sdc
    set_scene slow
}

# extraction rules of each corner: max RC at slow, min RC at fast
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
    slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]

# routed parasitics of both corners, written beside the stage's database and read back for the scenes of both modes
proc extract_corners {stage} {
    foreach {corner rules} $::corner_rules {
        extract_parasitics -ext_model_file $rules
        write_spef $::results/${stage}_$corner.spef
    }
    read_corner_parasitics $::results/${stage}_slow.spef $::results/${stage}_fast.spef
}

proc read_corner_parasitics {slow fast} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        read_spef -corner $scene [expr {[string match *fast $scene] ? $fast : $slow}]
    }
}

# setup and hold at each corner, and the electrical limits
proc report_corners {stage} {
    set reports $::results/reports
    file mkdir $reports
    set channel [open $reports/${stage}_corners.txt w]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {side name} {-max setup -min hold} {
            puts $channel [format "%s %s worst %.3f ns, total negative %.3f ns" $scene $name \
                [worst_slack $side -corner $scene] [total_negative_slack $side -corner $scene]]
        }
    }
    close $channel
    report_design_area
    report_design_area > $reports/${stage}_area.txt
    foreach scene {slow fast} {
        report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
            > $reports/${stage}_${scene}_setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
            > $reports/${stage}_${scene}_hold.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# every timing endpoint has a constraint; input ports that drive nothing (AHB-Lite burst, protection and
# htrans[0], which the slave ignores) show as endpoints once the port delays take a reference pin
proc require_timed {} {
    set report $::results/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set missing {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        }
        lappend missing $name
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] unconstrained endpoints, listed in $report"
    }
}

# scan_en and scan_mode are constant in both modes, so the timer gives their buffer trees no slew; sign-off judges
# those nets all the same, so the case analysis is lifted while repair_design looks at them
proc repair_design_with_test_ports {} {
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
}
