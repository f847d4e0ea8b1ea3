source flow/lib/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# counted area, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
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

# core area: taps take one site in every tap pitch of the rows left free by the macros
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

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
set banks [macros_of $bank_master]
set buffers [macros_of $buffer_master]
set south_count [expr {([llength $buffers] + 1) / 2}]
set south [concat [lrange $banks 0 1] [lrange $buffers 0 [expr {$south_count - 1}]]]
set north [concat [lrange $banks 2 3] [lrange $buffers $south_count end]]

# macro columns, west to east, on half the vertical strap pitch
set step [expr {[lindex $vertical_strap 2] / 2.0}]
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set columns {}
set x 0.0
set index 0
foreach inst $south {
    lappend columns $x
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set gap [expr {$index == 1 ? $bank_gap : $macro_spacing}]
    set x [snap_up [expr {$x + $width + $gap}] $step]
    incr index
}
set row_width [expr {[lindex $columns end] + [[[lindex $south end] getMaster] getWidth] / double($dbu)}]

# outline at about 1.5:1, no narrower than a macro row and a column of rows east of it
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set least_width [expr {$row_width + 2.0 * $macro_halo + 2.0 * $tap_distance}]
if {$core_width < $least_width} {
    set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core at %.0f%% %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area [expr {100 * $target_utilization}] $core_width $core_height \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

# the fixed outline, which the derivation above only reports
lassign $core_size core_width core_height
lassign $die_size die_width die_height
set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_y [expr {($die_height - $core_height) / 2.0}]
foreach {value step} [list $core_width $site_width $core_height $row_height $margin_x $site_width $margin_y $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "fixed outline: $value um is no multiple of $step um"
    }
}
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 $die_width $die_height]
puts [format "floorplan: fixed core %.2f x %.2f um, die %.2f x %.2f um, cells and macros at %.1f%% of the core" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area * (1.0 - $tap_share) + $core_width * $core_height * $tap_share) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros: the south row above a channel along the south core edge, the north row mirrored below one along the
# north core edge, so that port 1 of every macro faces the middle band; both rows flush with the west core edge
lassign $core core_x0 core_y0 core_x1 core_y1
set channel [expr {ceil($edge_channel / $row_height) * $row_height}]
foreach inst $south x $columns {
    set location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $channel}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $south_orientation -exact
    $inst setPlacementStatus FIRM
}
foreach inst $north x [lrange $columns 0 [expr {[llength $north] - 1}]] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set location [list [expr {$core_x0 + $x}] [expr {$core_y1 - $channel - $height - $north_shift}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $north_orientation -exact
    $inst setPlacementStatus FIRM
}

# every macro fixed inside the core, on the manufacturing grid, clear of the others
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set macros [concat $south $north]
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
if {[llength $macros] != [llength [concat $banks $buffers]]} {
    error "[llength [concat $banks $buffers]] macros, [llength $macros] placed"
}

# channels between macros of a row, and those along the die edge that lead to port 0, hold buffers only, so that
# routes leave their mouths free and port 0's read data get a buffer within the macros' load limit
foreach row [list $south $north] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set a [$left getBBox]
        set b [$right getBBox]
        set x0 [expr {[$a xMax] / double($dbu)}]
        set x1 [expr {[$b xMin] / double($dbu)}]
        if {$x1 - $x0 > $bank_gap - 1.0} continue
        set y0 [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
        set y1 [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}
create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $channel}]] -soft
create_blockage -region [list $core_x0 [expr {$core_y1 - $channel}] $core_x1 $core_y1] -soft

# rows cut around the macros with a halo, then taps
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/pdn.tcl

# pins by edge: beam ports on the west edge and the symbol stream on the east edge, both along the middle band;
# AHB, hop strobe, scan, clocks and resets on the south edge below the gap between the south bank and its buffers
set south_top [expr {max([[[lindex $south 0] getBBox] yMax], [[[lindex $south end] getBBox] yMax])}]
set north_bottom [expr {min([[[lindex $north 0] getBBox] yMin], [[[lindex $north end] getBBox] yMin])}]
set band_low [expr {$south_top / double($dbu) + $macro_halo}]
set band_high [expr {$north_bottom / double($dbu) - $macro_halo}]
set gap_low [expr {[[[lindex $south 1] getBBox] xMax] / double($dbu) + $macro_halo}]
set gap_high [expr {[[[lindex $south 2] getBBox] xMin] / double($dbu) - $macro_halo}]
set regions [dict create \
    west "left:$band_low-$band_high" \
    east "right:$band_low-$band_high" \
    south "bottom:$gap_low-$gap_high"]
foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}
place_pins -hor_layers met3 -ver_layers met2

source flow/lib/scan_swap.tcl

require_supplies floorplan
report_design_area
write_stage 1_floorplan
