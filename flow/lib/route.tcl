source flow/lib/common.tcl

read_db $results/4_cts.odb
source flow/lib/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 abutting an o21ai on its left breaks npc.2 too
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set reports $results/reports
file mkdir $reports

# input ports: a diode beside every gate that a port drives, since the level above may bring a long wire to the
# pin
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
    }
}
puts "port diodes: $diodes"
global_connect
detailed_placement

# routing capacity kept back on the lower layers for pin access and the router's detours
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# global route; an overflow stops the stage with the congestion report
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion.rpt \
    -guide_file $results/5_route.guide

# setup and hold on the global routes at both corners of both modes, then the routes of what moved
estimate_parasitics -global_routing
report_corners 5_global
global_route -start_incremental
repair_design_with_test_ports
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas: the SRAM inputs carry a gate area in the run-time LEF, so nets into them are judged too
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $reports/5_route_antenna.txt

# the database and DEF are written ahead of extraction, which drops the router's patches
require_supplies
write_stage 5_route
extract_corners 5_route
require_timed
report_corners 5_route
