source flow/lib/clock.tcl
source flow/muscatine_bhs4b/clock_edits.tcl
source constraints/skew_schedule.tcl

set dbu [$block getDbUnitsPerMicron]
set tree_cells {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkdlybuf4s*}
set skew_buffer sky130_fd_sc_hd__clkbuf_16
set offset_tolerance 0.03
set feeds [dict create]
set feed_limit 3
set trim_report [open $results/reports/${eco_to}_clock_trim.txt w]

# the round times shift mode beside the functional one, and clk_scan reaches every clk_core sink 1.04 ns after
# clk_core does, so the clock step's helpers read the late rising arrival of the functional slow scene here
proc late_rise {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set late ""
    foreach {match value} [regexp -all -inline {\(clk_core [\^v]\) r [-0-9.]+:(-?[0-9]+\.[0-9]+)} $text] {
        if {$late eq "" || $value > $late} {
            set late $value
        }
    }
    return $late
}

proc arrival {iterm} {
    late_rise [pin_of $iterm]
}

# clock nets as they stand, so that the nets whose pins change here lose their wires
set clock_net_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_net_pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
}

# routed arrivals from the parasitics that the round has loaded, and the same arrivals on placed wires; a sink is
# expected where routing had it, moved by what the changes move it on placed wires
set register_pins [all_registers -clock clk_core -clock_pins -edge_triggered]
set routed_arrivals [dict create]
foreach pin $register_pins {
    dict set routed_arrivals [get_full_name $pin] [late_rise $pin]
}

# leaves whose routed edge is slow at ss: sign-off holds clock pins to 150 ps at tt, and its 181 ps at tt on two
# flops of one FIFO word, 500 um apart on one buffer, were 0.287 ns at ss on the flow's routed wires; at 0.22 ns
# (about 0.14 ns at tt) the far half of the sinks goes to a copy of the buffer at their centre and the buffer moves
# to the centre of the rest. Found on routed wires, done after the placed arrivals below, so that the trim sees
# what the split moves
set split_slew_limit 0.22
set slow_leaves {}
set split_count 0
foreach inst [$block getInsts] {
    if {[regexp {_split([0-9]+)$} [$inst getName] -> number]} {
        set split_count [expr {max($split_count, $number)}]
    }
}
foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_tree_buffer [$iterm getInst]]} continue
        set iterm
    }]
    # leaves of flops only: the trunk's and branches' cells stand fixed, and gates and macros keep their feed. Only
    # the flops' clock pins are split; another load (a cell that the router put on the wire against an antenna)
    # stays with the buffer
    set flops_only 1
    set sinks {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *sdlclkp* [$master getName]]} {
            set flops_only 0
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 2 || !$flops_only} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [pin_of $iterm] slew_max_rise}]]
    if {$worst > $split_slew_limit} {
        lappend slow_leaves [list $inst $sinks $worst]
    }
}

# branch cells whose routed net is slow: late groups hung on a branch net bring its wire to their own places, and
# on the layout of c8e5a97 one branch net with ten hung buffers up to 1,108 um away routed to 0.59 ns at ss, and
# the leaves of the branch's own groups came 0.33 ns after the flops' mean, past the 4.0 ns insertion limit. The
# far half of such a branch's loads goes to a copy of the branch cell, fed from the same net and placed at their
# centre, but no farther than 300 um from the cell, since the wire to the copy loads the quadrant net
set branch_split_limit 0.50
set slow_branches {}
foreach inst [$block getInsts] {
    if {![string match clock_branch_* [$inst getName]] || ![is_tree_buffer $inst]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [pin_of $iterm] slew_max_rise}]]
    if {$worst > $branch_split_limit} {
        lappend slow_branches [list $inst $loads $worst]
    }
}

estimate_parasitics -placement
set placed_arrivals [dict create]
foreach pin $register_pins {
    dict set placed_arrivals [get_full_name $pin] [late_rise $pin]
}

# a buffer that moves more than 600 um from the driver of its input gets clkbuf_16 repeaters evenly along the way,
# since a FIFO word's far flop moved its copy 1,450 um from the word gate and the copy's input then saw 0.87 ns
set feed_span 600.0
proc feed_chain {cell target} {
    set dbu [$::block getDbUnitsPerMicron]
    set input [$cell findITerm A]
    set source [[driver_of [$input getNet]] getInst]
    lassign [$source getLocation] x0 y0
    lassign $target x1 y1
    set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) / $::feed_span)}]
    for {set index 1} {$index <= $count} {incr index} {
        set name [$cell getName]_feed_$index
        set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        set net [odb::dbNet_create $::block ${name}_clock]
        $net setSigType CLOCK
        [$repeater findITerm A] connect [$input getNet]
        [$repeater findITerm X] connect $net
        $input disconnect
        $input connect $net
        set fraction [expr {double($index) / ($count + 1)}]
        $repeater setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
        $repeater setPlacementStatus PLACED
    }
    $cell setLocation {*}$target
    $cell setPlacementStatus PLACED
    return $count
}

