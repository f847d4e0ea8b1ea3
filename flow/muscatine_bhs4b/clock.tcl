source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/muscatine_bhs4b/clock_edits.tcl

open_clock_stage
report_placed_half_cycle_paths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc place_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {places} {
    set xs 0.0
    set ys 0.0
    foreach place $places {
        lassign $place x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {round($xs / [llength $places])}] [expr {round($ys / [llength $places])}]
}

# a trunk cell at a planned point, driving a net of its own; it takes its input from net
proc trunk_buffer {name master net place} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [output_of $buffer] connect $output
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend ::trunk_cells $buffer
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# SRAM port gates stand beside their macro's clock pin, outside the halo on the pin's side
proc is_port_gate {inst} {
    expr {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match *.u_port?_gate.u_gate [$inst getName]]}
}

proc macro_pin_of {gate} {
    set loads [loads_of [[output_of $gate] getNet]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        error "clock trunk: port gate [$gate getName] drives [llength $loads] pins, one macro clock pin expected"
    }
    lindex $loads 0
}

proc beside_pin {iterm} {
    lassign [place_of $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gap [expr {round(($::macro_halo + 1.0) * $::dbu)}]
    set sides [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - round(2.72 * $::dbu)}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - round(10.0 * $::dbu)}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
    lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2
}

set port_gates {}
foreach inst [$block getInsts] {
    if {[is_port_gate $inst]} {
        lappend port_gates $inst
        $inst setLocation {*}[beside_pin [macro_pin_of $inst]]
        $inst setPlacementStatus PLACED
    }
}
if {[llength $port_gates] != 16} {
    error "clock trunk: [llength $port_gates] SRAM port gates, 16 expected"
}

# clk_core sinks as the netlist hangs them: the mux drives the four lane gates, the port gates of the macros'
# ungated clock pins and the ungated flops; each lane gate drives its lane's flops and the port gate of its lane
# buffer's write clock
set mux [$block findInst u_core_clock_mux.u_mux]
set mux_net [[$mux findITerm X] getNet]
set gates {}
set macro_pins {}
set ungated {}
set spare_clocks {}
foreach iterm [loads_of $mux_net] {
    set inst [$iterm getInst]
    if {[is_port_gate $inst]} {
        lappend macro_pins $iterm
    } elseif {[string match g_lane*.u_clock_gate.u_gate [$inst getName]]} {
        lappend gates [list [$inst getName] $inst]
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spare_clocks $iterm
    } elseif {[[$inst getMaster] isBlock]} {
        error "clock trunk: [$inst getName] hangs on [$mux_net getName] without its port gate"
    } else {
        lappend ungated $iterm
    }
}
set gates [lmap pair [lsort -dictionary -index 0 $gates] {lindex $pair 1}]
if {[llength $gates] != 4} {
    error "clock trunk: [llength $gates] lane gates on [$mux_net getName], 4 expected"
}
set lane_sinks [lmap gate $gates {loads_of [[$gate findITerm GCLK] getNet]}]
set sinks [concat $macro_pins $ungated {*}$lane_sinks]
set sink_centre [mean_place [lmap iterm $sinks {place_of $iterm}]]
set report [open $reports/4_cts_trunk.txt w]
puts $report [format "clk_core sinks: %d clock pins, centroid (%.1f, %.1f) um; pin at %.1f um" [llength $sinks] \
    [um [lindex $sink_centre 0]] [um [lindex $sink_centre 1]] [um [[[$block findBTerm clk_core] getBBox] xMin]]]

# ungated flops in four quadrants of equal count: the median x splits west from east, and the median y of each
# half splits south from north; quadrant n is taken with lane n, whose buffer stands in the same corner
proc halves {iterms axis} {
    set sorted [lsort -integer -index $axis [lmap iterm $iterms {concat $iterm [place_of $iterm]}]]
    set middle [expr {[llength $sorted] / 2}]
    list [lmap entry [lrange $sorted 0 [expr {$middle - 1}]] {lindex $entry 0}] \
        [lmap entry [lrange $sorted $middle end] {lindex $entry 0}]
}
lassign [halves $ungated 1] west east
set quadrants [concat [halves $west 2] [halves $east 2]]
set quadrants [lmap index {0 2 1 3} {lindex $quadrants $index}]

