set handoff $::env(HANDOFF_DIR)
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set top muscatine_bhs
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# one line for each view, and a failed view fails the session
set failures 0
proc result {label problems figures} {
    if {[llength $problems]} {
        puts "handoff_readback: $label: FAIL, [join $problems {; }]"
        incr ::failures
    } else {
        puts "handoff_readback: $label: [join $figures {, }], ok"
    }
}

# a view that does not load ends the session; the reader's messages are kept for the checks
proc load {label command} {
    if {[catch {with_output_to_variable messages $command} error]} {
        puts "handoff_readback: $label: FAIL, does not load: $error"
        exit 1
    }
    return $messages
}

proc unmatched {messages} {
    lmap line [split $messages \n] {
        if {![string match "*not found*" $line]} continue
        regsub {^\[WARNING [A-Z]+-[0-9]+\] } $line ""
    }
}

proc file_exists {label file} {
    if {![file readable $file]} {
        puts "handoff_readback: $label: FAIL, cannot read $file"
        exit 1
    }
    return $file
}

proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc difference {label expected found} {
    set missing {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    set problems {}
    if {[llength $missing]} {
        lappend problems "[llength $missing] netlist ports missing from the $label ([lrange $missing 0 4])"
    }
    if {[llength $extra]} {
        lappend problems "[llength $extra] $label pins not in the netlist ([lrange $extra 0 4])"
    }
    return $problems
}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}

