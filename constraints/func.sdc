# clocks
create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_chan -period 12.5 [get_ports clk_chan]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: every clock mux passes its functional clock and every clock gate obeys its enable
set_case_analysis 0 [get_ports scan_mode]
# scan enable is low in functional operation, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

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

# beam ports
set outside [at_mean_arrival clk_chan]
set_input_delay {*}$outside -max 5.6 [get_ports {beam_valid* beam_sob* beam_tag* beam_i* beam_q*}]
set_input_delay {*}$outside -min 0.0 [get_ports {beam_valid* beam_sob* beam_tag* beam_i* beam_q*}]

# symbol stream, hop strobe
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 6.0 [get_ports {sym_data* sym_valid sym_first sym_last sym_lane* sym_tag* sym_index*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_data* sym_valid sym_first sym_last sym_lane* sym_tag* sym_index*}]
set_input_delay {*}$outside -max 6.6 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_input_delay {*}$outside -max 4.8 [get_ports hop_strobe]
set_input_delay {*}$outside -min 0.0 [get_ports hop_strobe]

# AHB-Lite; hresetn is released synchronously to hclk by the master, so it is timed like the bus
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$outside -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$outside -max 11.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$outside -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# asynchronous resets
# rst_core_n and rst_chan_n are asserted and released with no clock; their reset synchronizers take them, so the
# wire to those flops is bounded to one clk_core period and has no hold check
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_chan_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_chan_n}]

# clock domain crossings
# every signal between these asynchronous clocks enters a two-flop synchronizer or is held stable by a synchronized
# handshake; the bound of one clk_core period keeps Gray pointers to one changing bit per capture and the
# synchronizer latency of the specification, and the hold check between unrelated edges is meaningless
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_chan] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_chan]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_chan] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_chan]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# scan ports
# scan_en holds every scan flop on its D input, so these paths carry no data in functional operation; each port is
# still timed, at half a period, on the clock of its chain: five on clk_core, two on clk_chan and one on hclk
foreach {clock half chains} {clk_core 6.0 {0 1 2 3 4} clk_chan 6.25 {5 6} hclk 12.5 {7}} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay {*}$outside -max $half $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $half $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
