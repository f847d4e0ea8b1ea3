source flow/lib/common.tcl
source flow/lib/floorplan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# counted area, then the core area: taps take one site in every tap pitch of the rows left free by the macros
lassign [counted_area] cell_area macro_area
lassign [site_size] site_width row_height
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

set banks [macros_of $bank_master]
set buffers [macros_of $buffer_master]
set south_count [expr {([llength $buffers] + 1) / 2}]
set south [concat [lrange $banks 0 1] [lrange $buffers 0 [expr {$south_count - 1}]]]
set north [concat [lrange $banks 2 3] [lrange $buffers $south_count end]]
set columns [macro_columns $south]
set row_width [expr {[lindex $columns end] + [[[lindex $south end] getMaster] getWidth] / double($dbu)}]

lassign [derived_outline $core_area $row_width] core_width core_height
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core at %.0f%% %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area [expr {100 * $target_utilization}] $core_width $core_height \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

# the fixed outline, which the derivation above only reports
lassign [fixed_outline] core die
lassign $core_size core_width core_height
lassign $die_size die_width die_height
puts [format "floorplan: fixed core %.2f x %.2f um, die %.2f x %.2f um, cells and macros at %.1f%% of the core" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area * (1.0 - $tap_share) + $core_width * $core_height * $tap_share) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign $core core_x0 core_y0 core_x1 core_y1
set channel [expr {ceil($edge_channel / $row_height) * $row_height}]
place_macro_rows $south $north $columns $core $channel

set macros [concat $south $north]
check_macros $macros [llength [concat $banks $buffers]]
channel_blockages [list $south $north] $core $channel

# rows cut around the macros with a halo, then taps
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/pdn.tcl

# every signal pin where release 1.2 has it, so that revision B drops in at the same abstract: the table holds
# release 1.2's pin shapes, clk_core among them at the sinks' centroid on the south edge where the trunk starts
place_pins_from_table $pin_table

# the scan clock mux in the first row of the edge channel, beside the clk_core pin, at the first site east of
# the pin that no tap holds; fixed, so that the trunk starts where it was planned
set mux [$block findInst u_core_clock_mux.u_mux]
set mux_width [[$mux getMaster] getWidth]
set site_step [expr {round($site_width * $dbu)}]
set mux_y [expr {round($core_y0 * $dbu)}]
set mux_x [expr {round($clock_pin_x * $dbu / $site_step) * $site_step + round($core_x0 * $dbu) % $site_step}]
set blocked 1
while {$blocked} {
    set blocked 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] <= $mux_y && [$box yMax] > $mux_y
                && [$box xMin] < $mux_x + $mux_width && [$box xMax] > $mux_x} {
            set mux_x [expr {$mux_x + $site_step}]
            set blocked 1
        }
    }
}
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $mux_y} {
        $mux setOrient [$row getOrient]
    }
}
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus FIRM

source flow/lib/scan_swap.tcl

require_supplies floorplan
report_design_area
write_stage 1_floorplan
