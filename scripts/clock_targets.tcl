set def $::env(DEF)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set schedule [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "constraints/skew_schedule.tcl"}]
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set failures 0
proc result {good line} {
    puts "clock_targets: $line, [expr {$good ? "ok" : "FAIL"}]"
    if {!$good} {
        incr ::failures
    }
}

# slow corner with the layout's parasitics
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob -nocomplain $views/*.lef]] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob -nocomplain $views/*.lib]] {
    read_liberty $lib
}
read_def $def
read_sdc $sdc
set_propagated_clock [all_clocks]

# a case damages the layout before the measurement, so that the check can be seen to fail
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# limits of the specification
set tree_clock clk_core
set insertion_limit 4.0
set skew_limit 0.6
set offset_tolerance 0.150
set offset_limit 2.0
set hold_area_limit 0.08

# planned offsets: skew_schedule holds each instance pattern (Tcl glob on the full name) with its offset in ns and
# reason, and balanced_sinks the patterns held at offset 0
set reader [interp create]
$reader eval [list source $schedule]
set plan {}
dict for {pattern entry} [$reader eval {set skew_schedule}] {
    if {![dict exists $entry offset] || ![string is double -strict [dict get $entry offset]] ||
        ![dict exists $entry reason] || [string trim [dict get $entry reason]] eq ""} {
        result 0 "schedule entry $pattern without an offset or a reason"
        continue
    }
    lappend plan [list $pattern [dict get $entry offset]]
}
foreach pattern [$reader eval {expr {[info exists balanced_sinks] ? $balanced_sinks : {}}}] {
    lappend plan [list $pattern 0.0]
}
interp delete $reader

# late arrival of the rising clk_core edge at a clock pin, or nothing
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival $pin]
    if {[regexp "\\($::tree_clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        return $late
    }
    return ""
}

# sinks: clock pins of the flops and macros on clk_core
set sinks {}
foreach pin [all_registers -clock $tree_clock -clock_pins -edge_triggered] {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
        dict set sinks [get_full_name $pin] [list [get_full_name [$pin instance]] flop $arrival]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            dict set sinks [get_full_name $pin] [list [get_full_name [$pin instance]] macro $arrival]
        }
    }
}
if {[dict size $sinks] == 0} {
    result 0 "no sink of $tree_clock has an arrival"
    exit 1
}

# sinks that a schedule entry claims
set scheduled {}
foreach entry $plan {
    lassign $entry pattern offset
    dict set scheduled $pattern {}
    dict for {pin sink} $sinks {
        if {[string match $pattern [lindex $sink 0]]} {
            dict lappend scheduled $pattern $pin
        }
    }
}
set claimed [concat {*}[dict values $scheduled]]

# insertion delay over every sink, offsets included
set latest 0.0
set latest_pin ""
dict for {pin sink} $sinks {
    if {[lindex $sink 2] > $latest} {
        set latest [lindex $sink 2]
        set latest_pin $pin
    }
}
result [expr {$latest <= $insertion_limit}] \
    [format "insertion delay %.3f ns at %s, limit %.1f ns, %d sinks" $latest $latest_pin $insertion_limit [dict size $sinks]]

# skew among the flops without an offset, from their arrivals
set free {}
dict for {pin sink} $sinks {
    if {[lindex $sink 1] eq "flop" && $pin ni $claimed} {
        lappend free [lindex $sink 2]
    }
}
if {[llength $free] == 0} {
    result 0 "skew: no $tree_clock flop without an offset"
    set reference 0.0
} else {
    set earliest [tcl::mathfunc::min {*}$free]
    set reference [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    result [expr {[tcl::mathfunc::max {*}$free] - $earliest <= $skew_limit}] \
        [format "skew %.3f ns over %d flops without an offset (%.3f to %.3f ns, mean %.3f), limit %.1f ns" \
             [expr {[tcl::mathfunc::max {*}$free] - $earliest}] [llength $free] $earliest [tcl::mathfunc::max {*}$free] \
             $reference $skew_limit]
}

# each offset against the mean arrival of the flops without one; every sink of an entry must hold it
foreach entry $plan {
    lassign $entry pattern offset
    set pins [dict get $scheduled $pattern]
    if {[llength $pins] == 0} {
        result 0 "offset $pattern: plan $offset ns matches no sink of $tree_clock"
        continue
    }
    set achieved [lmap pin $pins {expr {[lindex [dict get $sinks $pin] 2] - $reference}}]
    set low [tcl::mathfunc::min {*}$achieved]
    set high [tcl::mathfunc::max {*}$achieved]
    set mean [expr {[tcl::mathop::+ {*}$achieved] / [llength $achieved]}]
    set error [tcl::mathfunc::max [expr {abs($low - $offset)}] [expr {abs($high - $offset)}]]
    set largest [tcl::mathfunc::max [expr {abs($low)}] [expr {abs($high)}] [expr {abs($offset)}]]
    result [expr {$error <= $offset_tolerance && $largest <= $offset_limit}] \
        [format "offset %s: plan %+.3f ns, achieved %+.3f ns (%+.3f to %+.3f) over %d sinks, off by %.3f ns, limits %.3f and %.1f ns" \
             $pattern $offset $mean $low $high [llength $pins] $error $offset_tolerance $offset_limit]
}

# hold buffers: named hold* by the repair, or delay cells off the clock network
set cell_area 0.0
set hold_area 0.0
set hold_named 0
set hold_delay_cells 0
set placed_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {$type ne "CORE_SPACER"} {
        set placed_area [expr {$placed_area + $area}]
    }
    if {$type ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set delay_cell [regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]
    if {$delay_cell && ![string match hold* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set delay_cell 0
            }
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set delay_cell 0
            }
        }
    }
    if {[string match hold* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_named
    } elseif {$delay_cell} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_delay_cells
    }
}
set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
result [expr {$share < $hold_area_limit}] \
    [format "hold buffers %.2f%% of standard-cell area (%d named hold*, %d other delay cells, %.0f of %.0f um2), limit %.0f%%" \
         [expr {100 * $share}] $hold_named $hold_delay_cells $hold_area $cell_area [expr {100 * $hold_area_limit}]]

# utilization: cells, taps and macros over the core; reported, since the 48% target holds at the floorplan
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "clock_targets: utilization %.1f%% (%.0f of %.0f um2), reported" \
          [expr {100 * $placed_area / $core_area}] $placed_area $core_area]

if {$failures > 0} {
    puts "clock_targets: FAIL, $failures targets missed"
    exit 1
}
puts "clock_targets: PASS"
exit 0
