# PLACED_DEF=.. FLOORPLAN_DEF=.. SETTINGS=.. MACRO_VIEWS=.. FEED_CONFIG=.. FEED=.. [CASE=..] openroad -exit scripts/check_floorplan.tcl
foreach {name variable} {placed_def PLACED_DEF floorplan_def FLOORPLAN_DEF settings SETTINGS views MACRO_VIEWS case CASE
        feed_config FEED_CONFIG feed FEED} {
    set $name [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}
source $settings
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}
proc um {value} {
    expr {$value / $::dbu}
}

# a test case damages the design here
if {$case ne ""} {
    source $case
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# the fixed outline of the settings
lassign $core_size fixed_core_width fixed_core_height
lassign $die_size fixed_die_width fixed_die_height
if {abs($core_width - $fixed_core_width) > 0.005 || abs($core_height - $fixed_core_height) > 0.005
        || abs([um [$die dx]] - $fixed_die_width) > 0.005 || abs([um [$die dy]] - $fixed_die_height) > 0.005} {
    fail [format "outline: core %.2f x %.2f um and die %.2f x %.2f um, fixed at %.2f x %.2f and %.2f x %.2f um" \
        $core_width $core_height [um [$die dx]] [um [$die dy]] \
        $fixed_core_width $fixed_core_height $fixed_die_width $fixed_die_height]
} else {
    pass [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, as fixed" $core_width $core_height \
        [um [$die dx]] [um [$die dy]]]
}

# utilization at the floorplan: cells, taps and macros of the floorplan over the core
set masters [dict create]
set listing [open $floorplan_def]
set in_components 0
while {[gets $listing line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        dict incr masters $master
    }
}
close $listing
set used 0.0
dict for {master count} $masters {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        fail "floorplan: master $master has no LEF"
        continue
    }
    set used [expr {$used + $count * [um [$found getWidth]] * [um [$found getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization at the floorplan %.1f%%, target %.0f%% within %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    pass [format "utilization at the floorplan %.1f%%" [expr {100 * $utilization}]]
}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.25} {
    fail [format "core %.0f x %.0f um is %.2f:1, target %.1f:1" $core_width $core_height $ratio $aspect_ratio]
} else {
    pass [format "core %.0f x %.0f um, %.2f:1" $core_width $core_height $ratio]
}

# macros: two rows along the channels at the core edges, the north row mirrored, banks west of the lane buffers
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$middle < ([$core yMin] + [$core yMax]) / 2.0} {
        lappend south [list [$box xMin] $inst]
        set orientation $south_orientation
        set channel [um [expr {[$box yMin] - [$core yMin]}]]
    } else {
        lappend north [list [$box xMin] $inst]
        set orientation $north_orientation
        set channel [um [expr {[$core yMax] - [$box yMax]}]]
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] has orientation [$inst getOrient], its row needs $orientation"
    }
    if {$channel < $edge_channel || $channel > $edge_channel + 3.0} {
        fail [format "macro %s stands %.1f um from the core edge, not %.0f" [$inst getName] $channel $edge_channel]
    }
}
# the two channels along the die edge, then one between each pair of macros closer than the bank gap
set channels 2
foreach name {south north} {
    set row [lmap pair [lsort -integer -index 0 [set $name]] {lindex $pair 1}]
    set kinds [lmap inst $row {expr {[[$inst getMaster] getName] eq $bank_master ? "bank" : "buffer"}}]
    if {[lrange $kinds 0 1] ne {bank bank} || "bank" in [lrange $kinds 2 end]} {
        fail "$name row holds $kinds from west to east, not a bank pair and then lane buffers"
    }
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        set left [lindex $row $index]
        set right [lindex $row $index+1]
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        set least [expr {$index == 1 ? $bank_gap : $macro_spacing}]
        if {$gap < $bank_gap - 1.0} {
            incr channels
        }
        if {$gap < $least - 0.01} {
            fail [format "%s row: %.1f um between %s and %s, at least %.0f needed" \
                $name $gap [$left getName] [$right getName] $least]
        }
    }
    pass "$name row: [llength $row] macros, $kinds"
}

# keep-outs: no cell but a tap inside a macro's halo, and a soft blockage over every channel between macros
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set box [$inst getBBox]
    foreach pair [concat $south $north] {
        set macro [[lindex $pair 1] getBBox]
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
                && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies within the halo of [[lindex $pair 1] getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $macro_halo um of a macro"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < $channels} {
    fail "$soft soft blockages over $channels channels between and beside macros"
} else {
    pass "$soft soft blockages over the channels between and beside macros"
}

# pins by edge
set sides [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
                break
            }
        }
        if {$side ne ""} break
    }
    if {$side eq ""} {
        fail "pin $name has no edge in the settings"
        continue
    }
    set box [$bterm getBBox]
    switch $side {
        west { set on [expr {[$box xMin] == [$die xMin]}] }
        east { set on [expr {[$box xMax] == [$die xMax]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on} {
        fail "pin $name is not on the $side edge"
    } else {
        dict incr sides $side
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 4} {
                fail "pin $name lies on [[$shape getTechLayer] getName], above met4"
            }
        }
    }
}
pass "pins by edge: $sides"

