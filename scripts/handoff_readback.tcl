set handoff $::env(HANDOFF_DIR)
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell $::env(HANDOFF_CELL)
source flow/$::env(LEVEL)/setup.tcl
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

proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# a case damages a copy of the one view whose file name ends as its "# view:" line says, and the read-back must
# then fail
proc view {label file} {
    if {![file readable $file]} {
        puts "handoff_readback: $label: FAIL, cannot read $file"
        exit 1
    }
    if {![info exists ::env(CASE)]} {
        return $file
    }
    regexp -line {^# view: (\S+)} [contents $::env(CASE)] -> ending
    if {![string match *$ending $file]} {
        return $file
    }
    set copy $::handoff/work/[file rootname [file tail $::env(CASE)]][file extension $file]
    exec sed -f $::env(CASE) $file > $copy
    if {[contents $file] eq [contents $copy]} {
        puts "handoff_readback: $label: case $::env(CASE) changes nothing"
        exit 1
    }
    return $copy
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
    set lef [view lef $handoff/$cell.lef]
    set macros [lmap {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [contents $lef]] {set name}]
    load lef [list read_lef $lef]
    set libraries {}
    foreach corner $corners {
        set before [get_libs *]
        load "liberty $corner" [list read_liberty [view "liberty $corner" $handoff/${cell}_$corner.lib]]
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
    set netlist [view netlist $handoff/$cell.v]
    set modules [lmap {- name} [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} [contents $netlist]] {set name}]
    if {$modules ne [list $cell]} {
        result netlist [list "module [join $modules { }], not $cell"] {}
        exit 1
    }
    load netlist [list read_verilog $netlist]
    load netlist [list link_design $cell]
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    result netlist {} [list "module $cell" "[llength $ports] ports"]

    # abstract: the level's macro at the layout's size, every port a pin, the supplies on the strap layer, an
    # obstruction on every routing layer that leaves each pin open, and no shape below the lowest signal layer
    set channel [open $::env(PNR_DIR)/final.def]
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
            break
        }
    }
    close $channel
    set tech [ord::get_db_tech]
    set microns [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    if {$macros ne [list $cell] || $master eq "NULL"} {
        result lef [list "macro [join $macros { }], not $cell"] {}
        exit 1
    }

    set problems {}
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    set layout_width [expr {double($die_x1 - $die_x0) / $def_units}]
    set layout_height [expr {double($die_y1 - $die_y0) / $def_units}]
    if {abs($width - $layout_width) > 0.0005 || abs($height - $layout_height) > 0.0005} {
        lappend problems [format "%.3f x %.3f um, the layout is %.3f x %.3f um" $width $height $layout_width \
            $layout_height]
    }
    if {[$master getType] ne "BLOCK"} {
        lappend problems "class [$master getType], not BLOCK"
    }

    set bottom_level [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
    set top_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
    set low_layers {}
    set vias 0
    proc shape_layer {box} {
        if {[$box isVia] || [[$box getTechLayer] getType] eq "CUT"} {
            incr ::vias
            return ""
        }
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $::bottom_level} {
            if {[$layer getName] ni $::low_layers} {
                lappend ::low_layers [$layer getName]
            }
        }
        return [$layer getName]
    }

    set signals {}
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            lappend signals $name
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [shape_layer $box]
                if {$layer eq ""} continue
                lappend layers $layer
                dict lappend pin_shapes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $layers]} {
            lappend problems "pin $name has no shape"
        }
        if {$name in [list $power_net $ground_net]} {
            set supply_type [expr {$name eq $power_net ? "POWER" : "GROUND"}]
            if {$type ne $supply_type} {
                lappend problems "$name is $type, not $supply_type"
            }
            if {[lsort -unique $layers] ne [list $supply_top_layer]} {
                lappend problems "$name on [lsort -unique $layers], not $supply_top_layer alone"
            }
            set straps($name) [llength $layers]
        }
    }
    lappend problems {*}[difference LEF $ports [lsort $signals]]
    foreach supply [list $power_net $ground_net] {
        if {![info exists straps($supply)]} {
            lappend problems "no pin $supply"
        }
    }

    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [shape_layer $box]
        if {$layer ne ""} {
            dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set routing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level &&
            [$layer getRoutingLevel] <= $top_level} {
            lappend routing [$layer getName]
            if {![dict exists $obstructions [$layer getName]]} {
                lappend problems "no obstruction on [$layer getName]"
            }
        }
    }
    if {[llength $low_layers]} {
        lappend problems "shapes on [join $low_layers { }], below [lindex [split $signal_layers -] 0]"
    }
    if {$vias} {
        lappend problems "$vias via or cut shapes"
    }

    # a pin that an obstruction overlaps on its own layer cannot be reached
    set covered {}
    dict for {layer shapes} $pin_shapes {
        if {![dict exists $obstructions $layer]} continue
        foreach shape $shapes {
            lassign $shape name x0 y0 x1 y1
            foreach obstruction [dict get $obstructions $layer] {
                lassign $obstruction ox0 oy0 ox1 oy1
                if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                    if {$name ni $covered} {
                        lappend covered $name
                    }
                    break
                }
            }
        }
    }
    if {[llength $covered]} {
        lappend problems "[llength $covered] pins under an obstruction ([lrange $covered 0 4])"
    }

    result lef $problems [list \
        "macro $cell" \
        [format "%.2f x %.2f um as the layout" $width $height] \
        "[llength $signals] signal pins as in the netlist" \
        "$power_net and $ground_net on $supply_top_layer ($straps($power_net) and $straps($ground_net) straps)" \
        "obstructions on [join [dict keys $obstructions] { }]" \
        "no pin under an obstruction" \
        "nothing below [lindex [split $signal_layers -] 0], no via or cut shapes"]

    # each view holds its own corner, by its nominal conditions
    foreach corner $corners {
        set problems {}
        set library [dict get $libraries $corner]
        if {[llength $library] != 1} {
            result "liberty $corner" [list "[llength $library] new libraries, not 1"] {}
            continue
        }
        set library_cells [lmap lib_cell [get_lib_cells [get_name $library]/*] {get_name $lib_cell}]
        set lib_cell [$library find_liberty_cell $cell]
        if {$library_cells ne [list $cell] || $lib_cell eq "NULL"} {
            result "liberty $corner" [list "cells [join $library_cells { }] in library [get_name $library], not $cell"] {}
            continue
        }
        if {[get_name $library] ne "${cell}_$corner"} {
            lappend problems "library [get_name $library], not ${cell}_$corner"
        }
        set pins {}
        foreach pin [get_lib_pins -of_objects $lib_cell] {
            if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
                lappend pins [get_name $pin]
            }
        }
        lappend problems {*}[difference Liberty $ports [lsort $pins]]

        set header [string range [contents $handoff/${cell}_$corner.lib] 0 4000]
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
        foreach arcs [$lib_cell timing_arc_sets] {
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
load $label [list read_verilog [view $label $handoff/$cell.v]]
load $label [list link_design $cell]

set sdc [view $label $handoff/${cell}_$mode.sdc]
set spef [view $label $handoff/${cell}_$corner.spef]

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

# both files name the hand-off cell
set designs [lmap {- name} [regexp -all -inline -line {^current_design\s+(\S+)} [contents $sdc]] {set name}]
if {$designs ne [list $cell]} {
    lappend problems "SDC current_design [join $designs { }], not $cell"
}
set channel [open $spef]
set spef_design ""
while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {}
close $channel
if {$spef_design ne $cell} {
    lappend problems "SPEF *DESIGN \"$spef_design\", not $cell"
}

set sdc_unmatched [unmatched [load $label [list read_sdc $sdc]]]
foreach line $sdc_unmatched {
    lappend problems "SDC: $line"
}

set spef_unmatched [unmatched [load $label [list read_spef $spef]]]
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
    "SDC and SPEF of $cell" \
    "[llength [get_cells *]] instances" \
    "[llength $sdc_unmatched] SDC and [llength $spef_unmatched] SPEF names not found" \
    "every loaded net with parasitics" \
    "0 unconstrained endpoints" \
    [format "setup %+.3f ns, hold %+.3f ns" $setup $hold]]
exit [expr {$failures > 0}]
