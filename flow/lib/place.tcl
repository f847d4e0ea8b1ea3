source flow/lib/common.tcl

read_db $results/2_global.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# spare cells for metal-only ECOs, legalized with the rest after repair
source flow/lib/spares.tcl

# planned reset trees, where the level has them, stand before repair, which then leaves them as built
if {[file exists flow/$level/reset_trees.tcl]} {
    source flow/$level/reset_trees.tcl
}

# port buffers, then slew, load and fanout repair; scan_en is under case analysis and still gets its tree
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

detailed_placement
check_placement -verbose
require_supplies
require_constrained
require_spares

# setup at ss_100C_1v60 with 5% derates and 0.36 ns uncertainty, ideal clocks
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
set setup $reports/3_place_setup.txt
report_design_area > $reports/3_place_area.txt
report_worst_slack -max > $setup
report_tns >> $setup
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $setup
report_checks -path_delay max -group_path_count 5 -format end >> $setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

write_stage 3_place
write_verilog $results/3_place.v