# routing layers of the flow, and the supply pins on met5 straps
if {$signal_layers ne "met1-met4" || $supply_top_layer ne "met5" || [lindex $horizontal_strap 0] ne "met5"} {
    fail "signals must route on met1-met4 and the supply pins lie on met5 (settings: $signal_layers, $supply_top_layer)"
} else {
    pass "signals on $signal_layers, supply straps up to $supply_top_layer"
}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "met5"} {
        fail "$net_name pins lie on [lsort -unique $layers], not on met5 alone"
    } else {
        pass "$net_name pins on met5"
    }
}

# scan chains: from scan_in through each flop's scan data pin to scan_out, one clock each, none ending on a
# synchronizer's first stage
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc inversion {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
        return 0
    }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        return 1
    }
    return -1
}
# the clock port behind a clock pin; gated_name, where given, names a variable set to 1 if a clock gate is passed
proc clock_port {iterm {gated_name ""}} {
    if {$gated_name ne ""} {
        upvar $gated_name gated
    }
    set gated 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__mux2_* $master]} {
            set input A0
        } elseif {[string match *clkp_* $master]} {
            set gated 1
            set input CLK
        } else {
            set input A
        }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}
# scan data pins and output ports behind a net, through buffers and inverter pairs
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [expr {$inverted ? "inverted" : $inst}]
        } elseif {[set flip [inversion $inst]] >= 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_loads [$output getNet] [expr {$inverted ^ $flip}]]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [expr {$inverted ? "inverted" : [$bterm getName]}]
        }
    }
    return $found
}
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend flops $inst
    }
}
set stitched [dict create]
foreach clock $scan_chains index [lsearch -all $scan_chains *] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set previous ""
    set ended ""
    while {$ended eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index: after [expr {$previous eq "" ? "scan_in" : [$previous getName]}] the chain reaches [llength $loads] scan inputs"
            break
        }
        set next [lindex $loads 0]
        if {$next eq "inverted"} {
            fail "chain $index: the chain is inverted after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
            break
        }
        if {[string match scan_out* $next]} {
            set ended $next
            break
        }
        if {[dict exists $stitched [$next getName]]} {
            fail "chain $index: [$next getName] is in two chains"
            break
        }
        dict set stitched [$next getName] $index
        set root [clock_port [$next findITerm CLK]]
        if {$root ne $clock} {
            fail "chain $index: [$next getName] is clocked by $root, the chain by $clock"
        }
        set previous $next
        set net [[$next findITerm Q] getNet]
        incr length
    }
    if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
        fail "chain $index ends at $ended"
    }
    if {$previous ne ""} {
        set source [driver_of [[$previous findITerm D] getNet]]
        set source_master [expr {$source eq "" ? "" : [[[$source getInst] getMaster] getName]}]
        if {[string match *__conb_* $source_master] || [string match *__sdf* $source_master]
                && [clock_port [[$source getInst] findITerm CLK]] ne $clock} {
            fail "chain $index ends on [$previous getName], the first stage of a synchronizer"
        }
    }
    pass "chain $index: $clock, $length flops"
}
set loose 0
foreach inst $flops {
    if {![dict exists $stitched [$inst getName]]} {
        incr loose
    }
}
if {$loose > 0} {
    fail "$loose scan flops are in no chain"
} else {
    pass "all [llength $flops] flops but the spares are in a chain"
}

# spare flops: off the chains, on the ungated clk_core clock, with data, scan enable and reset tied inactive
proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
        return ""
    }
    if {![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    dict get {LO low HI high} [[$driver getMTerm] getName]
}
set bad_spares 0
foreach inst $spare_flops {
    set name [$inst getName]
    set faults {}
    if {[dict exists $stitched $name]} {
        lappend faults "is on scan chain [dict get $stitched $name]"
    }
    if {[clock_port [$inst findITerm CLK] gated] ne "clk_core" || $gated} {
        lappend faults "CLK is on no ungated clk_core net"
    }
    foreach {pin level} {D low SCD low SCE low RESET_B high} {
        if {[tie_level [$inst findITerm $pin]] ne $level} {
            lappend faults "$pin is not tied $level"
        }
    }
    if {[llength $faults] > 0} {
        fail "spare flop $name: [join $faults {, }]"
        incr bad_spares
    }
}
if {[llength $spare_flops] > 0 && $bad_spares == 0} {
    pass "[llength $spare_flops] flops spare, on no scan chain: kept for metal-only ECOs"
}

# spare cells against the placed cells, without taps and fill; a share off the setting by more than half of it fails
set placed_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_cells
    } else {
        incr placed_cells
    }
}
set share [expr {double($spare_cells) / $placed_cells}]
set line [format "spare cells: %d in %d groups, %.2f%% of %d placed cells" $spare_cells [llength $spare_flops] \
    [expr {100 * $share}] $placed_cells]
if {abs($share - $spare_share) > $spare_share / 2} {
    fail "$line, not about [expr {100 * $spare_share}]%"
} else {
    pass $line
}

# feed points of the configuration, generated anew from the floorplan
if {$feed_config eq "" || $feed eq ""} {
    fail "feed points: FEED_CONFIG and FEED must name the configuration and how the level is fed"
} elseif {[catch {exec python3 scripts/power_sources.py $floorplan_def --compare $feed_config --feed $feed 2>@1} result]} {
    puts $result
    fail "feed points: $feed_config differs from the floorplan"
} else {
    puts $result
    pass "feed points: $feed_config matches the floorplan ($feed)"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
