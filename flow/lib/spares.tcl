set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# placed cells and spare cells, without taps and fill
proc spare_counts {} {
    set cells 0
    set spares 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match $::spare_prefix* [$inst getName]]} {
            incr spares
        } else {
            incr cells
        }
    }
    list $cells $spares
}

# ungated clk_core net: of the nets that clock u_arbiter's flops, the one from the clock mux and not from a gate
set clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match u_arbiter.* [$inst getName]] || ![string match *__sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
            dict set clock_nets [$net getName] $net
        }
    }
}
if {[dict size $clock_nets] != 1} {
    error "spares: u_arbiter's flops hang on [dict size $clock_nets] nets from a clock mux, not one"
}
set spare_clock [lindex [dict values $clock_nets] 0]

# keep-outs: macros with their halo, and the blockages over the channels
set halo [expr {round($macro_halo * $dbu)}]
set spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y} {
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# grid points
lassign $spare_grid columns rows
set spare_points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {[spare_blocked $x $y] eq ""} {
            lappend spare_points [list grid_${column}_$row $x $y]
        }
    }
}
set grid_groups [llength $spare_points]

# unit centroids; one that falls in a keep-out moves just past its nearest side within the core
set sums [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^(\w+)(\\\[(\d+)\\\])?\.} [$inst getName] -> unit - index] || $unit ni $spare_units} continue
    set group [expr {$index eq "" ? $unit : "${unit}_$index"}]
    if {![dict exists $sums $group]} {
        dict set sums $group {0 0.0 0.0}
    }
    lassign [dict get $sums $group] count xs ys
    set box [$inst getBBox]
    dict set sums $group [list [incr count] [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]]
}
set clearance [expr {round(5.0 * $dbu)}]
foreach group [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $group] count xs ys
    set x [expr {round($xs / $count)}]
    set y [expr {round($ys / $count)}]
    for {set pass 0} {$pass < 4 && [set box [spare_blocked $x $y]] ne ""} {incr pass} {
        lassign $box x0 y0 x1 y1
        set moves {}
        foreach {distance mx my} [list \
                [expr {$x - $x0}] [expr {$x0 - $clearance}] $y [expr {$x1 - $x}] [expr {$x1 + $clearance}] $y \
                [expr {$y - $y0}] $x [expr {$y0 - $clearance}] [expr {$y1 - $y}] $x [expr {$y1 + $clearance}]] {
            if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
                lappend moves [list $distance $mx $my]
            }
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    lappend spare_points [list $group $x $y]
}

# rows by origin, for the orientation at a point
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# a group: the tie cell, the gates and the flop side by side on the row at its point
set fixed_spares {}
file mkdir $results/reports
set report [open $results/reports/3_place_spares.txt w]
foreach point $spare_points {
    lassign $point group x y
    set name $spare_prefix$group
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set nets [dict create \
        low [odb::dbNet_create $block ${name}_low] \
        high [odb::dbNet_create $block ${name}_high]]
    [$tie findITerm LO] connect [dict get $nets low]
    [$tie findITerm HI] connect [dict get $nets high]
    set cells [list $tie]
    foreach {gate spec} $spare_gates {
        lassign $spec master side
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$gate]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $side]
            }
        }
        lappend cells $inst
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_flop]
    foreach pin {D SCD SCE} {
        [$flop findITerm $pin] connect [dict get $nets low]
    }
    [$flop findITerm RESET_B] connect [dict get $nets high]
    [$flop findITerm CLK] connect $spare_clock
    lappend cells $flop

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set cursor [expr {$x - $width / 2}]
    foreach inst $cells {
        $inst setOrient [dict get $row_orients $row_y]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
    lappend fixed_spares {*}[lmap inst [lrange $cells 0 end-1] {$inst getName}]
    puts $report [format "%-24s %7.1f %7.1f um" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the gates and ties stay as built; the flop gets no dont_touch, so that repair and the clock step treat it as they
# treat every other flop
foreach name $fixed_spares {
    set_dont_touch [get_cells $name]
}

lassign [spare_counts] cells spares
set groups [llength $spare_points]
set spare_summary [format "spares: %d groups (%d at units), %d cells, %.2f%% of %d placed cells, flops on %s" \
    $groups [expr {$groups - $grid_groups}] $spares [expr {100.0 * $spares / $cells}] $cells [$spare_clock getName]]
puts $spare_summary
puts $report $spare_summary
close $report
set spare_total $spares

# every spare is still there after repair
proc require_spares {} {
    lassign [spare_counts] cells spares
    if {$spares != $::spare_total} {
        error "spares: $spares of $::spare_total spare cells left after repair"
    }
    set line [format "spares after repair: %d cells, %.2f%% of %d placed cells" $spares \
        [expr {100.0 * $spares / $cells}] $cells]
    puts $line
    set report [open $::results/reports/3_place_spares.txt a]
    puts $report $line
    close $report
}
