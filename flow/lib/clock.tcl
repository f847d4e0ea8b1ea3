# clock tree stage: steps that every level runs around its own tree

# placed database with both corners, the functional constraints on ideal clocks and the stage's padding
proc open_clock_stage {} {
    read_db $::results/3_place.odb
    uplevel #0 source flow/lib/corners.tcl
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # and2_0 abutting an o21ai on its left breaks npc.2 too
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
    set ::reports $::results/reports
    file mkdir $::reports
}

# half-cycle paths at placement, ideal clocks: the restore path sets the skew schedule
proc report_placed_half_cycle_paths {} {
    estimate_parasitics -placement
    report_checks -scenes slow -from [get_pins u_context_engine.g_bank*.u_macro/clk1] \
        -to [get_cells g_lane*.u_lane.shadow_data_q*] -format full_clock_expanded -digits 3 \
        > $::reports/4_cts_restore_placed.txt
    report_checks -scenes slow -from [get_pins g_lane*.u_buffer.u_macro/clk1] \
        -format full_clock_expanded -digits 3 > $::reports/4_cts_buffer_read_placed.txt
}

# port budgets follow the tree from here on
proc follow_tree {} {
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# cells of the clock trees, by the patterns in tree_cells that each level sets
proc is_tree_buffer {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::tree_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_of {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc centre {iterms} {
    set xs 0.0
    set ys 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($xs / [llength $iterms])}] [expr {round($ys / [llength $iterms])}]
}

# leaves whose registers see a slow clock edge hand half their sinks, the far half along the wider side, to a
# copy of the leaf buffer; 0.19 ns at ss on placed wires kept the routed clock pins under 140 ps at the typical
# corner, against a limit of 150 ps. The copy stands at the far half's centre, but no farther than 300 um from the
# cell it copies: the wire to the copy loads the net above, which feeds the whole branch. A branch cell's far half
# was one macro pin's delay cell 1,306 um away, and with the copy beside that cell a quadrant tap's net routed to
# 0.81 ns of slew at ss, against a limit of 0.75 ns
proc split_slow_leaves {} {
    set block $::block
    set leaf_slew_limit 0.19
    set reach [expr {300 * [$block getDbUnitsPerMicron]}]
    for {set pass 0} {$pass < 2} {incr pass} {
        set slow_leaves {}
        foreach inst [$block getInsts] {
            if {![is_tree_buffer $inst]} continue
            set net [[output_of $inst] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set sinks [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [is_tree_buffer [$iterm getInst]]} continue
                set iterm
            }]
            if {[llength $sinks] < 2} continue
            set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [pin_of $iterm] slew_max_rise}]]
            if {$worst > $leaf_slew_limit} {
                lappend slow_leaves [list $inst $sinks]
            }
        }
        foreach leaf $slow_leaves {
            lassign $leaf inst sinks
            set places [lmap iterm $sinks {concat $iterm [centre [list $iterm]]}]
            set xs [lmap place $places {lindex $place 1}]
            set ys [lmap place $places {lindex $place 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $places]
            set far [lmap place [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $place 0}]
            set name [$inst getName]_split[incr ::split_count]
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            [output_of $copy] connect $net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [centre $far] x y
            lassign [$inst getLocation] x0 y0
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $reach} {
                set x [expr {round($x0 + ($x - $x0) * $reach / $distance)}]
                set y [expr {round($y0 + ($y - $y0) * $reach / $distance)}]
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
        }
        puts "clock leaves split, pass $pass: [llength $slow_leaves]"
        estimate_parasitics -placement
    }
}

# the net behind the last gate or mux above a sink: sinks may move only within its tree
proc branch_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc branch_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
            set next [[output_of $inst] getNet]
            if {$next ne "NULL"} {
                lappend nets {*}[branch_nets $next]
            }
        }
    }
    return $nets
}

proc clock_iterms {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    lappend found $iterm
                }
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    expr {$total / [llength $iterms]}
}

