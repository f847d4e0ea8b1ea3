rtl/bhs_pkg.sv
rtl/bhs_clock_gate.sv
rtl/bhs_sram_256x32.sv
rtl/bhs_chirp_nco.sv
rtl/bhs_sine_table.sv
rtl/bhs_half_adder.sv
rtl/bhs_full_adder.sv
rtl/bhs_dadda_tree.sv
rtl/bhs_baugh_wooley_multiplier.sv
rtl/bhs_complex_mixer.sv
rtl/bhs_requantizer.sv
rtl/bhs_lane.sv
rtl/bhs_context_bank.sv
rtl/bhs_context_engine.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/unit/bhs_lane_context_tb.sv
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