puts $trim_report [format "leaves over %.2f ns of routed slew at ss, split: %d" $split_slew_limit [llength $slow_leaves]]
foreach leaf $slow_leaves {
    lassign $leaf inst sinks worst
    set places [lmap iterm $sinks {concat $iterm [centre [list $iterm]]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $places]
    set near [lmap place [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {lindex $place 0}]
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
    set repeaters [feed_chain $copy [centre $far]]
    incr repeaters [feed_chain $inst [centre $near]]
    puts $trim_report [format "  %-48s %3d sinks, %.3f ns, %d to %s, %d repeaters" [$inst getName] [llength $sinks] \
        $worst [llength $far] $name $repeaters]
}
puts $trim_report [format "branch cells over %.2f ns of routed slew at ss, split: %d" $branch_split_limit \
    [llength $slow_branches]]
set reach [expr {300 * $dbu}]
foreach branch $slow_branches {
    lassign $branch inst loads worst
    set places [lmap iterm $loads {concat $iterm [centre [list $iterm]]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [$inst getLocation] x0 y0
    set own [expr {$axis == 1 ? $x0 : $y0}]
    set sorted [lsort -integer -index $axis $places]
    # the far half lies on the side of the cell with more of the loads' spread
    if {[lindex $sorted end $axis] - $own < $own - [lindex $sorted 0 $axis]} {
        set sorted [lreverse $sorted]
    }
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
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $reach} {
        set x [expr {round($x0 + ($x - $x0) * $reach / $distance)}]
        set y [expr {round($y0 + ($y - $y0) * $reach / $distance)}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts $trim_report [format "  %-48s %3d loads, %.3f ns, %d to %s" [$inst getName] [llength $loads] $worst \
        [llength $far] $name]
}
if {[llength $slow_leaves] > 0 || [llength $slow_branches] > 0} {
    estimate_parasitics -placement
}

# a pin whose functional arrival the report does not give is taken where routing had it, and named in the report
proc expected {pin} {
    set name [get_full_name $pin]
    set placed [late_rise $pin]
    if {$placed eq "" || [dict get $::routed_arrivals $name] eq "" || [dict get $::placed_arrivals $name] eq ""} {
        if {![dict exists $::unread_pins $name]} {
            dict set ::unread_pins $name 1
            puts $::trim_report "no functional clk_core arrival reported at $name"
        }
        return [expr {[dict get $::routed_arrivals $name] ne "" ? [dict get $::routed_arrivals $name] : $::last_mean}]
    }
    expr {[dict get $::routed_arrivals $name] + $placed - [dict get $::placed_arrivals $name]}
}
set unread_pins [dict create]
set last_mean 0.0

proc expected_mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {expected $pin}]] / [llength $pins]}
}

# sinks of the check: flops without an offset, shadow registers and macro clock pins
set scheduled_patterns [concat [dict keys $skew_schedule] $balanced_sinks]
set choices_of_branches {}
set free_pins {}
set shadow_pins {}
foreach pin $register_pins {
    set inst_name [get_full_name [$pin instance]]
    if {[get_property [$pin instance] is_macro]} continue
    if {[string match g_lane*.u_lane.shadow_data_q* $inst_name]} {
        lappend shadow_pins $pin
        continue
    }
    set claimed 0
    foreach pattern $scheduled_patterns {
        if {[string match $pattern $inst_name]} {
            set claimed 1
        }
    }
    if {!$claimed} {
        lappend free_pins $pin
    }
}

proc free_figures {} {
    set times [lmap pin $::free_pins {expected $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ::last_mean $mean
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

lassign [free_figures] flop_mean earliest latest
puts $trim_report [format "routed flops' mean %.3f ns over %d flops without an offset, %+.3f to %+.3f ns, skew %.3f ns" \
    $flop_mean [llength $free_pins] [expr {$earliest - $flop_mean}] [expr {$latest - $flop_mean}] \
    [expr {$latest - $earliest}]]

# hang_sinks times the design after every move, which takes about 3 s in this round with four scenes, so the
# groups are hung all at once and fed anew a round at a time, each from the net that best_net picks for its error.
# A group that came late adds its error to the buffer's own delay, so that it looks to an earlier net (hang_sinks
# takes the error off, and a late group then goes to a later net)
proc feed_rounds {groups at_driver} {
    for {set round 0} {$round < 5} {incr round} {
        set open {}
        foreach index [lsearch -all -exact [lmap group $groups {dict get $group done}] 0] {
            set group [lindex $groups $index]
            set buffer [$::block findInst [dict get $group name]]
            set current [[$buffer findITerm A] getNet]
            set candidates [lmap net [dict get $group candidates] {
                if {$net ne $current && [dict exists $::feeds $net] && [dict get $::feeds $net] >= $::feed_limit} continue
                set net
            }]
            set input [best_net $candidates [dict get $group target] [dict get $group place] [dict get $group buffer_delay]]
            if {$input ne "" && $input ne $current} {
                dict incr ::feeds $input
                if {$current ne "NULL"} {
                    dict incr ::feeds $current -1
                }
            }
            lappend open $index $input
        }
        if {[llength $open] == 0} break
        foreach {index input} $open {
            set buffer [$::block findInst [dict get [lindex $groups $index] name]]
            if {$input eq "" || [[$buffer findITerm A] getNet] eq $input} continue
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $input
            if {$at_driver} {
                $buffer setLocation {*}[[[driver_of $input] getInst] getLocation]
            }
        }
        estimate_parasitics -placement
        foreach {index input} $open {
            set group [lindex $groups $index]
            # a buffer that no net could feed yet has no clock to time
            if {[[[$::block findInst [dict get $group name]] findITerm A] getNet] eq "NULL"} {
                dict set group done 1
                lset groups $index $group
                continue
            }
            set error [expr {[mean_arrival [dict get $group iterms]] - [dict get $group target]}]
            if {$input ne "" && abs($error) < [dict get $group best_error]} {
                dict set group best_error [expr {abs($error)}]
                dict set group best_input $input
            }
            if {$input eq "" || abs($error) <= $::offset_tolerance} {
                dict set group done 1
            }
            dict set group buffer_delay [expr {[dict get $group buffer_delay] + $error}]
            lset groups $index $group
        }
    }
    foreach group $groups {
        set buffer [$::block findInst [dict get $group name]]
        set input [dict get $group best_input]
        if {$input ne "" && [[$buffer findITerm A] getNet] ne $input} {
            dict incr ::feeds $input
            if {[[$buffer findITerm A] getNet] ne "NULL"} {
                dict incr ::feeds [[$buffer findITerm A] getNet] -1
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $input
            if {$at_driver} {
                $buffer setLocation {*}[[[driver_of $input] getInst] getLocation]
            }
        }
    }
    estimate_parasitics -placement
    return $groups
}

# slew at ss on placed wires above which a hung buffer moves toward its flops, and which the trim of macro pins and
# schedule buffers does not exceed. It is below the clock step's 0.19 ns, since these groups are judged on routed
# wires afterwards: buffers left at their feed's driver at up to 0.19 ns placed routed to about 0.235 ns at ss, and
# sign-off read 150.53 ps at tt on their flops, against a limit of 150 ps
set hang_slew_limit 0.16

# each group is brought to the mean by what the move gives on placed wires: its target on placed wires is its own
# placed mean less its expected offset. A buffer whose sinks see more than that limit at ss on placed wires moves
# halfway to their centre (moved all the way, as in the clock step, such buffers came 0.2 to 0.5 ns late from
# the long wire ahead of them), and a group goes back to its net where no tree net brings it nearer or its edge
# stays slow. Only the nets of the tree's cells of size 8 and 16 feed a hung buffer, since the trunk's nets are kept from new loads and a delay cell or a macro
# pin's buffer at the head of that wire made its flops up to 1.2 ns late. No net feeds more than three hung
# buffers: without a limit the late leaves around the banks all went to the nearest branch, and on placement B the
# bank macro pins behind it came 0.5 ns late.
# A group's own buffer, hung here or by the skew schedule, feeds no other group: its wire already runs to its own
# flops, and a group hung behind one came 0.29 ns late, which only dropping its buffer mended, and that drop put
# 15 flops on a 480 um wire (0.27 ns at ss on the flow's extraction)
proc hang_groups {entries mean} {
    set groups {}
    foreach entry $entries {
        lassign $entry name pins
        set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
        set old_net [[lindex $iterms 0] getNet]
        set offset [expr {[expected_mean $pins] - $mean}]
        set target [expr {[mean_arrival $iterms] - $offset}]
        lappend groups [dict create name $name pins $pins iterms $iterms target $target offset $offset \
            old_net $old_net place [centre $iterms] buffer_delay 0.3 best_error [expr {abs($offset)}] best_input "" \
            done 0 candidates [lmap net [branch_nets [branch_root $old_net]] {
                if {$net eq $old_net || [$net isDoNotTouch]} continue
                set driver [[driver_of $net] getInst]
                if {![regexp {_(8|16)$} [[$driver getMaster] getName]] || [regexp {^(clock_(pin|entry|trim)_|skew_)} [$driver getName]]} continue
                set net
            }]]
    }
    foreach group $groups {
        set name [dict get $group name]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::skew_buffer] $name]
        $buffer setLocation {*}[dict get $group place]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach iterm [dict get $group iterms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set groups [feed_rounds $groups 1]

    set kept {}
    foreach group $groups {
        set name [dict get $group name]
        if {[dict get $group best_input] eq ""} {
            set buffer [$::block findInst $name]
            if {[[$buffer findITerm A] getNet] ne "NULL"} {
                dict incr ::feeds [[$buffer findITerm A] getNet] -1
            }
            foreach iterm [dict get $group iterms] {
                $iterm disconnect
                $iterm connect [dict get $group old_net]
            }
            set buffer [$::block findInst $name]
            set net [[output_of $buffer] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            lappend kept $group
        }
    }
    estimate_parasitics -placement
    set slow {}
    foreach group $kept {
        set slews [lmap iterm [dict get $group iterms] {get_property [pin_of $iterm] slew_max_rise}]
        if {[tcl::mathfunc::max {*}$slews] <= $::hang_slew_limit} continue
        set buffer [$::block findInst [dict get $group name]]
        lassign [$buffer getLocation] x y
        lassign [dict get $group place] cx cy
        $buffer setLocation [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}]
        lappend slow $group
    }
    estimate_parasitics -placement
    set restored 0
    foreach group $slow {
        set slews [lmap iterm [dict get $group iterms] {get_property [pin_of $iterm] slew_max_rise}]
        set offset [expr {[expected_mean [dict get $group pins]] - $mean}]
        if {[tcl::mathfunc::max {*}$slews] <= $::hang_slew_limit && abs($offset) < abs([dict get $group offset]) - 0.02} continue
        dict incr ::feeds [[[$::block findInst [dict get $group name]] findITerm A] getNet] -1
        foreach iterm [dict get $group iterms] {
            $iterm disconnect
            $iterm connect [dict get $group old_net]
        }
        set buffer [$::block findInst [dict get $group name]]
        set net [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lset groups [lsearch -exact [lmap item $groups {dict get $item name}] [dict get $group name]] \
            [dict set group best_input ""]
        incr restored
    }
    estimate_parasitics -placement
    # a group that the others' moves left worse off than it started goes back to its leaf. A group on a schedule
    # buffer goes back unless the move gains 0.05 ns: the later trim of macro pins and schedule buffers can drop the
    # delay cell ahead of that buffer, and a hung buffer has none. A shadow group 0.368 ns late went from its
    # schedule buffer to a hung one at +0.331 ns, and only dropping that buffer, which put its flops on a far
    # wire, could mend it
    set worse 0
    foreach index [lsearch -all -not -exact [lmap group $groups {dict get $group best_input}] ""] {
        set group [lindex $groups $index]
        set old_driver [driver_of [dict get $group old_net]]
        set min_gain [expr {$old_driver ne "" && [regexp {^skew_[0-9]+$} [[$old_driver getInst] getName]] ? 0.05 : 0.0}]
        if {abs([expected_mean [dict get $group pins]] - $mean) <= abs([dict get $group offset]) - $min_gain} continue
        set buffer [$::block findInst [dict get $group name]]
        dict incr ::feeds [[$buffer findITerm A] getNet] -1
        foreach iterm [dict get $group iterms] {
            $iterm disconnect
            $iterm connect [dict get $group old_net]
        }
        set net [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lset groups $index [dict set group best_input ""]
        incr worse
    }
    if {$worse > 0} {
        estimate_parasitics -placement
    }
    set results [dict create]
    foreach group $groups {
        dict set results [dict get $group name] [list [dict get $group offset] \
            [expr {[expected_mean [dict get $group pins]] - $mean}] [expr {[dict get $group best_input] ne ""}]]
    }
    list $results $restored
}

proc by_net {pins} {
    set groups [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $pin
    }
    return $groups
}

# each lane gate and quadrant tap against the mean of the flops below it: a late one may lose the delay cell next to
# it, an early one may gain one, and its own cell takes the size that, with that change, comes nearest. Routing
# moved whole branches, and on placement B the flops below one quadrant tap came up to 0.35 ns late
set branch_limit 0.06
set branch_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_([0-3])$} [$inst getName] -> index]} {
        dict set branch_of [[output_of $inst] getNet] [list [$inst getName] clock_tap_$index {clkinv_2 clkinv_4 clkinv_8 clkinv_16}]
    } elseif {[regexp {^g_lane\\?\[([0-3])\\?\]\.u_clock_gate\.u_gate$} [$inst getName] -> index]} {
        dict set branch_of [[output_of $inst] getNet] [list [$inst getName] clock_lane_$index {sdlclkp_1 sdlclkp_2 sdlclkp_4}]
    }
}
set branch_pins [dict create]
foreach pin $free_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![dict exists $branch_of $net]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[dict exists $branch_of $net]} {
        dict lappend branch_pins [lindex [dict get $branch_of $net] 0] $pin
    }
}

proc input_of {inst} {
    expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}
}