# tree net whose driver, with the new buffer beside it and that buffer's wire to the sinks, comes nearest the
# target; far drivers cost a little extra, for the slew of that wire
proc best_net {candidates target place buffer_delay} {
    lassign $place x y
    set best ""
    set best_cost 1e9
    foreach net $candidates {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
        set cost [expr {abs([arrival $driver] + $buffer_delay + 0.0002 * $distance - $target) + 0.0001 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

proc feed_buffer {buffer net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
    estimate_parasitics -placement
}

# a group that is to be later keeps its net and gets delay cells in series ahead of a buffer of its own, which
# leaves the tree above as it was
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.6 sky130_fd_sc_hd__clkdlybuf4s25_2 0.4 sky130_fd_sc_hd__clkbuf_2 0.2}
proc delay_sinks {name iterms target} {
    set old_net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::skew_buffer] $name]
    $buffer setLocation {*}[centre $iterms]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement
    set achieved [mean_arrival $iterms]
    set index 0
    foreach {master delay} $::delay_cells {
        while {$target - $achieved > $::offset_tolerance && $delay < $target - $achieved + $::offset_tolerance} {
            set input [$buffer findITerm A]
            set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_delay_[incr index]]
            set stage [odb::dbNet_create $::block ${name}_delay_${index}_clock]
            $stage setSigType CLOCK
            [$cell findITerm A] connect [$input getNet]
            [$cell findITerm X] connect $stage
            $input disconnect
            $input connect $stage
            $cell setLocation {*}[$buffer getLocation]
            $cell setPlacementStatus PLACED
            estimate_parasitics -placement
            set later [mean_arrival $iterms]
            set delay [expr {$later - $achieved}]
            set achieved $later
        }
    }
    return $achieved
}

# nets that may feed a hung buffer or a gate: not a leaf, a hung buffer, a split copy or a single gate's delay
# cells, since a buffer hung on a leaf comes as late as the leaf's own flops and later, which spread the flops of the
# first layouts of revision B over 1 ns
proc feed_candidates {nets} {
    lmap net $nets {
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^clock_(leaf|late|entry|pin)_|_split[0-9]+$} [[$driver getInst] getName]]} continue
        set net
    }
}

# a group that is to be earlier gets its own buffer, placed beside the tree buffer that brings it nearest the
# target, so that the tree net above carries only a short stub
proc hang_sinks {name iterms target} {
    set old_net [[lindex $iterms 0] getNet]
    set best_error [expr {abs([mean_arrival $iterms] - $target)}]
    set candidates [lsearch -all -inline -not -exact [branch_nets [branch_root $old_net]] $old_net]
    # a clock gate's net has no earlier net below the gate
    if {[llength $candidates] == 0} {
        return [mean_arrival $iterms]
    }
    set place [centre $iterms]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::skew_buffer] $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer_delay 0.3
    set best_input ""
    for {set round 0} {$round < 5} {incr round} {
        set input [best_net $candidates $target $place $buffer_delay]
        if {$input eq ""} break
        feed_buffer $buffer $input
        set achieved [mean_arrival $iterms]
        if {abs($achieved - $target) < $best_error} {
            set best_error [expr {abs($achieved - $target)}]
            set best_input $input
        }
        if {abs($achieved - $target) <= $::offset_tolerance} break
        # a late group means the buffer took longer than guessed, so the next net is sought earlier
        set buffer_delay [expr {$buffer_delay + $achieved - $target}]
    }
    # no tree net did better than the sinks' own: they go back, and the buffer goes
    if {$best_input eq ""} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $old_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
    } elseif {$input ne $best_input} {
        feed_buffer $buffer $best_input
    }
    mean_arrival $iterms
}