# macro clock pins by row
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south_pins {}
set north_pins {}
foreach iterm $macro_pins {
    if {[lindex [place_of $iterm] 1] < $core_middle} {
        lappend south_pins $iterm
    } else {
        lappend north_pins $iterm
    }
}

# trunk: pin, mux, a root buffer beside the mux, and two branches that leave the south edge channel between the
# south macros, since the macros block met1 to met4: the west one up the bank gap to the west quadrants, the east
# one up the channel between lane buffers 0 and 1 to the east quadrants; each quadrant has a buffer at the centroid
# of what it drives: its lane gate, its ungated tap, and in the two west quadrants the macro clock pins of its row
# the branch and quadrant cells are inverters, which are faster than clkbuf_16 here, and being two they leave the
# gates on the clock's own polarity; the root stays a buffer, since an inverter's input slows the mux
set trunk_cells {}
set mux_box [$mux getBBox]
set root_net [trunk_buffer clock_trunk_root clkbuf_16 $mux_net [list [$mux_box xMax] [$mux_box yMin]]]
set south_row [lsort -unique [lmap iterm $south_pins {$iterm getInst}]]
set south_row [lmap entry [lsort -integer -index 1 [lmap inst $south_row {list $inst [[$inst getBBox] xMin]}]] {lindex $entry 0}]
proc gap_middle {left right} {
    expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}
}
set bank_gap_x [gap_middle [lindex $south_row 1] [lindex $south_row 2]]
set channel_x [gap_middle [lindex $south_row 2] [lindex $south_row 3]]
set branch_nets [list \
    [trunk_buffer clock_trunk_west clkinv_16 $root_net [list $bank_gap_x [$mux_box yMin]]] \
    [trunk_buffer clock_trunk_east clkinv_16 $root_net [list $channel_x [$mux_box yMin]]]]

# lane gates at the centroid of their flops
foreach gate $gates sinks $lane_sinks {
    $gate setLocation {*}[mean_place [lmap iterm $sinks {place_of $iterm}]]
    $gate setPlacementStatus PLACED
}

set tap_nets {}
set row_pins [dict create 0 $south_pins 2 $north_pins]
foreach quadrant {0 1 2 3} gate $gates flops $quadrants {
    set groups [list $flops]
    if {[dict exists $row_pins $quadrant]} {
        lappend groups [dict get $row_pins $quadrant]
    }
    set tap_places [lmap group $groups {mean_place [lmap iterm $group {place_of $iterm}]}]
    set quadrant_net [trunk_buffer clock_trunk_$quadrant clkinv_16 [lindex $branch_nets [expr {$quadrant % 2}]] [mean_place [concat [list [$gate getLocation]] $tap_places]]]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $quadrant_net
    lappend tap_nets [[$gate findITerm GCLK] getNet]
    set tap_net [trunk_buffer clock_tap_$quadrant clkinv_16 $quadrant_net [lindex $tap_places 0]]
    move_loads $flops $tap_net
    lappend tap_nets $tap_net

    # the row's macro clock pins wait on the quadrant tap until each gets its own buffer below
    if {[dict exists $row_pins $quadrant]} {
        move_loads [dict get $row_pins $quadrant] $tap_net
    }
}
# the spare flops wait on the mux net until the leaves stand
if {[llength [loads_of $mux_net]] != 1 + [llength $spare_clocks]} {
    error "clock trunk: [expr {[llength [loads_of $mux_net]] - 1 - [llength $spare_clocks]}] sinks left on [$mux_net getName]"
}

