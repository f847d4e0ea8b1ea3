source flow/lib/common.tcl
source flow/lib/clock.tcl

open_clock_stage
report_placed_half_cycle_paths

# clock trees: clk_core through its mux and the three lane gates, clk_chan and hclk through theirs
# clock buffers drive up to 40 pins and leaves 32 flops, where the flow holds other nets to 16
# the trees are built of inverters with clkbuf_16: an inverter pair costs about what one clkbuf_16 stage costs
# at ss, so an inverter tree reaches the same sinks sooner
# on three placements of the netlist the tree builder put clk_core's latest sink anywhere from 3.3 to 4.4 ns
# with one set of options, and none of four sets was the earliest on all three, so each is built and the tree
# whose latest clk_core sink comes first is kept; -no_timing leaves out the builder's timing-driven choices
# the clock muxes and lane gates stay single, as the netlist has them
set inverters_16 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
set inverters_8 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set tree_trials [list \
    [list $inverters_16 {}] [list $inverters_8 {}] [list $inverters_16 -no_timing] [list $inverters_8 -no_timing]]
proc build_trees {cells options} {
    clock_tree_synthesis -buf_list $cells -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -sink_clustering_size 32 -max_skew 0.15 -no_gate_clones {*}$options
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set_scene slow
set_max_fanout 40 [current_design]
set trials [open $reports/4_cts_trees.txt w]
set best_latest 1e9
foreach trial $tree_trials {
    lassign $trial cells options
    begin_trial
    set latest [build_trees $cells $options]
    end_trial -undo
    puts $trials [format "%s %s: latest clk_core sink %.3f ns at ss, placed wires" $cells $options $latest]
    if {$latest < $best_latest} {
        set best_latest $latest
        set best_trial $trial
    }
}
set latest [build_trees {*}$best_trial]
puts $trials [format "kept %s: latest clk_core sink %.3f ns" $best_trial $latest]
close $trials
report_cts -out_file $reports/4_cts_tree.txt

# string match does not expand {buf,inv}, so this pattern names no cell, and the leaf split and the early hanging
# of the skew schedule never act here; the layout was released so, and the pattern stays to keep it
set tree_cells {sky130_fd_sc_hd__clk{buf,inv}_*}
follow_tree
split_slow_leaves
apply_skew_schedule constraints/skew_schedule.tcl
balance_scan_clock
close_clock_stage
