# expect: ^clock_targets: skew .*FAIL$
# one leaf net of clk_core flops gets a delay cell that the tree did not plan
set flop [lindex [all_registers -clock clk_core -clock_pins -edge_triggered] 0]
set loads [get_pins -of_objects [get_nets -of_objects $flop] -filter "direction == input"]
insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -buffer_name late_leaf -net_name late_leaf