# below each lane gate and quadrant tap the clock step builds three levels of clkinv_16 by script: the flops are
# halved twice at the median of the wider side, each quarter gets a buffer at its centroid, and so on for each
# level, which leaves about 20 flops a leaf buffer. Left to itself the tree builder spanned a whole lane (about
# 1,300 x 850 um) with single-fanout stages and took six or seven levels below a gate, and below a part of 80
# flops it still put a single-fanout buffer ahead of its leaves
# a lane gate drives its branch buffers through a clkinv_16 beside it; driving their wires itself, the gate took
# 0.7 ns more, and the branch buffers behind its slow edge 0.4 ns more. The levels are inverters, which brought the
# flops 0.3 ns earlier than clkbuf_16 levels, so the quadrant taps are inverters too and every flop sees four
# inversions below its gate or quadrant cell
proc quarters {iterms} {
    set parts {}
    foreach half [halves_of_wider_side $iterms] {
        lappend parts {*}[halves_of_wider_side $half]
    }
    return $parts
}

proc halves_of_wider_side {iterms} {
    set xs [lmap iterm $iterms {lindex [place_of $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [place_of $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    halves $iterms [expr {$width >= $height ? 1 : 2}]
}

set level_names {clock_branch clock_group clock_leaf}
proc build_levels {net iterms level} {
    if {$level == [llength $::level_names]} {
        move_loads $iterms $net
        return
    }
    foreach part [quarters $iterms] {
        set prefix [lindex $::level_names $level]
        dict incr ::level_counts $prefix
        set name ${prefix}_[dict get $::level_counts $prefix]
        set part_net [trunk_buffer $name clkinv_16 $net [mean_place [lmap iterm $part {place_of $iterm}]]]
        if {$level == 0} {
            dict set ::branch_buffers $name $::tap_name
        }
        build_levels $part_net $part [expr {$level + 1}]
    }
}

set level_counts [dict create]
set branch_buffers [dict create]
set macro_loads {}
set trunk_count [llength $trunk_cells]
foreach net $tap_nets {
    set flops {}
    foreach iterm [loads_of $net] {
        if {[is_port_gate [$iterm getInst]]} {
            lappend macro_loads $iterm
        } else {
            lappend flops $iterm
        }
    }
    if {[llength $flops] == 0} continue
    set tap_name [$net getName]
    set driver [[driver_of $net] getInst]
    if {$driver in $gates} {
        set net [trunk_buffer clock_lane_root_[lsearch $gates $driver] clkinv_16 $net [$driver getLocation]]
    }
    build_levels $net $flops 0
}
set leaf_cells [lrange $trunk_cells $trunk_count end]

# spare flops stand on a grid away from the logic, so each hangs on the nearest ungated leaf rather than joining the
# splits, where one far spare stretched a whole leaf
proc leaf_is_ungated_or_branch {cell} {
    if {[string match clock_branch_* [$cell getName]]} {
        set driver [driver_of [[$cell findITerm A] getNet]]
        return [expr {$driver ne "" && [string match clock_tap_* [[$driver getInst] getName]]}]
    }
    leaf_is_ungated $cell
}

proc leaf_is_ungated {leaf} {
    set inst $leaf
    for {set step 0} {$step < 6} {incr step} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match clock_tap_* [$inst getName]]} {
            return 1
        }
        if {[string match clock_lane_root_* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            return 0
        }
    }
    return 0
}

foreach iterm $spare_clocks {
    lassign [place_of $iterm] x y
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaf_cells {
        if {![string match clock_leaf_* [$leaf getName]]} continue
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest_distance && [leaf_is_ungated $leaf]} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    move_loads [list $iterm] [[output_of $nearest] getNet]
}

# each port gate stands beside its macro clock pin, and is fed from the net that fed it. Port 0 faces the edge
# channel, and a wire from the middle band runs round the macro to it, which neither placed wires nor global routes
# foretold; the gate leaves only a short wire after it

# a pin is fed from the nearest branch buffer: behind a lane gate one of that lane's, else one of any quadrant tap.
# A row tap of its own in the middle band fed the port 0 pins round the macros, and routing brought those pins
# 0.17 to 0.25 ns earlier than placed wires and global routes had them
proc nearest_branch {net place} {
    lassign $place x y
    set best ""
    set best_distance 1e12
    set ungated [string match clock_tap_* [$net getName]]
    dict for {name tap} $::branch_buffers {
        if {$ungated ? ![string match clock_tap_* $tap] : $tap ne [$net getName]} continue
        set buffer [$::block findInst $name]
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[output_of $buffer] getNet]
        }
    }
    expr {$best eq "" ? $net : $best}
}