# smallest size of each cell's family whose loads see an edge no slower than limit (ns at ss on placed wires);
# all cells start at the smallest size and only those still too slow move up, one size a round
set cell_sizes {clkinv {1 2 4 8 16} clkbuf {1 2 4 8 16} sdlclkp {1 2 4}}
proc size_to_load {cells limit} {
    set pending {}
    foreach cell $cells {
        if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [[$cell getMaster] getName] -> family size]} {
            error "size_to_load: [$cell getName] is no sized clock cell"
        }
        set sizes [dict get $::cell_sizes $family]
        $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_[lindex $sizes 0]]
        lappend pending [list $cell $family 0]
    }
    while {[llength $pending] > 0} {
        estimate_parasitics -placement
        set slow {}
        foreach entry $pending {
            lassign $entry cell family index
            set loads [loads_of [[output_of $cell] getNet]]
            if {[llength $loads] == 0} continue
            set worst [tcl::mathfunc::max {*}[lmap iterm $loads {
                expr {max([get_property [pin_of $iterm] slew_max_rise], [get_property [pin_of $iterm] slew_max_fall])}
            }]]
            set sizes [dict get $::cell_sizes $family]
            if {$worst > $limit && $index < [llength $sizes] - 1} {
                incr index
                $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_[lindex $sizes $index]]
                lappend slow [list $cell $family $index]
            }
        }
        set pending $slow
    }
    set counts [dict create]
    foreach cell $cells {
        dict incr counts [string range [[$cell getMaster] getName] 17 end]
    }
    return $counts
}

# a clock gate below the trunk delays its sinks by its own delay, so each gate whose sinks come later than target by
# more than limit moves to the tree net of its branch that brings them nearest it. A move stays only where it brings
# the gate's sinks nearer by 0.02 ns; where the proc named by others gives the mean and the spread of the clock's
# other sinks, it must also move that mean by under 0.01 ns and widen no spread, since a gate's input on an upper
# net loads that net
# each gate drives its flops through a clkbuf_16 at their centre, which the caller then sizes to the load; returns
# the buffers
proc buffer_gates {gates prefix} {
    set buffers {}
    foreach gate $gates {
        set loads [loads_of [[output_of $gate] getNet]]
        if {[llength $loads] == 0} continue
        set buffer [insert_delay ${prefix}_[incr ::gate_buffer_count] [output_of $gate] clkbuf_16]
        $buffer setLocation {*}[centre $loads]
        lappend buffers $buffer
    }
    estimate_parasitics -placement
    return $buffers
}

