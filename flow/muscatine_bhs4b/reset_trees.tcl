# each reset reaches its asynchronous pins through a tree of set depth: fanouts runs from the root down to the
# level above the leaves, masters names a buffer for every level, and the leaves share the pins out evenly
set reset_trees {
    core {
        synchronizer u_core_reset_sync
        fanouts {2 2 4 4 4}
        masters {buf_16 buf_16 buf_16 buf_16 buf_12 buf_16}
    }
    chan {
        synchronizer u_chan_reset_sync
        fanouts {4}
        masters {buf_16 buf_12}
    }
    ahb {
        port hresetn
        fanouts {8}
        masters {buf_8 buf_4}
    }
}
set reset_tree_halo 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_master {name} {
    [ord::get_db] findMaster sky130_fd_sc_hd__$name
}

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

proc is_inverting {inst} {
    string match *inv* [[$inst getMaster] getName]
}

# the OR with scan_mode that holds the reset released in shift mode
# scan_mode itself, or scan_mode through repeaters with an even number of inversions, as synthesis may buffer it
proc from_scan_mode {net} {
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[$net getName] eq "scan_mode"} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver] || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        if {[is_inverting $driver]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc is_scan_gate {inst} {
    if {![string match {sky130_fd_sc_hd__*or2_*} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_scan_mode [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

# the scan gate behind a source net, found through the repeaters between them, which are listed in path
proc find_scan_gate {net} {
    upvar path path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_gate $inst]} {
            return $inst
        }
        if {[is_repeater $inst] && ![is_inverting $inst]} {
            lappend path $inst
            set found [find_scan_gate [[output_iterm $inst] getNet]]
            if {$found ne ""} {
                return $found
            }
            set path [lrange $path 0 end-1]
        }
    }
    return ""
}

# pins behind a net through repeaters, each with its polarity against the net; the repeaters are listed in cells
proc reset_loads {net polarity} {
    upvar cells cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend cells $inst
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[reset_loads $next [expr {$polarity ^ [is_inverting $inst]}]]
            }
        } else {
            lappend loads [list $iterm $polarity]
        }
    }
    return $loads
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc centroid {points} {
    set xs 0.0
    set ys 0.0
    foreach point $points {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
    }
    list [expr {round($xs / [llength $points])}] [expr {round($ys / [llength $points])}]
}