# abstract and timing views, against the netlist's ports
if {![info exists ::env(MODE)]} {
    load lef [list read_lef [file_exists lef $handoff/$top.lef]]
    set libraries {}
    foreach corner $corners {
        set before [get_libs *]
        load "liberty $corner" [list read_liberty [file_exists "liberty $corner" $handoff/${top}_$corner.lib]]
        dict set libraries $corner {}
        foreach library [get_libs *] {
            if {$library ni $before} {
                dict lappend libraries $corner $library
            }
        }
    }
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach lib [lsort [glob $views/*.lib]] {
        read_liberty $lib
    }
    load netlist [list read_verilog [file_exists netlist $handoff/$top.v]]
    load netlist [list link_design $top]
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

    set master [[ord::get_db] findMaster $top]
    set problems {}
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend signals [$mterm getName]
        }
        if {![llength [$mterm getMPins]]} {
            lappend problems "pin [$mterm getName] has no shape"
        }
    }
    lappend problems {*}[difference LEF $ports [lsort $signals]]
    if {[$master getType] ne "BLOCK"} {
        lappend problems "class [$master getType], not BLOCK"
    }
    set layers {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    result lef $problems [list \
        [format "block %.2f x %.2f um" [expr {double([$master getWidth]) / $microns}] \
            [expr {double([$master getHeight]) / $microns}]] \
        "[llength $signals] signal pins as in the netlist" \
        "supplies [lsort $supplies]" \
        "obstructions on [join $layers { }]"]

    # each view holds its own corner, by its nominal conditions
    foreach corner $corners {
        set problems {}
        set library [dict get $libraries $corner]
        if {[llength $library] != 1} {
            result "liberty $corner" [list "[llength $library] new libraries, not 1"] {}
            continue
        }
        set cell [$library find_liberty_cell $top]
        if {$cell eq "NULL"} {
            result "liberty $corner" [list "no cell $top in library [get_name $library]"] {}
            continue
        }
        set pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
                lappend pins [get_name $pin]
            }
        }
        lappend problems {*}[difference Liberty $ports [lsort $pins]]

        set header [string range [contents $handoff/${top}_$corner.lib] 0 4000]
        regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
        regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
        regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> minus degrees volts hundredths
        set corner_temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
        set corner_voltage $volts.$hundredths
        if {![info exists temperature] || ![info exists voltage] ||
            $temperature != $corner_temperature || $voltage != $corner_voltage} {
            lappend problems "nominal conditions [expr {[info exists temperature] ? $temperature : "?"}] C and\
                [expr {[info exists voltage] ? $voltage : "?"}] V, not those of $corner"
        }
        unset -nocomplain temperature voltage

        set roles {}
        foreach arcs [$cell timing_arc_sets] {
            dict incr roles [$arcs role]
        }
        set count [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]
        foreach role {setup hold} {
            set $role [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
        }
        if {$setup == 0 || $hold == 0 || $count == 0} {
            lappend problems "no timing arcs: $setup setup, $hold hold, $count clock-to-output"
        }
        result "liberty $corner" $problems [list \
            "library [get_name $library]" \
            "[llength $pins] pins as in the netlist" \
            "$setup setup and $hold hold checks, $count clock-to-output arcs" \
            [format "%g C and %.2f V" $corner_temperature $corner_voltage]]
    }
    exit [expr {$failures > 0}]
}

# netlist with one mode's constraints and one corner's parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# the SRAMs have a typical view only, which stands in at every corner
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
load $label [list read_verilog [file_exists $label $handoff/$top.v]]
load $label [list link_design $top]

# a case damages a copy of the constraints, and the read-back must then fail
set sdc [file_exists $label $handoff/${top}_$mode.sdc]
if {[info exists ::env(CASE)]} {
    set copy $handoff/work/[file rootname [file tail $::env(CASE)]].sdc
    file mkdir [file dirname $copy]
    exec sed -f $::env(CASE) $sdc > $copy
    if {[contents $sdc] eq [contents $copy]} {
        puts "handoff_readback: $label: case $::env(CASE) changes nothing"
        exit 1
    }
    set sdc $copy
}

# plain SDC: every command an SDC command, and no variable or command substitution but object queries
set commands {
    create_clock create_generated_clock current_design set_case_analysis set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
    set_false_path set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_sense
    set_timing_derate set_units
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list current_design all_inputs
    all_outputs all_clocks all_registers
}
set problems {}
set number 0
set statement ""
foreach line [split [contents $sdc] \n] {
    incr number
    append statement $line \n
    if {![info complete $statement] || [string match {*\\} $line]} continue
    set text [string trim $statement]
    set statement ""
    if {$text eq "" || [string match #* $text]} continue
    set bare [regsub -all {\{[^{}]*\}} $text {}]
    set first [lindex [split $text " \t\\"] 0]
    if {$first ni $commands} {
        lappend problems "line $number: $first is not an SDC command"
    } elseif {[string first \$ $bare] >= 0} {
        lappend problems "line $number: a variable"
    } else {
        foreach {- query} [regexp -all -inline {\[\s*([A-Za-z_]+)} $bare] {
            if {$query ni $queries} {
                lappend problems "line $number: \[$query is not an object query"
                break
            }
        }
    }
}

set sdc_unmatched [unmatched [load $label [list read_sdc $sdc]]]
foreach line $sdc_unmatched {
    lappend problems "SDC: $line"
}

set spef_unmatched [unmatched [load $label [list read_spef [file_exists $label $handoff/${top}_$corner.spef]]]]
foreach line $spef_unmatched {
    lappend problems "SPEF: $line"
}

# drivers without parasitics, other than those of nets that load nothing (tie cells, antenna loads, unused SRAM
# outputs), which the extraction leaves out
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set open 0
foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        incr open
    }
}
if {$open} {
    lappend problems "$open loaded nets without parasitics"
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> unconstrained
if {$unconstrained} {
    set names {}
    foreach line [lrange [split $text \n] 1 end] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    lappend problems "unconstrained endpoints: $unconstrained ([join [lrange $names 0 4] {, }])"
}

set setup [worst_slack -max]
set hold [worst_slack -min]

# clock latency at the registers, which the chip's tree balances to
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
        puts [format "handoff_readback: %s: %s latency %.3f to %.3f ns, mean %.3f ns, over %d clock pins" $label \
            [get_name $clock] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
}

result $label [lrange $problems 0 9] [list \
    "[llength [get_cells *]] instances" \
    "[llength $sdc_unmatched] SDC and [llength $spef_unmatched] SPEF names not found" \
    "every loaded net with parasitics" \
    "0 unconstrained endpoints" \
    [format "setup %+.3f ns, hold %+.3f ns" $setup $hold]]
exit [expr {$failures > 0}]
