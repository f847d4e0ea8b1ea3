source flow/lib/common.tcl

read_db $results/5_route.odb

# filler cells only: decap cells placed after routing can break spacing to the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
require_supplies

write_stage 6_final
write_verilog $results/6_final.v
