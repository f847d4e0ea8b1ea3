# design
set top muscatine_bhs
set site unithd
set threads 4

# floorplan
# the outline is fixed from the first full pass; the floorplan still derives the core at the target utilization
# and reports it beside the fixed one
set core_size {2873.62 1917.60}
set die_size {2893.86 1939.36}
set target_utilization 0.48
set utilization_tolerance 0.01
set aspect_ratio 1.5
set die_margin 10.0
set edge_channel 40.0
set macro_spacing 60.0
set bank_gap 200.0
set macro_halo 10.0
set south_orientation R0
set north_orientation MX
# the north row stands half a met3 pitch lower, so that its mirrored port 0 pins meet the met3 tracks as the south
# row's pins do; at the row's own position the router left met3 spacing markers at six of those pins
set north_shift 0.34
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set buffer_master sky130_sram_2kbyte_1rw1r_32x512_8

# pins by edge
set pin_edges {
    west  {beam_* clk_chan rst_chan_n}
    east  {sym_*}
    south {ahb_* hop_strobe scan_* clk_scan hclk hresetn clk_core rst_core_n}
}

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
# the chip feeds the met5 straps only at their ends on the west and east edges, so met5 carries the current across
# the block and is drawn twice the minimum width; met4 only ties met5 to the rails, and at twice the released
# pitch its straps stand between met4 tracks and take 4 of every 60
set vertical_strap {met4 1.6 55.2}
set horizontal_strap {met5 3.2 27.2}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set supply_top_layer met5

# scan
# ports by domain in proportion to the flops: 9,872 clk_core, 3,506 clk_chan and 182 hclk flops at four lanes
# give chains of at most 1,975 flops this way, against 3,506 with one clk_chan chain
set scan_chains {clk_core clk_core clk_core clk_core clk_core clk_chan clk_chan hclk}
set scan_twins {
    sky130_fd_sc_hd__dfxtp_ sky130_fd_sc_hd__sdfxtp_
    sky130_fd_sc_hd__dfrtp_ sky130_fd_sc_hd__sdfrtp_
    sky130_fd_sc_hd__dfstp_ sky130_fd_sc_hd__sdfstp_
}
set scan_out_buffer sky130_fd_sc_hd__buf_2

# placement
set place_density 0.35

# spares
# metal-only ECOs need a few gates and a flop within reach of any part of the standard-cell area. About 65,000
# cells are placed at four lanes; a grid of 12 x 9 points over the core leaves 68 points clear of the macros and
# keep-outs, and with one group at each of the eight large units that gives 76 groups of 9 cells (684 cells), just
# over 1% of the placed cells
set spare_prefix spare_
set spare_share 0.01
set spare_grid {12 9}
set spare_units {g_lane u_context_engine u_scheduler u_arbiter u_registers}
set spare_flop sky130_fd_sc_hd__sdfrtp_1
set spare_tie sky130_fd_sc_hd__conb_1
# gate and the tie side of its inputs; the sides are mixed so that neither tie net drives more than the flow's
# fanout limit of 16
set spare_gates {
    nand2 {sky130_fd_sc_hd__nand2_1 high}
    nor2 {sky130_fd_sc_hd__nor2_1 low}
    inv_a {sky130_fd_sc_hd__inv_1 low}
    inv_b {sky130_fd_sc_hd__inv_1 low}
    a21oi {sky130_fd_sc_hd__a21oi_1 high}
    o21ai {sky130_fd_sc_hd__o21ai_1 low}
    mux2 {sky130_fd_sc_hd__mux2_1 low}
}

# release 1.2's pin shapes, which the floorplan draws again (scripts/pin_table.py wrote them from that release's
# abstract)
set pin_table flow/muscatine_bhs4b/pins.tsv

# clock
# x of the clk_core pin on the south edge: the clock pins of the 9,888 clk_core sinks (flops and macros) of the
# placement with the pin at 1,400 um had their centroid at (1,572.2, 959.8) um, and the clock step reports it
# again on every run
set clock_pin_x 1572.0
