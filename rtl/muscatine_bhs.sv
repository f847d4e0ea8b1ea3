// the four-lane derivative defines BHS_LANES in its design description
`ifndef BHS_LANES
`define BHS_LANES 3
`endif

module muscatine_bhs #(
  parameter int LANES = `BHS_LANES
) (
  input  logic clk_core,
  input  logic clk_chan,
  input  logic hclk,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic rst_chan_n,
  input  logic hresetn,

  input  logic [7:0] beam_valid,
  input  logic [7:0] beam_sob,
  input  logic [71:0] beam_tag,
  input  logic [79:0] beam_i,
  input  logic [79:0] beam_q,

  output logic [63:0] sym_data,
  output logic sym_valid,
  output logic sym_first,
  output logic sym_last,
  output logic [2:0] sym_lane,
  output logic [8:0] sym_tag,
  output logic [7:0] sym_index,
  input  logic sym_ready,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic hop_strobe,

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  // clocks
  logic core_clk;
  logic chan_clk;
  logic ahb_clk;

  bhs_clock_mux u_core_clock_mux (
    .clk_func(clk_core),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  bhs_clock_mux u_chan_clock_mux (
    .clk_func(clk_chan),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(chan_clk)
  );

  bhs_clock_mux u_ahb_clock_mux (
    .clk_func(hclk),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(ahb_clk)
  );

  // resets
  logic core_rst_n;
  logic chan_rst_n;
  logic ahb_rst_n;

  bhs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  bhs_reset_sync u_chan_reset_sync (
    .clk(chan_clk),
    .rst_in_n(rst_chan_n),
    .scan_mode(scan_mode),
    .rst_out_n(chan_rst_n)
  );

  // hresetn is released synchronously to hclk, so the slave takes it directly
  assign ahb_rst_n = scan_mode | hresetn;

  // beam fifos
  logic [7:0] fifo_valid;
  logic [7:0] fifo_sob;
  logic [7:0][8:0] fifo_tag;
  logic [7:0][9:0] fifo_i;
  logic [7:0][9:0] fifo_q;
  logic [7:0] fifo_pop;
  logic [7:0][1:0] overflow_increment;

  for (genvar beam = 0; beam < 8; beam++) begin : g_beam
    bhs_beam_fifo u_fifo (
      .chan_clk(chan_clk),
      .chan_rst_n(chan_rst_n),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .test_enable(scan_en),
      .beam_valid(beam_valid[beam]),
      .beam_sob(beam_sob[beam]),
      .beam_tag(beam_tag[9*beam +: 9]),
      .beam_i(beam_i[10*beam +: 10]),
      .beam_q(beam_q[10*beam +: 10]),
      .head_valid(fifo_valid[beam]),
      .head_sob(fifo_sob[beam]),
      .head_tag(fifo_tag[beam]),
      .head_i(fifo_i[beam]),
      .head_q(fifo_q[beam]),
      .head_pop(fifo_pop[beam]),
      .overflow_increment(overflow_increment[beam])
    );
  end

  // sample switch
  logic [LANES-1:0][2:0] lane_beam;
  logic [LANES-1:0] lane_lit;
  logic [LANES-1:0] sw_valid;
  logic [LANES-1:0] sw_sob;
  logic [LANES-1:0][8:0] sw_tag;
  logic [LANES-1:0][9:0] sw_i;
  logic [LANES-1:0][9:0] sw_q;
  logic [LANES-1:0] sw_pop;

  bhs_sample_switch #(
    .LANES(LANES)
  ) u_switch (
    .fifo_valid(fifo_valid),
    .fifo_sob(fifo_sob),
    .fifo_tag(fifo_tag),
    .fifo_i(fifo_i),
    .fifo_q(fifo_q),
    .fifo_pop(fifo_pop),
    .lane_beam(lane_beam),
    .lane_lit(lane_lit),
    .sw_valid(sw_valid),
    .sw_sob(sw_sob),
    .sw_tag(sw_tag),
    .sw_i(sw_i),
    .sw_q(sw_q),
    .sw_pop(sw_pop)
  );

  // hop scheduler and plan
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] hop_switch;
  logic [LANES-1:0] lane_clock_enable;
  logic event_hop;
  logic event_hop_ignored;
  logic [4:0] plan_address;
  logic plan_write;
  logic [7:0] plan_wdata;
  logic length_write;
  logic [5:0] length_wdata;
  logic commit_request;
  logic [7:0] plan_inactive_data;
  logic [7:0] plan_active_data;
  logic [5:0] inactive_length;
  logic commit_pending;
  logic active_bank;
  logic [4:0] dwell_index;
  logic [7:0] lit_mask;

  bhs_hop_scheduler #(
    .LANES(LANES)
  ) u_scheduler (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hop_strobe(hop_strobe),
    .lane_busy(lane_busy),
    .lane_lit(lane_lit),
    .lane_beam(lane_beam),
    .hop_switch(hop_switch),
    .lane_clock_enable(lane_clock_enable),
    .event_hop(event_hop),
    .event_hop_ignored(event_hop_ignored),
    .plan_address(plan_address),
    .plan_write(plan_write),
    .plan_wdata(plan_wdata),
    .length_write(length_write),
    .length_wdata(length_wdata),
    .commit_request(commit_request),
    .plan_inactive_data(plan_inactive_data),
    .plan_active_data(plan_active_data),
    .inactive_length(inactive_length),
    .commit_pending(commit_pending),
    .active_bank(active_bank),
    .dwell_index(dwell_index),
    .lit_mask(lit_mask)
  );

  // ahb slave and bridge
  logic bus_start;
  logic bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic bus_error;
  logic [31:0] bus_rdata;

  bhs_ahb_slave u_ahb_slave (
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_htrans(ahb_htrans),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .bus_start(bus_start),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  logic reg_request;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;

  bhs_ahb_bridge u_ahb_bridge (
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_start(bus_start),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  // control and status registers
  logic ctx_request;
  logic ctx_write;
  logic [11:0] ctx_address;
  logic [31:0] ctx_wdata;
  logic ctx_done;
  logic ctx_error;
  logic [31:0] ctx_rdata;
  logic [LANES-1:0] event_block_dropped;
  logic [LANES-1:0] event_partial_symbol;
  logic [LANES-1:0] event_symbol_dropped;
  logic [LANES-1:0] event_symbol_sent;
  logic event_stream_stall;

  bhs_control_registers #(
    .LANES(LANES)
  ) u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .ctx_request(ctx_request),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_wdata(ctx_wdata),
    .ctx_done(ctx_done),
    .ctx_error(ctx_error),
    .ctx_rdata(ctx_rdata),
    .plan_address(plan_address),
    .plan_write(plan_write),
    .plan_wdata(plan_wdata),
    .length_write(length_write),
    .length_wdata(length_wdata),
    .commit_request(commit_request),
    .plan_inactive_data(plan_inactive_data),
    .plan_active_data(plan_active_data),
    .inactive_length(inactive_length),
    .commit_pending(commit_pending),
    .active_bank(active_bank),
    .dwell_index(dwell_index),
    .lit_mask(lit_mask),
    .lane_lit(lane_lit),
    .lane_beam(lane_beam),
    .event_hop(event_hop),
    .event_hop_ignored(event_hop_ignored),
    .overflow_increment(overflow_increment),
    .event_block_dropped(event_block_dropped),
    .event_partial_symbol(event_partial_symbol),
    .event_symbol_dropped(event_symbol_dropped),
    .event_symbol_sent(event_symbol_sent),
    .event_stream_stall(event_stream_stall)
  );

  // context engine and banks
  logic [LANES-1:0] restore_request;
  logic [LANES-1:0][8:0] restore_tag;
  logic [LANES-1:0] restore_cancel;
  logic [LANES-1:0] active_valid;
  logic [LANES-1:0][8:0] active_tag;
  logic [LANES-1:0] save_valid;
  logic [LANES-1:0][8:0] save_tag;
  logic [LANES-1:0][63:0] save_data;
  logic [LANES-1:0] restore_drop;
  logic [LANES-1:0] restore_grant;
  logic [LANES-1:0] shadow_load;
  logic [LANES-1:0][63:0] shadow_data;
  logic [LANES-1:0] save_done;

  bhs_context_engine #(
    .LANES(LANES)
  ) u_context_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .restore_request(restore_request),
    .restore_tag(restore_tag),
    .restore_cancel(restore_cancel),
    .active_valid(active_valid),
    .active_tag(active_tag),
    .save_valid(save_valid),
    .save_tag(save_tag),
    .save_data(save_data),
    .restore_drop(restore_drop),
    .restore_grant(restore_grant),
    .shadow_load(shadow_load),
    .shadow_data(shadow_data),
    .save_done(save_done),
    .ctx_request(ctx_request),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_wdata(ctx_wdata),
    .ctx_done(ctx_done),
    .ctx_error(ctx_error),
    .ctx_rdata(ctx_rdata)
  );

  // lanes, each with its clock gate, symbol writer and buffer
  logic [LANES-1:0] symbol_done;
  logic [LANES-1:0][1:0] symbol_rate;
  logic [LANES-1:0][8:0] symbol_tag;
  logic [LANES-1:0][7:0] symbol_index;
  logic [LANES-1:0][9:0] release_pointer;
  logic [LANES-1:0] read_select;
  logic [LANES-1:0][8:0] read_address;
  logic [LANES-1:0][31:0] read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;
    logic out_valid;
    logic [15:0] out_sample;
    logic [8:0] out_position;
    logic [1:0] out_rate;
    logic [8:0] out_tag;
    logic [7:0] out_index;
    logic out_abort;
    logic writer_busy;
    logic write_select;
    logic write_enable;
    logic [8:0] write_address;
    logic [31:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] write_port_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    bhs_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(lane_clock_enable[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    bhs_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk(lane_clk),
      .rst_n(core_rst_n),
      .sw_valid(sw_valid[lane]),
      .sw_sob(sw_sob[lane]),
      .sw_tag(sw_tag[lane]),
      .sw_i(sw_i[lane]),
      .sw_q(sw_q[lane]),
      .sw_pop(sw_pop[lane]),
      .hop_switch(hop_switch[lane]),
      .lane_lit(lane_lit[lane]),
      .lane_busy(lane_busy[lane]),
      .restore_request(restore_request[lane]),
      .restore_tag(restore_tag[lane]),
      .restore_cancel(restore_cancel[lane]),
      .active_valid(active_valid[lane]),
      .active_tag(active_tag[lane]),
      .save_valid(save_valid[lane]),
      .save_tag(save_tag[lane]),
      .save_data(save_data[lane]),
      .restore_drop(restore_drop[lane]),
      .restore_grant(restore_grant[lane]),
      .shadow_load(shadow_load[lane]),
      .shadow_data(shadow_data[lane]),
      .save_done(save_done[lane]),
      .out_valid(out_valid),
      .out_sample(out_sample),
      .out_position(out_position),
      .out_rate(out_rate),
      .out_tag(out_tag),
      .out_index(out_index),
      .out_abort(out_abort),
      .writer_busy(writer_busy),
      .event_block_dropped(event_block_dropped[lane]),
      .event_partial_symbol(event_partial_symbol[lane])
    );

    bhs_symbol_writer u_writer (
      .clk(lane_clk),
      .core_rst_n(core_rst_n),
      .out_valid(out_valid),
      .out_sample(out_sample),
      .out_position(out_position),
      .out_rate(out_rate),
      .out_tag(out_tag),
      .out_index(out_index),
      .out_abort(out_abort),
      .writer_busy(writer_busy),
      .buffer_select(write_select),
      .buffer_write(write_enable),
      .buffer_address(write_address),
      .buffer_wdata(write_data),
      .symbol_done(symbol_done[lane]),
      .symbol_rate(symbol_rate[lane]),
      .symbol_tag(symbol_tag[lane]),
      .symbol_index(symbol_index[lane]),
      .release_pointer(release_pointer[lane]),
      .event_symbol_dropped(event_symbol_dropped[lane])
    );

    // write port on the lane clock, read port on the free-running clock
    bhs_sram_512x32 u_buffer (
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .clk0(lane_clk),
      .cs0(write_select),
      .we0(write_enable),
      .addr0(write_address),
      .wdata0(write_data),
      .rdata0(write_port_rdata),
      .clk1(core_clk),
      .cs1(read_select[lane]),
      .addr1(read_address[lane]),
      .rdata1(read_data[lane])
    );
  end

  // output stream
  bhs_output_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_enable(scan_en),
    .symbol_done(symbol_done),
    .symbol_rate(symbol_rate),
    .symbol_tag(symbol_tag),
    .symbol_index(symbol_index),
    .release_pointer(release_pointer),
    .buffer_select(read_select),
    .buffer_address(read_address),
    .buffer_rdata(read_data),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_lane(sym_lane),
    .sym_tag(sym_tag),
    .sym_index(sym_index),
    .sym_ready(sym_ready),
    .event_symbol_sent(event_symbol_sent),
    .event_stream_stall(event_stream_stall)
  );

  assign scan_out = '0;

endmodule