set pin_cells {}
foreach iterm $macro_loads {
    set gate [$iterm getInst]
    set branch [nearest_branch [$iterm getNet] [$gate getLocation]]
    $iterm disconnect
    $iterm connect $branch
    lappend pin_cells [list $gate [macro_pin_of $gate]]
}
set trunk_cells [lrange $trunk_cells 0 [expr {$trunk_count - 1}]]

flush $report

# trunk, leaf and pin cells are legalized once with the rest and then stay where they are
detailed_placement
foreach cell [concat $trunk_cells $gates $leaf_cells [lmap pair $pin_cells {lindex $pair 0}]] {
    $cell setPlacementStatus FIRM
}
foreach cell $trunk_cells {
    set_dont_touch [get_cells [$cell getName]]
}

# the builder builds the clk_chan and hclk trees below their muxes; the tree cells as in the released level,
# clkbuf_16 and clkinv_16, with leaves of 32 flops
# -no_tree_balance, since without it the builder built a tree up to 0.46 ns later than it could to spare hold
# cells
set chan_net [[[$block findInst u_chan_clock_mux.u_mux] findITerm X] getNet]
set ahb_net [[[$block findInst u_ahb_clock_mux.u_mux] findITerm X] getNet]
set tap_names [lmap net $tap_nets {$net getName}]
set leaf_nets [list [$chan_net getName] [$ahb_net getName]]
set_scene slow
set_max_fanout 40 [current_design]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_size 32 -max_skew 0.15 -no_gate_clones -no_tree_balance
report_cts -out_file $reports/4_cts_tree.txt

# the delay cells ahead of the branches count as tree cells, so that the schedule can hang a group above them
set tree_cells {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkdlybuf4s*}
follow_tree

# leaf and group inverters take the smallest size that keeps the edge at their loads within 0.17 and 0.15 ns at ss on
# placed wires with the clocks propagated, since every edge of an oversized leaf costs power; 0.17 ns leaves margin under the split of slow
# leaves at 0.19 ns
set leaf_level [lmap cell $leaf_cells {expr {[string match clock_leaf_* [$cell getName]] ? $cell : [continue]}}]
set group_level [lmap cell $leaf_cells {expr {[string match clock_group_* [$cell getName]] ? $cell : [continue]}}]
puts $report "\nclk_core leaf sizes: [size_to_load $leaf_level 0.17]"
puts $report "clk_core group sizes: [size_to_load $group_level 0.15]"
# the smaller groups drive slower edges into the leaves, so the leaves are sized again
puts $report "clk_core leaf sizes behind the sized groups: [size_to_load $leaf_level 0.17]"

# trunk cells at ss on placed wires, before the leaves are touched again
# late arrival of the clock's rising edge at a pin; behind an odd number of inverters that edge falls
proc late {iterm {edge rise}} {
    get_property [pin_of $iterm] arrival_max_$edge
}
puts $report "\ntrunk cells, output arrival"
foreach inst [concat [list $mux] $trunk_cells $gates] {
    lassign [$inst getLocation] x y
    set edge [expr {[regexp {^clock_(trunk_west|trunk_east|tap_[0-3])$} [$inst getName]] ? "fall" : "rise"}]
    puts $report [format "  %-32s (%4.0f, %4.0f) um %6.3f ns %s" [$inst getName] [um $x] [um $y] \
        [late [output_of $inst] $edge] [expr {$edge eq "fall" ? "(falling)" : ""}]]
}
flush $report

# the tree builder balances the sinks of one tap net but not one net against another. The trees below the four
# lane gates took 1.51 to 1.85 ns (four to seven levels), and whole lanes' shadow registers missed the schedule
# together. Each branch below the quadrant cells (lane gate, quadrant tap) is therefore brought to the
# mean arrival of the latest branch's sinks
proc tap_of {net taps} {
    while {[$net getName] ni $taps} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}


proc branch_sinks {taps} {
    set by_tap [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set tap [tap_of [$iterm getNet] $taps]
        if {$tap ne ""} {
            dict lappend by_tap $tap $pin
        }
    }
    return $by_tap
}