# a point inside a macro or its halo moves to the nearest edge of that halo, so that legalization has rows close by
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($reset_tree_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc outside_macros {place} {
    lassign $place x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    list $x $y
}

# loads {iterm x y} split into count groups of near-equal size, each cut across the longer side of its group
proc split_loads {loads count} {
    if {$count == 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $loads] * $first / double($count))}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_loads [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc place_cell {inst place} {
    $inst setLocation {*}[outside_macros $place]
    $inst setPlacementStatus PLACED
}

# one buffer at the centre of its loads, and below it either the loads or the next level's buffers
proc build_tree {domain level loads input} {
    global block tree_cells tree_nets tree_levels
    set fanouts [dict get $::reset_trees $domain fanouts]
    set masters [dict get $::reset_trees $domain masters]
    dict incr tree_levels $level
    set index [dict get $tree_levels $level]
    set name reset_${domain}_level${level}_$index
    set buffer [odb::dbInst_create $block [reset_master [lindex $masters [expr {$level - 1}]]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [output_iterm $buffer] connect $net
    place_cell $buffer [centroid [lmap load $loads {lrange $load 1 2}]]
    lappend tree_cells $name
    lappend tree_nets ${name}_net
    if {$level > [llength $fanouts]} {
        foreach load $loads {
            [lindex $load 0] connect $net
        }
    } else {
        foreach group [split_loads $loads [lindex $fanouts [expr {$level - 1}]]] {
            build_tree $domain [expr {$level + 1}] $group $net
        }
    }
}

set tree_cells {}
set tree_nets {}
file mkdir $results/reports
set report [open $results/reports/3_place_reset_trees.txt w]
dict for {domain plan} $reset_trees {
    set synchronizer {}
    if {[dict exists $plan port]} {
        set source_net [[$block findBTerm [dict get $plan port]] getNet]
    } else {
        foreach inst [$block getInsts] {
            if {[string match [dict get $plan synchronizer].* [$inst getName]]} {
                lappend synchronizer $inst
                if {[string match *.sync* [$inst getName]]} {
                    set source_net [[$inst findITerm Q] getNet]
                }
            }
        }
    }
    set path {}
    set gate [find_scan_gate $source_net]
    if {$gate eq ""} {
        error "reset tree $domain: no scan_mode gate behind [$source_net getName]"
    }
    set gate_net [[output_iterm $gate] getNet]
    set gate_inverts [string match *nor2* [[$gate getMaster] getName]]

    # synthesis and earlier repair left repeaters on the reset; they go, and their pins are taken again
    set cells {}
    set loads [reset_loads $gate_net $gate_inverts]
    set old_nets [lmap inst $cells {[output_iterm $inst] getNet}]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
    }
    set tree_loads {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm polarity
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {$polarity} {
            lappend inverted $iterm
        } else {
            lappend tree_loads [concat $iterm [iterm_place $iterm]]
        }
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # the synchronizer, the repeaters to the gate, the gate and the root stand at the centre of the pins, so that the
    # recovery path from the synchronizer's clock is the shortest that the tree allows
    set root [centroid [lmap load $tree_loads {lrange $load 1 2}]]
    foreach inst [concat $synchronizer $path [list $gate]] {
        place_cell $inst $root
    }

    # the tree takes the reset in its own polarity: an inverter after a NOR gate gives it, and the inverted loads
    # (data pins) stay on the gate's net
    set tree_levels [dict create]
    if {$gate_inverts} {
        set inverter [odb::dbInst_create $block [reset_master inv_2] reset_${domain}_invert]
        set tree_input [odb::dbNet_create $block reset_${domain}_invert_net]
        [$inverter findITerm A] connect $gate_net
        [$inverter findITerm Y] connect $tree_input
        place_cell $inverter $root
        lappend tree_cells reset_${domain}_invert
        lappend tree_nets reset_${domain}_invert_net
        foreach iterm $inverted {
            $iterm connect $gate_net
        }
    } else {
        set tree_input $gate_net
        if {[llength $inverted] > 0} {
            set inverter [odb::dbInst_create $block [reset_master inv_2] reset_${domain}_data]
            set data_net [odb::dbNet_create $block reset_${domain}_data_net]
            [$inverter findITerm A] connect $gate_net
            [$inverter findITerm Y] connect $data_net
            place_cell $inverter $root
            foreach iterm $inverted {
                $iterm connect $data_net
            }
        }
    }
    build_tree $domain 1 $tree_loads $tree_input

    set leaves [dict get $tree_levels [expr {[llength [dict get $plan fanouts]] + 1}]]
    puts $report [format "%s: %d pins from %s, %d removed repeaters, root at %.1f %.1f um" $domain \
        [llength $tree_loads] [$gate getName] [llength $cells] [expr {[lindex $root 0] / double($dbu)}] \
        [expr {[lindex $root 1] / double($dbu)}]]
    puts $report [format "  depth %d, fanouts %s, %d leaves of %d to %d pins, buffers per level %s" \
        [dict size $tree_levels] [dict get $plan fanouts] $leaves [expr {[llength $tree_loads] / $leaves}] \
        [expr {([llength $tree_loads] + $leaves - 1) / $leaves}] [dict values $tree_levels]]
}
close $report

# repair and the later stages keep the trees as built
foreach name $tree_cells {
    set_dont_touch [get_cells $name]
}
foreach name $tree_nets {
    set_dont_touch [get_nets $name]
}
