source flow/lib/common.tcl

set stage $::env(STAGE)
read_db $results/$stage.odb
source flow/lib/corners.tcl
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
if {[file exists $results/${stage}_slow.spef]} {
    read_corner_parasitics $results/${stage}_slow.spef $results/${stage}_fast.spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placed"
}
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# buffers, inverters and the delay cells of hold repair
proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlybuf|dlymetal)} [[$inst getMaster] getName]
}

# repair buffers scan_mode too, so its net is traced back to the port
proc from_scan_mode {net} {
    while {$net ne "NULL"} {
        if {[$net getName] eq "scan_mode"} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# buffers, inverters and the OR with scan_mode pass the reset on
proc passes_reset {inst} {
    if {[is_repeater $inst]} {
        return 1
    }
    if {[string match {sky130_fd_sc_hd__*or2_*} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [from_scan_mode [$iterm getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# asynchronous pins behind a net, with the cells passed on the way to each
proc reset_pins {net depth} {
    upvar pins pins nets nets
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_reset $inst]} {
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} {
                reset_pins $next [expr {$depth + 1}]
            }
        } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            dict set pins [$iterm getName] $depth
        }
    }
}

proc worst_slack {pins scene side} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set sources {core u_core_reset_sync.sync chan u_chan_reset_sync.sync ahb hresetn}
puts [format "reset_report: %s, %s wires, propagated clocks: %s" $stage $wires [expr {$stage ne "3_place"}]]
puts [format "%-5s %6s %7s %6s %8s %9s %9s %9s %9s" domain pins stages cells fanout "rec ss" "rec ff" "rem ss" "rem ff"]
foreach {domain source} $sources {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
        set start [$bterm getNet]
    } else {
        foreach inst [$block getInsts] {
            if {[string match $source* [$inst getName]]} {
                set start [[$inst findITerm Q] getNet]
            }
        }
    }
    set pins [dict create]
    set nets {}
    reset_pins $start 0
    set stages [tcl::mathfunc::max {*}[dict values $pins]]
    set fanout 0
    foreach net [lrange $nets 1 end] {
        set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
    set sta_pins [get_pins [dict keys $pins]]
    puts [format "%-5s %6d %7d %6d %8d %9s %9s %9s %9s" $domain [dict size $pins] $stages [expr {[llength $nets] - 1}] \
        $fanout [worst_slack $sta_pins slow max] [worst_slack $sta_pins fast max] \
        [worst_slack $sta_pins slow min] [worst_slack $sta_pins fast min]]
    if {[info exists ::env(PATHS)]} {
        report_checks -to $sta_pins -path_delay max -scenes slow -format full -fields {slew cap fanout} -digits 3
        report_checks -to $sta_pins -path_delay min -scenes fast -format full -digits 3
    }
}

# the worst slew at the pins of each tree at ss
set_scene slow
foreach {domain source} $sources {
    set worst_slew 0.0
    set tree_nets 0
    foreach net [$block getNets] {
        if {![string match reset_${domain}_* [$net getName]]} continue
        incr tree_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [$iterm getName]]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    puts [format "%s: %d tree nets, worst slew %.3f ns at ss" $domain $tree_nets $worst_slew]
}
