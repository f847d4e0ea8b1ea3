# clocks
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: every clock mux passes clk_scan, every reset synchronizer holds its output released, every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
# scan enable is high while shifting, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# the SRAM views ask 0.04 ns of their address and mask pins, which no cell meets; this limit holds those pins instead
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# tester ports: every data port is driven and sampled on clk_scan while shifting
set outside [at_mean_arrival clk_scan]
set tester_inputs [get_ports {scan_in* beam_* sym_ready hop_strobe ahb_*} -filter "direction == input"]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# asynchronous resets
# scan_mode holds the clear of every reset synchronizer flop and the AHB reset off, so the raw resets reach no
# flop while shifting; they keep the functional bound and hold exception so that no input is left unconstrained
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_chan_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_chan_n hresetn}]
