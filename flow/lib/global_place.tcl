source flow/lib/common.tcl

read_db $results/1_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# a first placement by wire length gives the places that the chains are stitched by
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
require_constrained
report_design_area
write_stage 2_global