# the clock pins below a gate, through the tree that the builder may have put below it
proc gate_sinks {gate} {
    set sinks {}
    foreach net [branch_nets [[output_of $gate] getNet]] {
        foreach iterm [loads_of $net] {
            if {![is_tree_buffer [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc hang_gates_earlier {gates target limit {others ""}} {
    set moved 0
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        set input [$gate findITerm CLK]
        set input_net [$input getNet]
        set driver [driver_of $input_net]
        if {[llength $sinks] == 0 || $driver eq ""} continue
        set mean [mean_arrival $sinks]
        if {$mean - $target <= $limit} continue
        set through [expr {$mean - [arrival $driver]}]
        set candidates [feed_candidates [branch_nets [branch_root $input_net]]]
        set net [best_net $candidates $target [$gate getLocation] $through]
        if {$net eq "" || $net eq $input_net} continue
        set before [expr {$others eq "" ? {0.0 0.0} : [$others]}]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set after [mean_arrival $sinks]
        set kept [expr {abs($after - $target) < abs($mean - $target) - 0.02}]
        if {$kept && $others ne ""} {
            lassign $before other_mean other_spread
            lassign [$others] new_mean new_spread
            set kept [expr {abs($new_mean - $other_mean) < 0.01 && $new_spread <= $other_spread + 0.005}]
        }
        if {$kept} {
            incr moved
        } else {
            $input disconnect
            $input connect $input_net
            estimate_parasitics -placement
        }
    }
    return $moved
}

# late arrivals of the flops without an offset
proc free_arrivals {} {
    set free {}
    foreach pin [all_registers -clock $::tree_clock -clock_pins -edge_triggered] {
        set inst_name [get_full_name [$pin instance]]
        if {[get_property [$pin instance] is_macro]} continue
        if {![string match sky130_fd_sc_hd__*df* [get_property [$pin instance] ref_name]]} continue
        set claimed 0
        foreach pattern $::scheduled_patterns {
            if {[string match $pattern $inst_name]} {
                set claimed 1
            }
        }
        if {!$claimed} {
            lappend free [get_property $pin arrival_max_rise]
        }
    }
    return $free
}

# skew schedule: each group of sinks on one tree net is hung anew only where it misses its target by more than
# 0.14 ns; the specification allows 0.15 ns, and smaller moves gained less than legalizing and routing take back
proc apply_skew_schedule {schedule} {
    uplevel #0 [list source $schedule]
    set ::tree_clock clk_core
    set ::offset_tolerance 0.05
    # a level may hang its groups anew from a smaller error, to keep margin to the 150 ps for what routing moves
    set hang_threshold [expr {[info exists ::hang_threshold] ? $::hang_threshold : 0.14}]
    set ::skew_buffer sky130_fd_sc_hd__clkbuf_16
    set ::scheduled_patterns [concat [dict keys $::skew_schedule] $::balanced_sinks]

    set free [free_arrivals]
    set reference [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set offsets [dict create]
    foreach pattern $::balanced_sinks {
        dict set offsets $pattern 0.0
    }
    dict for {pattern entry} $::skew_schedule {
        dict set offsets $pattern [dict get $entry offset]
    }

    set report [open $::reports/4_cts_skew.txt w]
    puts $report [format "reference: mean late arrival of %d %s flops without an offset, %.3f ns at ss" \
        [llength $free] $::tree_clock $reference]
    set index 0
    dict for {pattern offset} $offsets {
        set target [expr {$reference + $offset}]
        set groups [dict create]
        foreach iterm [clock_iterms $pattern] {
            dict lappend groups [[$iterm getNet] getName] $iterm
        }
        dict for {net_name iterms} $groups {
            set before [mean_arrival $iterms]
            if {abs($before - $target) > $hang_threshold} {
                if {$target > $before} {
                    set achieved [delay_sinks skew_[incr index] $iterms $target]
                } else {
                    set achieved [hang_sinks skew_[incr index] $iterms $target]
                }
                set result [expr {$achieved == $before ? "left on it" : [format "moved to %+.3f ns" [expr {$achieved - $reference}]]}]
                puts $report [format "%s: %d sinks on %s at %+.3f ns, %s" $pattern [llength $iterms] $net_name \
                    [expr {$before - $reference}] $result]
            }
        }
    }
    estimate_parasitics -placement
    set free [free_arrivals]
    set reference [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    puts $report [format "after the schedule: mean late arrival of the flops without an offset %.3f ns, skew %.3f ns" \
        $reference [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]]
    dict for {pattern offset} $offsets {
        set iterms [clock_iterms $pattern]
        set times [lmap iterm $iterms {expr {[arrival $iterm] - $reference}}]
        puts $report [format "%s: offset %+.3f ns, achieved %+.3f ns (%+.3f to %+.3f) over %d sinks" $pattern $offset \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    close $report
}

proc scan_cell {master input place} {
    set name scan_clock_[incr ::index]
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $net
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    lappend ::scan_cells $name
    return $net
}

proc scan_arrival {mux tree} {
    expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $tree}
}

# scan clock: clk_scan reaches every register through the A1 input of its domain's clock mux
# the tree builder moves the muxes to the middle of their trees, so each A1 input gets its own line of clkbuf_16
# repeaters from the port buffer, and the hclk and clk_chan lines get delay cells until the three domains meet in
# shift mode; functional mode passes none of these cells, and they are kept from repair, which sees them as data
# buffers
proc balance_scan_clock {} {
    set block $::block
    set dbu $::dbu
    create_clock -name scan_probe -period 50.0 [get_ports clk_scan]
    set_propagated_clock [get_clocks scan_probe]
    set clock_muxes {clk_core u_core_clock_mux.u_mux clk_chan u_chan_clock_mux.u_mux hclk u_ahb_clock_mux.u_mux}
    set scan_source [[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst]
    set scan_net [[$scan_source findITerm X] getNet]
    set repeater_distance 600.0
    set ::index 0
    set ::scan_cells {}

    # repeater lines
    set old_nets {}
    foreach {clock mux} $clock_muxes {
        set select [[$block findInst $mux] findITerm A1]
        lappend old_nets [$select getNet]
        $select disconnect
        lassign [$scan_source getLocation] x0 y0
        lassign [[$block findInst $mux] getLocation] x1 y1
        set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / $repeater_distance)))}]
        set net $scan_net
        for {set step 1} {$step <= $steps} {incr step} {
            set place [list [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]]
            set net [scan_cell sky130_fd_sc_hd__clkbuf_16 $net $place]
        }
        $select connect $net
    }

    # buffers of the old scan clock net that now drive nothing go
    set pending $old_nets
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getInst] eq $scan_source} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend pending $input
    }
    estimate_parasitics -placement

    # delay cells before the shallower domains
    set scan_tolerance 0.1
    set trees [dict create]
    foreach {clock mux} $clock_muxes {
        set pins [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]
        dict set trees $mux [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] - [get_property [get_pins $mux/X] arrival_max_rise]}]
    }
    set deepest [tcl::mathfunc::max {*}[lmap {clock mux} $clock_muxes {scan_arrival $mux [dict get $trees $mux]}]]
    set report [open $::reports/4_cts_scan_clock.txt w]
    foreach {clock mux} $clock_muxes {
        set tree [dict get $trees $mux]
        set before [scan_arrival $mux $tree]
        while {$deepest - [scan_arrival $mux $tree] > $scan_tolerance} {
            set need [expr {$deepest - [scan_arrival $mux $tree]}]
            set master [expr {$need > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_4"}]
            set select [[$block findInst $mux] findITerm A1]
            set net [scan_cell $master [$select getNet] [[$block findInst $mux] getLocation]]
            $select disconnect
            $select connect $net
            estimate_parasitics -placement
        }
        puts $report [format "%s: tree below the mux %.3f ns, clk_scan mean arrival %.3f ns, with delay cells %.3f ns" \
            $clock $tree $before [scan_arrival $mux $tree]]
    }
    close $report
    delete_clock [get_clocks scan_probe]
    foreach name $::scan_cells {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets ${name}_clock]
    }
}

# tree figures at both corners, then setup and hold at both corners of both modes; the hold margin covers what
# extraction at min RC takes from the estimate
proc close_clock_stage {} {
    set reports $::reports
    report_clock_latency -scenes slow -digits 3 > $reports/4_cts_clocks.txt
    report_clock_latency -scenes fast -digits 3 >> $reports/4_cts_clocks.txt
    report_clock_skew -scenes slow -digits 3 >> $reports/4_cts_clocks.txt
    report_clock_skew -hold -scenes fast -digits 3 >> $reports/4_cts_clocks.txt
    report_checks -scenes slow -from [get_pins u_context_engine.g_bank*.u_macro/clk1] \
        -to [get_cells g_lane*.u_lane.shadow_data_q*] -format full_clock_expanded -digits 3 \
        > $reports/4_cts_restore.txt

    read_shift_mode
    estimate_parasitics -placement
    report_clock_latency -scenes shift_slow -digits 3 >> $reports/4_cts_clocks.txt
    set setup_margin 0.1
    set hold_margin 0.15
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    require_supplies
    require_timed
    report_corners 4_cts
    write_stage 4_cts
}