# any cell adds 0.19 ns or more here, so the rest comes from smaller sizes of the branch's own cell, tried behind
# that chain and behind the chain with one clkbuf_2 more; the branch buffers below it keep their size, since a
# weaker one spread its far leaves by 0.3 ns
proc balance_branch {name inst pins need} {
    set start [sink_mean $pins]
    set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    set own [string range [[$inst getMaster] getName] 17 end]
    set own_sizes [concat [list $own] [dict get {sdlclkp_4 {sdlclkp_2 sdlclkp_1} clkbuf_16 {clkbuf_8 clkbuf_4 clkbuf_2} clkinv_16 {clkinv_8 clkinv_4 clkinv_2}} $own]]
    set roots [lmap iterm [loads_of [[output_of $inst] getNet]] {
        if {![regexp {^clock_(lane_root|branch)_\d+$} [[$iterm getInst] getName]]} continue
        $iterm getInst
    }]
    set root [string range [[[lindex $roots 0] getMaster] getName] 17 end]
    set root_sizes [list $root]

    set cells [delay_chain $name $inst $pins $need $start]
    set best_error [expr {abs($need - ([sink_mean $pins] - $start))}]
    set best [list 0 $own $root]
    foreach extra {0 1} {
        if {$extra} {
            set cell [insert_delay ${name}_delay_[expr {[llength $cells] + 1}] $input clkbuf_2]
        }
        foreach own_size $own_sizes {
            resize [list $inst] $own_size
            foreach root_size $root_sizes {
                resize $roots $root_size
                set error [expr {abs($need - ([sink_mean $pins] - $start))}]
                if {$error < $best_error - 0.005} {
                    set best_error $error
                    set best [list $extra $own_size $root_size]
                }
            }
        }
        resize [list $inst] $own
        resize $roots $root
        if {$extra} {
            remove_delay $cell
        }
    }
    lassign $best extra own_size root_size
    if {$extra} {
        lappend cells [insert_delay ${name}_delay_[expr {[llength $cells] + 1}] $input clkbuf_2]
    }
    resize [list $inst] $own_size
    resize $roots $root_size
    lappend ::trunk_cells {*}$cells
    list [expr {[sink_mean $pins] - $start}] [llength $cells] [list $own_size $root_size]
}

# clk_chan: the builder's leaves and the FIFO word gates take the size their loads need, and each gate is hung
# earlier by its own delay, so that its words keep the mean of the ungated clk_chan flops
set chan_net [[[$block findInst u_chan_clock_mux.u_mux] findITerm X] getNet]
set ahb_net [[[$block findInst u_ahb_clock_mux.u_mux] findITerm X] getNet]
set builder_leaves {}
foreach net [concat [branch_nets $chan_net] [branch_nets $ahb_net]] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
    set loads [loads_of $net]
    if {[llength $loads] > 0 && [llength [lmap iterm $loads {expr {[is_tree_buffer [$iterm getInst]] ? 1 : [continue]}}]] == 0} {
        lappend builder_leaves [$driver getInst]
    }
}
set word_gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match g_beam*.u_word_gate.u_gate [$inst getName]]} {
        lappend word_gates $inst
    }
}
puts $report "\nclk_chan and hclk leaf sizes: [size_to_load $builder_leaves 0.17]"
# the flops of a FIFO word share no logic but their gate, so placement spreads them up to 500 um apart, and a gate
# driving them alone gave 0.72 ns of clock slew at tt; each gate drives them through a buffer at their centre
set word_buffers [buffer_gates $word_gates clock_word]
puts $report "FIFO word buffers: [size_to_load $word_buffers 0.17]"
puts $report "FIFO word gate sizes: [size_to_load $word_gates 0.17]"

proc chan_means {} {
    set free {}
    set gated {}
    foreach pin [all_registers -clock clk_chan -clock_pins -edge_triggered] {
        set driver [driver_of [branch_root [[sta::sta_to_db_pin $pin] getNet]]]
        set behind_gate [expr {$driver ne "" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]}]
        lappend [expr {$behind_gate ? "gated" : "free"}] [get_property $pin arrival_max_rise]
    }
    list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] \
        [expr {[tcl::mathfunc::max {*}$free {*}$gated] - [tcl::mathfunc::min {*}$free {*}$gated]}] [llength $free] [llength $gated]
}

