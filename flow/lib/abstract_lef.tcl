# sourced by handoff.tcl in the ss session with the routed database loaded; writes $out/$cell.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} {
    format %.3f [expr {double($value) / $::microns}]
}

proc rect_line {indent box} {
    lassign $box x0 y0 x1 y1
    set origin_x [lindex $::die_box 0]
    set origin_y [lindex $::die_box 1]
    return "${indent}RECT [um [expr {$x0 - $origin_x}]] [um [expr {$y0 - $origin_y}]]\
        [um [expr {$x1 - $origin_x}]] [um [expr {$y1 - $origin_y}]] ;"
}

# antenna figures of each pin, taken from the layout tool's own abstract, whose geometry is not used
write_abstract_lef $work/abstract_full.lef
set antenna [dict create]
set channel [open $work/abstract_full.lef]
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[string match "  OBS*" $line]} break
    if {[string match "  END *" $line]} {
        set pin ""
    } elseif {$pin ne "" && [string match "    ANTENNA*" $line]} {
        dict lappend antenna $pin $line
    }
}
close $channel

# obstructed layers: every routing layer from the lowest signal layer up to the supply straps
set bottom_layer [lindex [split $signal_layers -] 0]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level &&
        [$layer getRoutingLevel] <= $top_level} {
        lappend obstructed [$layer getName]
    }
}

# pins, and the openings that the obstruction leaves around them
# each pin shape is kept clear by the minimum spacing of its layer, because a router finds no access to a pin
# buried in an obstruction. The routed layout holds no metal of another net that close to a pin. A supply strap's
# opening runs on along the strap to both block edges, since the strap ends at the core edge and the chip's met5
# can reach it only from the block's edges.
set openings [dict create]
set pins {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set use [$bterm getSigType]
    if {$use ni {SIGNAL CLOCK POWER GROUND ANALOG}} {
        set use SIGNAL
    }
    lappend pins "  PIN $name"
    lappend pins "    DIRECTION [$bterm getIoType] ;"
    lappend pins "    USE $use ;"
    if {[dict exists $antenna $name]} {
        lappend pins {*}[dict get $antenna $name]
    }
    foreach bpin [$bterm getBPins] {
        lappend pins "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pins "      LAYER [$layer getName] ;" [rect_line "        " $shape]

            set clearance [$layer getSpacing]
            lassign $shape x0 y0 x1 y1
            lassign $die_box die_x0 die_y0 die_x1 die_y1
            set opening [list [expr {max($x0 - $clearance, $die_x0)}] [expr {max($y0 - $clearance, $die_y0)}] \
                [expr {min($x1 + $clearance, $die_x1)}] [expr {min($y1 + $clearance, $die_y1)}]]
            if {$use in {POWER GROUND}} {
                if {$x1 - $x0 >= $y1 - $y0} {
                    lset opening 0 $die_x0
                    lset opening 2 $die_x1
                } else {
                    lset opening 1 $die_y0
                    lset opening 3 $die_y1
                }
            }
            dict lappend openings [$layer getName] $opening
        }
        lappend pins "    END"
    }
    lappend pins "  END $name"
}

# the die less the openings of one layer, as rectangles: horizontal slabs between opening edges, each slab's
# free spans, and spans that continue the slab below merged into one rectangle
proc obstruction {die_box openings} {
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set edges [list $die_y0 $die_y1]
    foreach opening $openings {
        lappend edges [lindex $opening 1] [lindex $opening 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set below [dict create]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend spans [list $x0 $x1]
            }
        }
        set free {}
        set x $die_x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $die_x1} {
            lappend free [list $x $die_x1]
        }
        set current [dict create]
        foreach span $free {
            if {[dict exists $below $span]} {
                set index [dict get $below $span]
                lset rects $index 3 $high
            } else {
                lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
                set index [expr {[llength $rects] - 1}]
            }
            dict set current $span $index
        }
        set below $current
    }
    return $rects
}

set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "" "MACRO $cell"]
lappend lines "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $cell 0 0 ;"
lappend lines "  SIZE [um [expr {[$die xMax] - [$die xMin]}]] BY [um [expr {[$die yMax] - [$die yMin]}]] ;"
lappend lines {*}$pins
# the technology LEF turns USEMINSPACING OBS off, so a router spaces its wires from the obstruction as from wide
# metal and finds the openings too narrow. The block's metal at its edges and openings is narrow wiring, so the
# obstruction takes the layer's minimum width for spacing.
lappend lines "  OBS"
foreach layer $obstructed {
    set layer_openings [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    set width [um [[$tech findLayer $layer] getWidth]]
    lappend lines "    LAYER $layer DESIGNRULEWIDTH $width ;"
    foreach rect [obstruction $die_box $layer_openings] {
        lappend lines [rect_line "      " $rect]
    }
}
lappend lines "  END" "END $cell" "" "END LIBRARY"

set channel [open $out/$cell.lef w]
puts $channel [join $lines \n]
close $channel