proc branch_ahead {inst base} {
    set driver [driver_of [[input_of $inst] getNet]]
    if {$driver ne "" && [string match ${base}_*delay_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

puts $trim_report [format "\nlane gates and quadrant taps more than %.2f ns from the flops' mean of %.3f ns" $branch_limit \
    $flop_mean]
set trim_branches {}
dict for {net entry} $branch_of {
    lassign $entry cell_name base sizes
    set pins [dict get $branch_pins $cell_name]
    set need [expr {$flop_mean - [expected_mean $pins]}]
    if {abs($need) > $branch_limit} {
        lappend trim_branches [list $cell_name $base $sizes $pins $need]
    }
}
set held {}
foreach inst [$block getInsts] {
    foreach entry $trim_branches {
        lassign $entry cell_name base
        if {[$inst getName] eq $cell_name || [string match ${base}_*delay_* [$inst getName]]} {
            if {[$inst isDoNotTouch]} {
                lappend held [$inst getName]
            }
            unset_dont_touch [get_cells [$inst getName]]
        }
    }
}
# the quadrant nets are kept from repair, and a delay cell goes on them only here
set held_nets {}
foreach entry $trim_branches {
    lassign $entry cell_name base
    set net [[input_of [$block findInst $cell_name]] getNet]
    while {1} {
        if {[$net isDoNotTouch]} {
            lappend held_nets [$net getName]
            $net setDoNotTouch 0
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match ${base}_*delay_* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc branch_means {} {
    lmap entry $::trim_branches {mean_arrival [lmap pin [lindex $entry 3] {sta::sta_to_db_pin $pin}]}
}
if {[llength $trim_branches] > 0} {
    set start [branch_means]
    set options [lmap entry $trim_branches {list [list none 0.0]}]
    set dropped {}
    foreach entry $trim_branches {
        lassign $entry cell_name base sizes pins need
        set cell [branch_ahead [$block findInst $cell_name] $base]
        if {$need < 0 && $cell ne ""} {
            lappend dropped $cell_name [$cell getName] [string range [[$cell getMaster] getName] 17 end]
            remove_delay $cell
        }
    }
    if {[llength $dropped] > 0} {
        estimate_parasitics -placement
        set index 0
        foreach entry $trim_branches change [branch_means] start_time $start {
            if {[lsearch -exact $dropped [lindex $entry 0]] >= 0} {
                lset options $index end+1 [list drop [expr {$change - $start_time}]]
            }
            incr index
        }
        foreach {cell_name delay_name master} $dropped {
            insert_delay $delay_name [input_of [$block findInst $cell_name]] $master
        }
    }
    foreach master {clkbuf_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
        set added {}
        foreach entry $trim_branches {
            lassign $entry cell_name base sizes pins need
            if {$need > 0} {
                lappend added [insert_delay ${base}_trim_delay [input_of [$block findInst $cell_name]] $master]
            }
        }
        if {[llength $added] == 0} break
        estimate_parasitics -placement
        set index 0
        foreach entry $trim_branches change [branch_means] start_time $start {
            if {[lindex $entry 4] > 0} {
                lset options $index end+1 [list $master [expr {$change - $start_time}]]
            }
            incr index
        }
        foreach cell $added {
            remove_delay $cell
        }
    }
    set own_sizes [lmap entry $trim_branches {string range [[[$block findInst [lindex $entry 0]] getMaster] getName] 17 end}]
    set size_changes [lmap entry $trim_branches {list}]
    foreach step {0 1 2 3} {
        set tried {}
        foreach entry $trim_branches {
            set size [lindex $entry 2 $step]
            if {$size eq ""} continue
            [$block findInst [lindex $entry 0]] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
            lappend tried [lindex $entry 0]
        }
        if {[llength $tried] == 0} break
        estimate_parasitics -placement
        set index 0
        foreach entry $trim_branches change [branch_means] start_time $start {
            set size [lindex $entry 2 $step]
            if {$size ne ""} {
                set slews [lmap iterm [[[output_of [$block findInst [lindex $entry 0]]] getNet] getITerms] {
                    expr {[$iterm isInputSignal] ? [get_property [pin_of $iterm] slew_max_rise] : [continue]}
                }]
                lset size_changes $index end+1 [list $size [expr {$change - $start_time}] [tcl::mathfunc::max {*}$slews]]
            }
            incr index
        }
    }
    # no size that slows the cell's loads past the limit of hung buffers or past its own size's slew: the trim took
    # a quadrant tap from clkinv_16 to clkinv_8 for 5 ps on placed wires, and routed, its branch buffers saw 0.70 ns
    # and its 902 flops came up to 4.01 ns, past the insertion limit
    set index 0
    foreach entry $trim_branches own $own_sizes {
        lassign [lsearch -inline -index 0 [lindex $size_changes $index] $own] - own_change own_slew
        set slew_limit [expr {max($::hang_slew_limit, $own_slew)}]
        lset size_changes $index [lmap pair [lindex $size_changes $index] {
            expr {[lindex $pair 2] > $slew_limit ? [continue] : [list [lindex $pair 0] [expr {[lindex $pair 1] - $own_change}]]}
        }]
        [$block findInst [lindex $entry 0]] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$own]
        incr index
    }
    set added_cells {}
    foreach entry $trim_branches branch_options $options sizes $size_changes own $own_sizes {
        lassign $entry cell_name base size_list pins need
        set best [list none $own [expr {abs($need)}]]
        foreach option $branch_options {
            foreach size $sizes {
                set error [expr {abs($need - [lindex $option 1] - [lindex $size 1])}]
                if {$error < [lindex $best 2] - 0.005} {
                    set best [list [lindex $option 0] [lindex $size 0] $error]
                }
            }
        }
        lassign $best change size
        set inst [$block findInst $cell_name]
        if {$change eq "drop"} {
            remove_delay [branch_ahead $inst $base]
        } elseif {$change ne "none"} {
            lappend added_cells [[insert_delay ${base}_trim_delay [input_of $inst] $change] getName]
        }
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        $inst setPlacementStatus PLACED
        lappend choices_of_branches [list $change $size]
    }
    estimate_parasitics -placement
    foreach entry $trim_branches choice $choices_of_branches change [branch_means] start_time $start {
        lassign $entry cell_name base sizes pins need
        lassign $choice cell size
        set action [expr {$cell eq "none" ? "delay cells kept" : ($cell eq "drop" ? "one delay cell dropped" : "$cell added")}]
        puts $trim_report [format "  %-32s %4d flops, %+.3f ns needed, %+.3f ns added, %s, size %s" $cell_name \
            [llength $pins] $need [expr {$change - $start_time}] $action $size]
    }
    foreach name [concat $held $added_cells] {
        if {[$block findInst $name] ne "NULL"} {
            set_dont_touch [get_cells $name]
        }
    }
}
foreach name $held_nets {
    if {[$block findNet $name] ne "NULL"} {
        [$block findNet $name] setDoNotTouch 1
    }
}
flush $trim_report
lassign [free_figures] flop_mean earliest latest

# late leaves first, latest first, since they set the skew
set leaf_limit 0.10
set late_leaves {}
set leaf_of [dict create]
dict for {net_name pins} [by_net $free_pins] {
    set offset [expr {[expected_mean $pins] - $flop_mean}]
    if {$offset > $leaf_limit} {
        lappend late_leaves [list $net_name $offset $pins]
    }
}
set trim_index 0
set entries {}
foreach entry [lsort -real -decreasing -index 1 $late_leaves] {
    lassign $entry net_name offset pins
    lappend entries [list clock_trim_[incr trim_index] $pins]
    dict set leaf_of clock_trim_$trim_index [[driver_of [$block findNet $net_name]] getInst]
}
lassign [hang_groups $entries $flop_mean] hung restored
puts $trim_report [format "\nleaves later than the mean by over %.2f ns, hung anew (%d left on their nets for slew)" $leaf_limit $restored]
foreach entry $entries {
    lassign $entry name pins
    lassign [dict get $hung $name] offset now kept
    set leaf [dict get $leaf_of $name]
    puts $trim_report [format "  %-32s %3d flops at %+.3f ns, now %+.3f ns%s" [$leaf getName] [llength $pins] $offset \
        $now [expr {$kept ? "" : ", left on it"}]]
    set leaf_net [[output_of $leaf] getNet]
    if {[llength [loads_of $leaf_net]] == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
flush $trim_report

# shadow registers by net, against the mean that the leaves leave
set group_limit 0.06
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [free_figures] flop_mean earliest latest
    puts $trim_report [format "\nshadow registers more than %.2f ns from the flops' mean of %.3f ns, hung anew" $group_limit $flop_mean]
    set entries {}
    set shadow_nets [dict create]
    dict for {net_name pins} [by_net $shadow_pins] {
        set offsets [lmap pin $pins {expr {abs([expected $pin] - $flop_mean)}}]
        if {[tcl::mathfunc::max {*}$offsets] <= $group_limit} continue
        lappend entries [list clock_trim_[incr trim_index] $pins]
        dict set shadow_nets clock_trim_$trim_index $net_name
    }
    lassign [hang_groups $entries $flop_mean] hung restored
    foreach entry $entries {
        lassign $entry name pins
        lassign [dict get $hung $name] offset now kept
        puts $trim_report [format "  %-32s %3d sinks at %+.3f ns, now %+.3f ns%s" [dict get $shadow_nets $name] \
            [llength $pins] $offset $now [expr {$kept ? "" : ", left on it"}]]
    }
    flush $trim_report
}

# each macro pin's port gate or buffer, and each buffer of the skew schedule: a late pin or group may lose the delay
# cell next to its gate or buffer, an early one may gain one, and the gate or buffer takes the size that, with that
# change, comes nearest; each change is tried on every one at once, since they hang on different branches. A port
# gate keeps its place in the tree: only the delay cells ahead of it come and go, named after its pin as the clock
# step names them. A shadow group that the schedule made later with delay cells and routing made late again finds
# no earlier net to hang on
set pin_limit 0.06
set buffer_sizes {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
set gate_sizes {sdlclkp_1 sdlclkp_2 sdlclkp_4 sdlclkp_4}
proc is_port_gate {inst} {
    string match *.u_port\[01\]_gate.u_gate [$inst getName]
}

# a late pin's or group's own cell that may go: a delay cell, a schedule buffer (the schedule hung such a group
# behind a buffer of its own to make it later, and routing made it late) or a buffer that this round hung a shadow
# group on (the group then hangs on that buffer's feed); the drop is taken only where it brings the group nearest
proc droppable {buffer_name base} {
    set inst [$::block findInst $buffer_name]
    if {[is_port_gate $inst]} {
        return 0
    }
    expr {$buffer_name ne $base || [regexp {^(skew|clock_trim)_[0-9]+$} $buffer_name]}
}
proc load_slew {iterms} {
    tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [pin_of $iterm] slew_max_rise}]
}
proc pin_times {} {
    lmap entry $::trim_pins {mean_arrival [lindex $entry 1]}
}

proc ahead_of {buffer_name base} {
    set driver [driver_of [[input_of [$::block findInst $buffer_name]] getNet]]
    if {$driver ne "" && [string match ${base}_*delay_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [free_figures] flop_mean earliest latest
    puts $trim_report [format "\nmacro clock pins and schedule buffers more than %.2f ns from the flops' mean of %.3f ns" $pin_limit $flop_mean]
    set trim_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk0 clk1} || [$iterm getNet] eq "NULL"} continue
            set driver [[driver_of [$iterm getNet]] getInst]
            if {[is_port_gate $driver]} {
                set base clock_pin_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]_[[$iterm getMTerm] getName]
            } elseif {![regexp {^(clock_pin_.*_clk[01]|skew_[0-9]+)} [$driver getName] base]} continue
            set need [expr {$flop_mean - [expected [pin_of $iterm]]}]
            if {abs($need) > $pin_limit} {
                lappend trim_pins [list [$driver getName] [list $iterm] $need $base]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^(skew|clock_trim)_[0-9]+$} [$inst getName]]} continue
        set loads [loads_of [[output_of $inst] getNet]]
        set pins [lmap iterm $loads {pin_of $iterm}]
        if {[llength $pins] == 0} continue
        set shadow_only 1
        foreach pin $pins {
            if {[lsearch -exact $shadow_pins $pin] < 0} {
                set shadow_only 0
            }
        }
        if {!$shadow_only} continue
        set need [expr {$flop_mean - [expected_mean $pins]}]
        if {abs($need) > $pin_limit} {
            lappend trim_pins [list [$inst getName] $loads $need [$inst getName]]
        }
    }
    if {[llength $trim_pins] == 0} break
    set chain_cells {}
    foreach inst [$block getInsts] {
        foreach entry $trim_pins {
            if {[string match [lindex $entry 3]* [$inst getName]] && [$inst getName] ni $chain_cells} {
                lappend chain_cells [$inst getName]
                unset_dont_touch [get_cells [$inst getName]]
            }
        }
    }

    set start [pin_times]
    set start_slews [lmap entry $trim_pins {load_slew [lindex $entry 1]}]
    set options [lmap entry $trim_pins {list [list none 0.0]}]

    # drop the delay cell next to a late pin's buffer
    set dropped {}
    foreach entry $trim_pins {
        lassign $entry buffer_name iterm need base
        set cell [ahead_of $buffer_name $base]
        if {$need < 0 && $cell eq "" && [droppable $buffer_name $base]} {
            set cell [$block findInst $buffer_name]
        }
        if {$need < 0 && $cell ne ""} {
            lappend dropped $buffer_name [$cell getName] [string range [[$cell getMaster] getName] 17 end] \
                [$cell getLocation]
            remove_delay $cell
        }
    }
    if {[llength $dropped] > 0} {
        estimate_parasitics -placement
        set index 0
        # a drop that leaves the loads slower than the hung buffers' limit, and slower than they were, is not an
        # option
        foreach entry $trim_pins change [pin_times] start_time $start start_slew $start_slews {
            set slew [load_slew [lindex $entry 1]]
            if {[lsearch -exact $dropped [lindex $entry 0]] >= 0 && $slew <= max($::hang_slew_limit, $start_slew)} {
                lset options $index end+1 [list drop [expr {$change - $start_time}]]
            }
            incr index
        }
        # each cell comes back where it stood, ahead of the loads it drove and no others
        foreach {buffer_name cell_name master location} $dropped {
            if {$buffer_name eq $cell_name} {
                set loads [lindex $trim_pins [lsearch -index 0 $trim_pins $buffer_name] 1]
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $cell_name]
                set net [odb::dbNet_create $block ${cell_name}_clock]
                $net setSigType CLOCK
                [$cell findITerm A] connect [[lindex $loads 0] getNet]
                [$cell findITerm X] connect $net
                foreach load $loads {
                    $load disconnect
                    $load connect $net
                }
            } else {
                set cell [insert_delay $cell_name [input_of [$block findInst $buffer_name]] $master]
            }
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
        }
    }

    # a smaller delay cell next to a late pin's buffer, for a need below what dropping it gives
    foreach master {clkdlybuf4s25_2 clkbuf_2} {
        set swapped {}
        foreach entry $trim_pins {
            lassign $entry buffer_name iterms need base
            set cell [ahead_of $buffer_name $base]
            if {$need < 0 && $cell ne "" && [$cell getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__$master]} {
                lappend swapped [$cell getName] [$cell getMaster]
                $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
            }
        }
        if {[llength $swapped] == 0} continue
        estimate_parasitics -placement
        set index 0
        foreach entry $trim_pins change [pin_times] start_time $start {
            set cell [ahead_of [lindex $entry 0] [lindex $entry 3]]
            if {$cell ne "" && [dict exists $swapped [$cell getName]]} {
                lset options $index end+1 [list swap_$master [expr {$change - $start_time}]]
            }
            incr index
        }
        foreach {cell_name master_handle} $swapped {
            [$block findInst $cell_name] swapMaster $master_handle
        }
    }

    # one more delay cell ahead of an early pin's buffer
    foreach master {clkbuf_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
        set added {}
        foreach entry $trim_pins {
            lassign $entry buffer_name iterm need base
            if {$need > 0} {
                lappend added [insert_delay ${base}_trim_delay_$pass [input_of [$block findInst $buffer_name]] $master]
            }
        }
        if {[llength $added] == 0} break
        estimate_parasitics -placement
        set index 0
        foreach entry $trim_pins change [pin_times] start_time $start {
            if {[lindex $entry 2] > 0} {
                lset options $index end+1 [list $master [expr {$change - $start_time}]]
            }
            incr index
        }
        foreach cell $added {
            remove_delay $cell
        }
    }

    # sizes of the buffer or gate, each against its own, with the worst slew at its loads. A size whose loads see
    # more than the hung buffers' limit at ss on placed wires is not taken unless its own size is as slow: a hung
    # shadow buffer standing at its feed's driver, 400 um from its three flops, was brought down to clkbuf_4 for
    # 0.09 ns of delay, and sign-off read 259 ps at tt on those flops
    set own_sizes [lmap entry $trim_pins {string range [[[$block findInst [lindex $entry 0]] getMaster] getName] 17 end}]
    set size_changes [lmap entry $trim_pins {list}]
    foreach step {0 1 2 3} {
        set sizes {}
        foreach entry $trim_pins {
            set inst [$block findInst [lindex $entry 0]]
            set size [lindex [expr {[is_port_gate $inst] ? $gate_sizes : $buffer_sizes}] $step]
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
            lappend sizes $size
        }
        estimate_parasitics -placement
        set index 0
        foreach change [pin_times] start_time $start size $sizes entry $trim_pins {
            set slew [load_slew [lindex $entry 1]]
            lset size_changes $index end+1 [list $size [expr {$change - $start_time}] $slew]
            incr index
        }
    }
    set index 0
    foreach entry $trim_pins own $own_sizes {
        lassign [lsearch -inline -index 0 [lindex $size_changes $index] $own] - own_change own_slew
        set slew_limit [expr {max($::hang_slew_limit, $own_slew)}]
        lset size_changes $index [lmap pair [lindex $size_changes $index] {
            expr {[lindex $pair 2] > $slew_limit ? [continue] : [list [lindex $pair 0] [expr {[lindex $pair 1] - $own_change}]]}
        }]
        [$block findInst [lindex $entry 0]] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$own]
        incr index
    }

    # each pin takes the pair of chain change and size that comes nearest its need, taken as the sum of the two
    set choices {}
    foreach entry $trim_pins pin_options $options sizes $size_changes own $own_sizes {
        set need [lindex $entry 2]
        set best [list none $own [expr {abs($need)}]]
        set behind [expr {[lindex $entry 0] ne [lindex $entry 3] && [ahead_of [lindex $entry 0] [lindex $entry 3]] eq ""
            && ![is_port_gate [$block findInst [lindex $entry 0]]]}]
        foreach option $pin_options {
            foreach size $sizes {
                if {$behind && [lindex $option 0] eq "drop" && [lindex $size 0] ne $own} continue
                set error [expr {abs($need - [lindex $option 1] - [lindex $size 1])}]
                if {$error < [lindex $best 2] - 0.005} {
                    set best [list [lindex $option 0] [lindex $size 0] $error]
                }
            }
        }
        lappend choices $best
    }
    set trim_cells {}
    foreach entry $trim_pins choice $choices {
        lassign $entry buffer_name iterm need base
        lassign $choice change size
        set buffer [$block findInst $buffer_name]
        if {$change eq "drop" && [ahead_of $buffer_name $base] eq ""} {
            if {[is_port_gate $buffer]} {
                error "clock trim: no delay cell ahead of port gate $buffer_name to drop"
            }
            remove_delay $buffer
            continue
        } elseif {$change eq "drop"} {
            remove_delay [ahead_of $buffer_name $base]
        } elseif {[string match swap_* $change]} {
            set cell [ahead_of $buffer_name $base]
            $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[string range $change 5 end]]
            $cell setPlacementStatus PLACED
        } elseif {$change ne "none"} {
            lappend trim_cells [[insert_delay ${base}_trim_delay_$pass [input_of $buffer] $change] getName]
        }
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    foreach entry $trim_pins choice $choices change [pin_times] start_time $start {
        lassign $entry buffer_name iterm need
        set cell [lindex $choice 0]
        set action [expr {$cell eq "none" ? "delay cells kept" : ($cell eq "drop" ? "one delay cell dropped" : "$cell added")}]
        if {[string match swap_* $cell]} {
            set action "delay cell next to it now [string range $cell 5 end]"
        }
        puts $trim_report [format "  %-64s %+.3f ns needed, %+.3f ns added, %s, size %s" $buffer_name $need \
            [expr {$change - $start_time}] $action [lindex $choice 1]]
    }
    foreach name [concat $chain_cells $trim_cells] {
        if {[$block findInst $name] ne "NULL"} {
            set_dont_touch [get_cells $name]
        }
    }
    flush $trim_report
}