proc chan_free_figures {} {
    lassign [chan_means] free_mean gated_mean spread
    list $free_mean $spread
}

# the builder takes a gate's clock pin for a sink, so a gate's words come its own delay after the sinks beside it;
# gates whose words come over 0.10 ns after the ungated flops' mean are hung earlier, one at a time
lassign [chan_means] free_mean gated_mean spread free_count gated_count
puts $report [format "clk_chan: %d ungated flops at %.3f ns, %d behind word gates at %.3f ns, spread %.3f ns" \
    $free_count $free_mean $gated_count $gated_mean $spread]
set moved [hang_gates_earlier $word_gates $free_mean 0.10 chan_free_figures]
lassign [chan_means] free_mean gated_mean spread
puts $report [format "  %d gates hung earlier: word flops at %.3f ns against %.3f ns, spread %.3f ns" \
    $moved $gated_mean $free_mean $spread]
flush $report

# a split copy stands at its sinks' centroid, which can fall inside a macro, so it is legalized before the
# global route
split_slow_leaves
detailed_placement
estimate_parasitics -placement
set sinks [branch_sinks $tap_names]
set branches {}
foreach net_name $tap_names {
    if {![dict exists $sinks $net_name]} continue
    set inst [[driver_of [$block findNet $net_name]] getInst]
    lappend branches $net_name $inst
    if {[string match clock_tap_* [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# each branch's need is read on global routes with the route stage's layer adjustments, and the cells that meet
# it are chosen on placed wires. Placed wires put the branches up to 0.2 ns from where routing put them relative to
# each other, and global routes about half that. Both agree on what a cell beside the branch adds
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set means [dict map {net_name pins} $sinks {sink_mean $pins}]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[dict values $means]]
puts $report [format "\nbranches brought to the latest branch's sink mean of %.3f ns on global routes" $target]
foreach {net_name inst} $branches {
    set need [expr {$target - [dict get $means $net_name]}]
    set name [expr {[string match clock_tap_* [$inst getName]] ? [$inst getName] : "clock_lane_[lsearch $gates $inst]"}]
    lassign [balance_branch $name $inst [dict get $sinks $net_name] $need] added cells sizes
    puts $report [format "  %-32s %+.3f ns needed, %+.3f ns added by %d cells, sizes %s" [$inst getName] $need $added \
        $cells $sizes]
}

# each port gate is brought to the mean of the flops: hung on an earlier net where it is late, with delay cells
# ahead of it where it is early, and then its own size; the delay cells of a round before are taken out first. Its
# short wire is judged on placed wires, since global routes had these pins up to 0.7 ns earlier than placed wires, and
# routing agreed with placed wires to 0.03 ns
proc balance_macro_pins {pin_cells target} {
    set added {}
    foreach pair $pin_cells {
        lassign $pair gate iterm
        set name clock_pin_[string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
        while {1} {
            set ahead [driver_of [[$gate findITerm CLK] getNet]]
            set behind [driver_of [$iterm getNet]]
            if {$ahead ne "" && [string match ${name}_delay_* [[$ahead getInst] getName]]} {
                [$ahead getInst] setDoNotTouch 0
                remove_delay [$ahead getInst]
            } elseif {$behind ne "" && [string match ${name}_delay_* [[$behind getInst] getName]]} {
                [$behind getInst] setDoNotTouch 0
                remove_delay [$behind getInst]
            } else {
                break
            }
        }
        estimate_parasitics -placement
        set pins [list [pin_of $iterm]]
        set start [sink_mean $pins]
        set need [expr {$target - $start}]
        hang_gates_earlier [list $gate] $target $::offset_tolerance
        set cells [delay_chain $name $gate $pins $need $start]
        set best_error 1e9
        foreach size {sdlclkp_4 sdlclkp_2 sdlclkp_1} {
            resize [list $gate] $size
            set error [expr {abs($need - ([sink_mean $pins] - $start))}]
            if {$error < $best_error} {
                set best_error $error
                set best_size $size
            }
        }
        resize [list $gate] $best_size
        lappend added {*}$cells
        puts $::report [format "  %-64s %+.3f ns needed, %+.3f ns added by %d cells, size %s" $name $need \
            [expr {[sink_mean $pins] - $start}] [llength $cells] $best_size]
    }
    return $added
}

set flop_mean [sink_mean [concat {*}[dict values $sinks]]]
puts $report [format "\nmacro clock pins brought to the flops' mean of %.3f ns on placed wires" $flop_mean]
set ::offset_tolerance 0.05
lappend trunk_cells {*}[balance_macro_pins $pin_cells $flop_mean]
foreach cell $trunk_cells {
    set_dont_touch [get_cells [$cell getName]]
}
flush $report

# resized cells are legalized again where they stand
set fixed_cells [concat $gates $leaf_cells [lmap pair $pin_cells {lindex $pair 0}]]
foreach cell $fixed_cells {
    $cell setPlacementStatus PLACED
}
detailed_placement
foreach cell $fixed_cells {
    $cell setPlacementStatus FIRM
}
estimate_parasitics -placement

# a leaf whose flops lie far apart, or far from the rest of its group, comes late; its flops are hung on a buffer of
# their own, fed from the tree net of the same branch that brings them nearest the mean of all flops
set ::skew_buffer sky130_fd_sc_hd__clkbuf_16
set ::offset_tolerance 0.05
set late_limit 0.12
set flop_mean [sink_mean [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set pin
}]]
puts $report [format "\nleaves later than the flops' mean of %.3f ns by over %.2f ns, hung anew" $flop_mean $late_limit]
set late_index 0
foreach leaf [$block getInsts] {
    if {![string match clock_leaf_* [$leaf getName]]} continue
    set flops [loads_of [[output_of $leaf] getNet]]
    if {[llength $flops] == 0 || [is_tree_buffer [[lindex $flops 0] getInst]]} continue
    set before [mean_arrival $flops]
    if {$before - $flop_mean <= $late_limit} continue
    set after [hang_sinks clock_late_[incr late_index] $flops $flop_mean]
    puts $report [format "  %-32s %3d flops at %+.3f ns, now %+.3f ns" [$leaf getName] [llength $flops] \
        [expr {$before - $flop_mean}] [expr {$after - $flop_mean}]]
    set leaf_net [[output_of $leaf] getNet]
    if {[llength [loads_of $leaf_net]] == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
flush $report

puts $report "hung buffers moved to their flops: [move_slow_hangs clock_late_* $flop_mean]"
split_slow_leaves
flush $report

# the descriptor queue entries' gates take their clock from a tap of their own, fed from the nearest quadrant net
# ahead of its tap, with delay cells ahead of it until their flops come at the flops' mean. On the leaves the gates'
# flops came 0.8 ns late, and the nets of the right polarity nearer the root lie about 1 ns apart
set entry_gates [lmap inst [$block getInsts] {
    expr {[string match u_arbiter.g_queue*.u_entry_gate.u_gate [$inst getName]] ? $inst : [continue]}
}]
set entry_buffers [buffer_gates $entry_gates clock_entry_buffer]
puts $report "\ndescriptor entry buffers: [size_to_load $entry_buffers 0.17]"
puts $report "descriptor entry gate sizes: [size_to_load $entry_gates 0.17]"
set entry_clocks [lmap gate $entry_gates {$gate findITerm CLK}]
set entry_flops [concat {*}[lmap gate $entry_gates {gate_sinks $gate}]]
set entry_pins [lmap iterm $entry_flops {pin_of $iterm}]
set before [sink_mean $entry_pins]
lassign [centre $entry_clocks] x y
# inverters between a tree cell's output and the clock mux, the cell itself included: a source for the entry tap
# needs an even count, the root's polarity (a delay cell behind a quadrant's inverting tap has the other one, and
# fed from there the entry flops took the falling edge, 6 ns late)
proc inversions {inst} {
    set count 0
    while {$inst ne "" && [is_tree_buffer $inst]} {
        if {[string match *clkinv* [[$inst getMaster] getName]]} {
            incr count
        }
        set driver [driver_of [[input_of_cell $inst] getNet]]
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    }
    return $count
}

proc input_of_cell {inst} {
    expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}
}

set source ""
set source_distance 1e12
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk_[0-3]|tap_[0-3]_delay_[0-9]+)$} [$inst getName]]} continue
    if {[inversions $inst] % 2 != 0} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $source_distance} {
        set source_distance $distance
        set source $inst
    }
}
set entry_net [trunk_buffer clock_entry_tap clkbuf_16 [[output_of $source] getNet] [list $x $y]]
set entry_tap [lindex $trunk_cells end]
move_loads $entry_clocks $entry_net
estimate_parasitics -placement
set start [sink_mean $entry_pins]
set entry_cells [delay_chain clock_entry_tap $entry_tap $entry_pins [expr {$flop_mean - $start}] $start]
# the tap and its delay cells are left free of dont_touch, since the routed trim may move the delay cells of the
# quadrant tap that feeds it
set entry_times [lmap pin $entry_pins {expr {[get_property $pin arrival_max_rise] - $flop_mean}}]
puts $report [format "descriptor entry flops at %+.3f ns from the flops' mean on the leaves, from %s now %+.3f ns (%+.3f to %+.3f) with %d delay cells" \
    [expr {$before - $flop_mean}] [$source getName] [expr {[tcl::mathop::+ {*}$entry_times] / [llength $entry_times]}] \
    [tcl::mathfunc::min {*}$entry_times] [tcl::mathfunc::max {*}$entry_times] [llength $entry_cells]]
