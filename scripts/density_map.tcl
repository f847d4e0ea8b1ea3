# PLACED_DEF=.. MACRO_VIEWS=.. openroad -exit scripts/density_map.tcl
# Cell density of the placed design in bins of 100 um, north at the top: a digit is tenths of the free area of the
# bin taken by cells (taps left out), M a bin under macros. Then the units placed in the south gap.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set bin [expr {round(100 * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set rows [expr {int(ceil([$core dy] / double($bin)))}]

proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

set macros {}
set cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        continue
    }
    if {[string match *tapvpwrvgnd* [$master getName]]} continue
    set column [expr {([$box xMin] - [$core xMin]) / $bin}]
    set row [expr {([$box yMin] - [$core yMin]) / $bin}]
    dict set cells $column,$row [expr {([dict exists $cells $column,$row] ? [dict get $cells $column,$row] : 0) + double([$box getDX]) * [$box getDY]}]
}

for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            set free [expr {$free - double([overlap $x0 $x1 $mx0 $mx1]) * [overlap $y0 $y1 $my0 $my1]}]
        }
        if {$free < 0.2 * ($x1 - $x0) * ($y1 - $y0)} {
            append line M
            continue
        }
        set used [expr {[dict exists $cells $column,$row] ? [dict get $cells $column,$row] : 0}]
        append line [expr {min(9, int(10.0 * $used / $free))}]
    }
    puts $line
}

# the south gap: between the second and the third macro of the south row
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south [lsort -integer -index 0 [lmap macro $macros {
    if {[lindex $macro 1] > $middle} continue
    set macro
}]]
lassign [lindex $south 1] - gap_y0 gap_x0
lassign [lindex $south 2] gap_x1 - - gap_y1
set units [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq "" || [[$inst getMaster] isBlock]} continue
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    if {[$box xMin] < $gap_x0 || [$box xMax] > $gap_x1 || [$box yMin] < $gap_y0 || [$box yMax] > $gap_y1} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit] && ![string match g_* $unit]} {
        set unit top
    }
    dict incr units $unit
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set gap_area [expr {($gap_x1 - $gap_x0) * ($gap_y1 - $gap_y0) / $dbu / $dbu}]
puts [format "south gap %.0f x %.0f um: %.0f um2 of cells, %.0f%% of its area" [expr {($gap_x1 - $gap_x0) / $dbu}] \
    [expr {($gap_y1 - $gap_y0) / $dbu}] $area [expr {100.0 * $area / $gap_area}]]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "  %-24s %6d cells" $unit $count]
}