# expected figures of the check once routed again
lassign [free_figures] flop_mean earliest latest
puts $trim_report [format "\nexpected after the trim: flops' mean %.3f ns, %+.3f to %+.3f ns, skew %.3f ns" $flop_mean \
    [expr {$earliest - $flop_mean}] [expr {$latest - $flop_mean}] [expr {$latest - $earliest}]]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
            lappend macro_pins [pin_of $iterm]
        }
    }
}
foreach pattern $scheduled_patterns {
    set offsets {}
    foreach pin [concat $shadow_pins $macro_pins] {
        if {[string match $pattern [get_full_name [$pin instance]]]} {
            lappend offsets [expr {[expected $pin] - $flop_mean}]
        }
    }
    if {[llength $offsets] == 0} {
        puts $trim_report "  $pattern: no sinks"
        continue
    }
    puts $trim_report [format "  %-36s %+.3f to %+.3f ns over %d sinks" $pattern [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
}

set rewired 0
dict for {net_name ids} $clock_net_pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]] eq $ids} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rewired
}
puts $trim_report "clock nets whose pins changed, routed again: $rewired"
close $trim_report

# routed parasitics again for the repairs; the new nets have none until the round extracts
if {$signoff_parasitics ne "" && [file exists $signoff_parasitics/ss_100C_1v60.spef]} {
    read_corner_parasitics $signoff_parasitics/ss_100C_1v60.spef $signoff_parasitics/ff_n40C_1v95.spef
} else {
    read_corner_parasitics $results/${eco_to}_before_slow.spef $results/${eco_to}_before_fast.spef
}