flush $report

# the late leaves hung anew bring the flops' mean earlier, so the port gates are brought to it once more
set flop_mean [sink_mean [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set pin
}]]
puts $report [format "\nmacro clock pins brought again to the flops' mean of %.3f ns on placed wires" $flop_mean]
# a gate that changes size is legalized again by the stage's last placement
foreach pair $pin_cells {
    [lindex $pair 0] setPlacementStatus PLACED
}
foreach cell [balance_macro_pins $pin_cells $flop_mean] {
    set_dont_touch [get_cells [$cell getName]]
}
flush $report

# groups are hung anew beyond 0.10 ns on placed wires, since routing moved the macro pins by up to 0.05 ns more
set hang_threshold 0.10
apply_skew_schedule constraints/skew_schedule.tcl
puts $report "schedule buffers moved to their sinks: [move_slow_hangs skew_* {}]"

# the trunk's nets are kept from repair once the schedule has hung its groups; the taps' nets are left to it
foreach net [concat [list $mux_net $root_net] $branch_nets [lmap index {0 1 2 3} {$block findNet clock_trunk_${index}_clock}]] {
    set_dont_touch [get_nets [$net getName]]
}

# tap figures at ss on placed wires, and the path to the latest sink stage by stage; taken ahead of the scan
# clock lines, since the arrivals then count shift mode too
set by_tap [dict create]
set latest_arrival 0.0
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend by_tap [tap_of [$iterm getNet] $tap_names] $arrival
    if {$arrival > $latest_arrival} {
        set latest_arrival $arrival
        set latest $iterm
    }
}
puts $report "\ntaps: sinks, earliest, mean and latest arrival"
dict for {tap arrivals} $by_tap {
    puts $report [format "  %-28s %5d %6.3f %6.3f %6.3f ns" $tap [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

set path {}
set iterm $latest
set edge rise
while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set wire [expr {[late $iterm $edge] - [late $driver $edge]}]
    set path [linsert $path 0 [format "  %-40s %-28s %6.3f ns, wire after it %5.3f ns" [$inst getName] \
        [[$inst getMaster] getName] [late $driver $edge] $wire]]
    if {[string match *clkinv* [[$inst getMaster] getName]]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set iterm [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    if {[$inst getName] eq [$mux getName]} {
        set iterm [$inst findITerm A0]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
}
puts $report [format "\nlatest sink %s/%s at %.3f ns; its path, output arrival of each cell" \
    [[$latest getInst] getName] [[$latest getMTerm] getName] $latest_arrival]
puts $report [join $path \n]
close $report

balance_scan_clock
close_clock_stage
