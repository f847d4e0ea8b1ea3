# counted area, with every flop at the size of its scan twin: {cell_area macro_area} in um2
proc counted_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# site width and row height in um
proc site_size {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findSite $::site]] ne "NULL"} {
            set size [list [expr {[$found getWidth] / double($dbu)}] [expr {[$found getHeight] / double($dbu)}]]
        }
    }
    return $size
}

# macros by kind, in the order of their names: context banks first in each row, then lane buffers
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# macro columns of a row, west to east, on half the vertical strap pitch, with the bank gap after the second
proc macro_columns {row} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {[lindex $::vertical_strap 2] / 2.0}]
    set columns {}
    set x 0.0
    set index 0
    foreach inst $row {
        lappend columns $x
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set gap [expr {$index == 1 ? $::bank_gap : $::macro_spacing}]
        set x [snap_up [expr {$x + $width + $gap}] $step]
        incr index
    }
    return $columns
}

# every macro fixed inside the core, on the manufacturing grid, clear of the others
proc check_macros {macros expected} {
    set block [ord::get_db_block]
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [[$block getCoreArea] xMin] || [$box xMax] > [[$block getCoreArea] xMax]
                || [$box yMin] < [[$block getCoreArea] yMin] || [$box yMax] > [[$block getCoreArea] yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
    if {[llength $macros] != $expected} {
        error "$expected macros, [llength $macros] placed"
    }
}

# channels between macros of a row, and those along the die edge that lead to port 0, hold buffers only, so that
# routes leave their mouths free and port 0's read data get a buffer within the macros' load limit
proc channel_blockages {rows core channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row $rows {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set a [$left getBBox]
            set b [$right getBBox]
            set x0 [expr {[$a xMax] / double($dbu)}]
            set x1 [expr {[$b xMin] / double($dbu)}]
            if {$x1 - $x0 > $::bank_gap - 1.0} continue
            set y0 [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
            set y1 [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
            create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        }
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $channel}]] -soft
    create_blockage -region [list $core_x0 [expr {$core_y1 - $channel}] $core_x1 $core_y1] -soft
}

# pins at the shapes of a pin table (scripts/pin_table.py): every signal pin of the table, drawn as the table
# gives it from the die's origin; a port of the design that the table lacks, or a row without a port, stops the
# floorplan
proc place_pins_from_table {table} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set placed [dict create]
    set channel [open $table]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "outline" || [lindex $fields 1] ne "signal"} continue
        lassign $fields name use layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin table $table: no port $name in the design"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin table $table: no layer $layer_name for $name"
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer \
            [expr {[$die xMin] + round($x0 * $dbu)}] [expr {[$die yMin] + round($y0 * $dbu)}] \
            [expr {[$die xMin] + round($x1 * $dbu)}] [expr {[$die yMin] + round($y1 * $dbu)}]
        $pin setPlacementStatus LOCKED
        dict set placed $name 1
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "pin table $table: port [$bterm getName] has no row"
        }
    }
    puts "floorplan: [dict size $placed] signal pins placed from $table"
}

# outline at about 1.5:1, no narrower than a macro row and a column of rows east of it: {core_width core_height}
proc derived_outline {core_area row_width} {
    lassign [site_size] site_width row_height
    set core_width [expr {sqrt($core_area * $::aspect_ratio)}]
    set least_width [expr {$row_width + 2.0 * $::macro_halo + 2.0 * $::tap_distance}]
    if {$core_width < $least_width} {
        set core_width $least_width
    }
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
    return [list $core_width $core_height]
}

# macros: the south row above a channel along the south core edge, the north row mirrored below one along the
# north core edge, so that port 1 of every macro faces the middle band; both rows flush with the west core edge
proc place_macro_rows {south north columns core channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $core core_x0 core_y0 core_x1 core_y1
    foreach inst $south x $columns {
        set location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $channel}]]
        place_macro -macro_name [$inst getName] -location $location -orientation $::south_orientation -exact
        $inst setPlacementStatus FIRM
    }
    foreach inst $north x [lrange $columns 0 [expr {[llength $north] - 1}]] {
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set location [list [expr {$core_x0 + $x}] [expr {$core_y1 - $channel - $height - $::north_shift}]]
        place_macro -macro_name [$inst getName] -location $location -orientation $::north_orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# the fixed outline of the settings, on the site grid: {core die} as boxes in um
proc fixed_outline {} {
    lassign [site_size] site_width row_height
    lassign $::core_size core_width core_height
    lassign $::die_size die_width die_height
    set margin_x [expr {($die_width - $core_width) / 2.0}]
    set margin_y [expr {($die_height - $core_height) / 2.0}]
    foreach {value step} [list $core_width $site_width $core_height $row_height $margin_x $site_width $margin_y $row_height] {
        if {abs($value / $step - round($value / $step)) > 1e-6} {
            error "fixed outline: $value um is no multiple of $step um"
        }
    }
    set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    set die [list 0 0 $die_width $die_height]
    return [list $core $die]
}
