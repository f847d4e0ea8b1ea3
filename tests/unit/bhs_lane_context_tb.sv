`timescale 1ns / 1ps

module bhs_lane_context_tb #(
  parameter int LANES = 4
);

  import bhs_pkg::*;

  localparam int DELAY = bhs_pkg::lane_delay(LANES);
  localparam int SOURCE_DEPTH = 16384;
  localparam int TAGS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // lane ports
  logic [LANES-1:0] sw_valid;
  logic [LANES-1:0] sw_sob;
  logic [LANES-1:0][8:0] sw_tag;
  logic [LANES-1:0][9:0] sw_i;
  logic [LANES-1:0][9:0] sw_q;
  logic [LANES-1:0] sw_pop;
  logic [LANES-1:0] hop_switch = '0;
  logic [LANES-1:0] lane_lit = '0;
  logic [LANES-1:0] gate_early = '0;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_clk;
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
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][15:0] out_sample;
  logic [LANES-1:0][8:0] out_position;
  logic [LANES-1:0][1:0] out_rate;
  logic [LANES-1:0][8:0] out_tag;
  logic [LANES-1:0][7:0] out_index;
  logic [LANES-1:0] out_abort;
  logic [LANES-1:0] event_block_dropped;
  logic [LANES-1:0] event_partial_symbol;

  // bridge side
  logic ctx_request = 1'b0;
  logic ctx_write = 1'b0;
  logic [11:0] ctx_address = '0;
  logic [31:0] ctx_wdata = '0;
  logic ctx_done;
  logic ctx_error;
  logic [31:0] ctx_rdata;

  // sample sources standing in for the switch
  typedef struct packed {
    logic sob;
    logic [8:0] tag;
    logic [9:0] i;
    logic [9:0] q;
  } source_entry_t;

  source_entry_t source [LANES][SOURCE_DEPTH];
  int source_head [LANES];
  int source_tail [LANES];
  int last_length [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      source_head[l] = 0;
      source_tail[l] = 0;
      last_length[l] = 64;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sw_valid[l] = lane_lit[l] && source_head[l] != source_tail[l];
      sw_sob[l] = source[l][source_head[l] % SOURCE_DEPTH].sob;
      sw_tag[l] = source[l][source_head[l] % SOURCE_DEPTH].tag;
      sw_i[l] = source[l][source_head[l] % SOURCE_DEPTH].i;
      sw_q[l] = source[l][source_head[l] % SOURCE_DEPTH].q;
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sw_pop[l]) begin
        if (!sw_valid[l]) begin
          $error("lane %0d popped an empty source", l);
        end
        source_head[l] <= source_head[l] + 1;
      end
    end
  end

  // units under test
  for (genvar l = 0; l < LANES; l++) begin : g_lane
`ifdef GATED
    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(lane_lit[l] || lane_busy[l] || gate_early[l]),
      .test_enable(1'b0),
      .gated_clk(lane_clk[l])
    );
`else
    assign lane_clk[l] = clk;
`endif

    bhs_lane #(.LANES(LANES)) u_lane (
      .clk(lane_clk[l]),
      .rst_n(rst_n),
      .sw_valid(sw_valid[l]),
      .sw_sob(sw_sob[l]),
      .sw_tag(sw_tag[l]),
      .sw_i(sw_i[l]),
      .sw_q(sw_q[l]),
      .sw_pop(sw_pop[l]),
      .hop_switch(hop_switch[l]),
      .lane_lit(lane_lit[l]),
      .lane_busy(lane_busy[l]),
      .restore_request(restore_request[l]),
      .restore_tag(restore_tag[l]),
      .restore_cancel(restore_cancel[l]),
      .active_valid(active_valid[l]),
      .active_tag(active_tag[l]),
      .save_valid(save_valid[l]),
      .save_tag(save_tag[l]),
      .save_data(save_data[l]),
      .restore_drop(restore_drop[l]),
      .restore_grant(restore_grant[l]),
      .shadow_load(shadow_load[l]),
      .shadow_data(shadow_data[l]),
      .save_done(save_done[l]),
      .out_valid(out_valid[l]),
      .out_sample(out_sample[l]),
      .out_position(out_position[l]),
      .out_rate(out_rate[l]),
      .out_tag(out_tag[l]),
      .out_index(out_index[l]),
      .out_abort(out_abort[l]),
      .writer_busy(1'b0),
      .event_block_dropped(event_block_dropped[l]),
      .event_partial_symbol(event_partial_symbol[l])
    );
  end

  bhs_context_engine #(.LANES(LANES)) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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

  // reference arithmetic
  int quarter_table [256];

  initial begin
    for (int k = 0; k < 256; k++) begin
      real value;
      value = 511.0 * $sin(2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0);
      quarter_table[k] = int'(value + 0.5);
      if (real'(quarter_table[k]) > value + 0.5) begin
        quarter_table[k] = quarter_table[k] - 1;
      end
    end
  end

  function automatic int lo_value(input logic [15:0] phase, input bit cosine);
    logic [9:0] address;
    logic [1:0] quadrant;
    logic [7:0] index;
    address = phase[15:6];
    quadrant = address[9:8];
    index = address[7:0];
    if (!cosine) begin
      case (quadrant)
        2'd0: return quarter_table[index];
        2'd1: return quarter_table[255 - index];
        2'd2: return -quarter_table[index];
        default: return -quarter_table[255 - index];
      endcase
    end
    case (quadrant)
      2'd0: return quarter_table[255 - index];
      2'd1: return -quarter_table[index];
      2'd2: return -quarter_table[255 - index];
      default: return quarter_table[index];
    endcase
  endfunction

  function automatic logic [7:0] requantize(input longint value, input logic [15:0] scale, input logic [4:0] shift);
    longint product;
    longint shifted;
    product = value * longint'(scale);
    if (shift != 0) begin
      product = product + (longint'(1) <<< (shift - 1));
    end
    shifted = product >>> shift;
    if (shifted > 127) begin
      return 8'h7f;
    end
    if (shifted < -128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [15:0] expected_sample(input logic [9:0] xi, input logic [9:0] xq, input logic [15:0] phase, input logic [15:0] scale, input logic [4:0] shift);
    longint si;
    longint sq;
    longint c;
    longint s;
    longint yi;
    longint yq;
    si = longint'($signed(xi));
    sq = longint'($signed(xq));
    c = longint'(lo_value(phase, 1'b1));
    s = longint'(lo_value(phase, 1'b0));
    yi = si * c - sq * s;
    yq = si * s + sq * c;
    return {requantize(yq, scale, shift), requantize(yi, scale, shift)};
  endfunction

  // context model: the bank copy of every tag, and the live state of every lane
  logic [63:0] model_bank [TAGS];
  logic [TAGS-1:0] model_touched;
  bit model_valid [LANES];
  logic [8:0] model_tag [LANES];
  logic [15:0] model_phase [LANES];
  logic [8:0] model_position [LANES];
  logic [7:0] model_count [LANES];
  bit model_live [LANES];
  context_t model_fields [LANES];
  bit model_hopped [LANES];
  logic [9:0] model_last_q [LANES];

  typedef struct packed {
    logic live;
    logic [15:0] sample;
    logic [8:0] position;
    logic [1:0] rate;
    logic [8:0] tag;
    logic [7:0] index;
  } expected_t;

  expected_t expected_queue [LANES][$];

  int errors = 0;
  int drops [LANES];
  int partials [LANES];
  int aborts [LANES];
  int restores [LANES];
  int saves [LANES];
  int cuts [LANES];
  int outputs_checked = 0;
  int cycle = 0;

  initial begin
    model_touched = '0;
    for (int l = 0; l < LANES; l++) begin
      model_valid[l] = 1'b0;
      model_hopped[l] = 1'b0;
      drops[l] = 0;
      partials[l] = 0;
      aborts[l] = 0;
      restores[l] = 0;
      saves[l] = 0;
      cuts[l] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [8:0] mask_of(input logic [1:0] rate);
    return 9'h1ff >> (2'd3 - rate);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bank port rule: no read and write of one address in one cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (u_engine.port0_select_q[b] && u_engine.port0_write_q[b] && u_engine.port1_select_q[b]
            && u_engine.port0_address_q[b] == u_engine.port1_address_q[b]) begin
          fail($sformatf("bank %0d read and write of entry %0d in one cycle", b, u_engine.port0_address_q[b]));
        end
      end
    end
  end

  // closest restore after a bank write of the same tag, in decision cycles
  int write_cycle [TAGS];
  int closest_restore = 1000;
  int save_wait_cycles = 0;

  initial begin
    for (int t = 0; t < TAGS; t++) begin
      write_cycle[t] = -1000;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (u_engine.save_found[b]) begin
          write_cycle[{b[0], u_engine.save_address[b]}] = cycle;
        end
      end
      if (u_engine.access_issue && u_engine.access_write) begin
        write_cycle[u_engine.access_tag] = cycle;
      end
      for (int l = 0; l < LANES; l++) begin
        if (u_engine.restore_eligible[l] && u_engine.restore_wait[l]) begin
          save_wait_cycles++;
        end
        if (u_engine.restore_granted[l]) begin
          if (cycle - write_cycle[restore_tag[l]] < closest_restore) begin
            closest_restore = cycle - write_cycle[restore_tag[l]];
          end
          if (cycle == write_cycle[restore_tag[l]]) begin
            fail($sformatf("restore of tag %0d decided with its bank write", restore_tag[l]));
          end
        end
      end
    end
  end

  // cycles to spare between the shadow load and the block start at the nco
  int capture_cycle [LANES];
  int least_spare = 1000;

  for (genvar l = 0; l < LANES; l++) begin : g_spare
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_lane[l].u_lane.capture_shadow) begin
          capture_cycle[l] = cycle;
        end
        if (g_lane[l].u_lane.activate && cycle - capture_cycle[l] - 1 < least_spare) begin
          least_spare = cycle - capture_cycle[l] - 1;
        end
        if (save_valid[l] && u_engine.save_held[l]) begin
          fail($sformatf("lane %0d saves while its save register is full", l));
        end
      end
    end
  end

  // hops that cancel a restore, and the cycles that order a context write against a restore request
  int hop_cancels [LANES];
  int sob_cycles [LANES][$];
  int request_raised [TAGS];
  int write_decided = -1;
  logic [LANES-1:0] request_before = '0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      hop_cancels[l] = 0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_order
    always @(posedge clk) begin
      if (rst_n) begin
        if (hop_switch[l] && lane_outstanding[l]) begin
          hop_cancels[l]++;
        end
        if (sw_pop[l] && sw_sob[l]) begin
          sob_cycles[l].push_back(cycle);
        end
        if (restore_request[l] && !request_before[l]) begin
          request_raised[restore_tag[l]] = cycle;
        end
        request_before[l] <= restore_request[l];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // a word-1 write is decided in the cycle before its answer
      if (ctx_done && u_engine.access_write && u_engine.access_word) begin
        write_decided = cycle - 1;
      end
    end
  end

  // a lane whose clock is stopped must not be sent anything
  int gated_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (!(lane_lit[l] || lane_busy[l] || gate_early[l])) begin
          gated_cycles++;
          if (restore_drop[l] || restore_grant[l] || shadow_load[l] || save_done[l] || sw_valid[l] || hop_switch[l]) begin
            fail($sformatf("lane %0d is sent a pulse while its clock is stopped", l));
          end
        end
      end
    end
  end

  // no control signal unknown after reset
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({sw_pop, restore_request, restore_cancel, active_valid, save_valid, lane_busy, out_valid, out_abort,
                      event_block_dropped, event_partial_symbol, restore_drop, restore_grant, shadow_load, save_done,
                      ctx_done, ctx_error})) begin
        fail("a control signal is unknown");
      end
      for (int l = 0; l < LANES; l++) begin
        if (restore_request[l] && $isunknown(restore_tag[l])) begin
          fail($sformatf("lane %0d requests an unknown tag", l));
        end
        if (save_valid[l] && $isunknown({save_tag[l], save_data[l]})) begin
          fail($sformatf("lane %0d saves unknown data", l));
        end
        if (active_valid[l] && $isunknown(active_tag[l])) begin
          fail($sformatf("lane %0d holds an unknown tag", l));
        end
        if (out_valid[l] && $isunknown({out_sample[l], out_position[l], out_rate[l], out_tag[l], out_index[l]})) begin
          fail($sformatf("lane %0d writes unknown output", l));
        end
      end
    end
  end

  // one place for every context
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < LANES; m++) begin
          if (m > l && active_valid[l] && active_valid[m] && active_tag[l] == active_tag[m]) begin
            fail($sformatf("tag %0d active in lanes %0d and %0d", active_tag[l], l, m));
          end
          if (m > l && u_engine.save_held[l] && u_engine.save_held[m] && u_engine.save_held_tag[l] == u_engine.save_held_tag[m]) begin
            fail($sformatf("tag %0d in the save registers of lanes %0d and %0d", u_engine.save_held_tag[l], l, m));
          end
          if (active_valid[l] && u_engine.save_held[m] && active_tag[l] == u_engine.save_held_tag[m]) begin
            fail($sformatf("tag %0d active in lane %0d and saved by lane %0d", active_tag[l], l, m));
          end
          if (m != l && u_engine.hold_valid[l] && ((active_valid[m] && active_tag[m] == u_engine.hold_tag[l])
              || (u_engine.save_held[m] && u_engine.save_held_tag[m] == u_engine.hold_tag[l])
              || (u_engine.hold_valid[m] && u_engine.hold_tag[m] == u_engine.hold_tag[l]))) begin
            fail($sformatf("tag %0d restored into lane %0d while lane %0d holds it", u_engine.hold_tag[l], l, m));
          end
        end
      end
    end
  end

  // context writes through the access port update the model when issued
  always @(posedge clk) begin
    if (rst_n && u_engine.access_issue && u_engine.access_write) begin
      model_bank[u_engine.access_tag] = {u_engine.access_wdata, u_engine.staging_low};
      model_touched[u_engine.access_tag] = 1'b1;
    end
  end

  logic [LANES-1:0] lane_internal_busy;
  logic [LANES-1:0] lane_outstanding;

  // lane monitors
  for (genvar l = 0; l < LANES; l++) begin : g_monitor
    assign lane_outstanding[l] = g_lane[l].u_lane.outstanding;
    assign lane_internal_busy[l] = g_lane[l].u_lane.pipe_busy || g_lane[l].u_lane.outstanding || g_lane[l].u_lane.save_busy;

    always @(posedge lane_clk[l]) begin
      if (rst_n) begin
        context_t expected_save;
        logic [15:0] step;
        logic [15:0] frequency;
        expected_t expected;
        bit expect_partial;
        bit lookahead_cut;
        bit lookahead_continues;

        expect_partial = 1'b0;
        lookahead_cut = g_lane[l].u_lane.delay_valid[g_lane[l].u_lane.LOOKAHEAD_STAGE]
          && g_lane[l].u_lane.delay_q[g_lane[l].u_lane.LOOKAHEAD_STAGE] == 10'h3e0
          && g_lane[l].u_lane.delay_i[g_lane[l].u_lane.LOOKAHEAD_STAGE][9];
        lookahead_continues = g_lane[l].u_lane.delay_epoch[g_lane[l].u_lane.LOOKAHEAD_STAGE] == g_lane[l].u_lane.active_epoch;

        if (hop_switch[l]) begin
          model_hopped[l] = 1'b1;
        end

        // samples at the nco
        if (g_lane[l].u_lane.sample_at_nco) begin
          if (!model_valid[l]) begin
            fail($sformatf("lane %0d processes a sample without a context", l));
          end else begin
            if (g_lane[l].u_lane.u_nco.phase != model_phase[l]) begin
              fail($sformatf("lane %0d tag %0d phase %h expected %h", l, model_tag[l], g_lane[l].u_lane.u_nco.phase, model_phase[l]));
            end
            if (g_lane[l].u_lane.position != model_position[l]) begin
              fail($sformatf("lane %0d tag %0d position %0d expected %0d", l, model_tag[l], g_lane[l].u_lane.position, model_position[l]));
            end
            if (g_lane[l].u_lane.delay_i[g_lane[l].u_lane.NCO_STAGE][8:0] != model_tag[l]) begin
              fail($sformatf("lane %0d processes a sample of tag %0d under tag %0d", l, g_lane[l].u_lane.delay_i[g_lane[l].u_lane.NCO_STAGE], model_tag[l]));
            end
            expected.live = model_live[l];
            expected.sample = expected_sample(g_lane[l].u_lane.delay_i[g_lane[l].u_lane.NCO_STAGE], g_lane[l].u_lane.delay_q[g_lane[l].u_lane.NCO_STAGE], model_phase[l], model_fields[l].scale, model_fields[l].shift);
            expected.position = model_position[l];
            expected.rate = model_fields[l].rate_index;
            expected.tag = model_tag[l];
            expected.index = model_count[l];
            expected_queue[l].push_back(expected);
            step = 16'h0400 >> model_fields[l].rate_index;
            frequency = 16'h8000 - 16'(({7'd0, model_position[l]} * step));
            model_phase[l] = model_phase[l] + frequency + {{6{model_fields[l].freq_offset[9]}}, model_fields[l].freq_offset};
            if (model_position[l] == mask_of(model_fields[l].rate_index)) begin
              if (model_live[l]) begin
                model_count[l] = model_count[l] + 8'd1;
              end
              model_live[l] = 1'b1;
              model_position[l] = '0;
            end else begin
              model_position[l] = model_position[l] + 9'd1;
            end
          end
        end

        // saves
        if (save_valid[l]) begin
          saves[l]++;
          if (!model_valid[l] || save_tag[l] != model_tag[l]) begin
            fail($sformatf("lane %0d saves tag %0d it does not hold", l, save_tag[l]));
          end else begin
            expected_save = model_fields[l];
            expected_save.phase = model_phase[l][15:2];
            expected_save.timing_offset = (model_hopped[l] || lookahead_cut) ? 9'd0 : model_position[l];
            expected_save.symbol_count = model_count[l];
            expect_partial = model_position[l] != 9'd0;
            if (save_data[l] != 64'(expected_save)) begin
              fail($sformatf("lane %0d save of tag %0d is %h expected %h", l, save_tag[l], save_data[l], 64'(expected_save)));
            end
            model_bank[save_tag[l]] = 64'(expected_save);
            model_valid[l] = 1'b0;
          end
        end
        // a cut block followed by its own context starts a new symbol
        if (lookahead_cut && lookahead_continues && model_valid[l]) begin
          cuts[l]++;
          expect_partial = model_position[l] != 9'd0;
          model_position[l] = '0;
          model_live[l] = 1'b1;
        end

        if (event_partial_symbol[l] != expect_partial) begin
          fail($sformatf("lane %0d partial symbol event %0d expected %0d", l, event_partial_symbol[l], expect_partial));
        end
        if (event_partial_symbol[l]) begin
          partials[l]++;
        end
        if (event_block_dropped[l]) begin
          drops[l]++;
        end

        // activation from the shadow
        if (g_lane[l].u_lane.activate) begin
          logic [8:0] tag;
          context_t restored;
          restores[l]++;
          tag = g_lane[l].u_lane.restore_tag_q;
          if (g_lane[l].u_lane.shadow_data_q != model_bank[tag]) begin
            fail($sformatf("lane %0d restores tag %0d as %h, bank model holds %h", l, tag, g_lane[l].u_lane.shadow_data_q, model_bank[tag]));
          end
          restored = context_t'(model_bank[tag]);
          model_valid[l] = 1'b1;
          model_tag[l] = tag;
          model_fields[l] = restored;
          model_phase[l] = {restored.phase, 2'b00};
          model_position[l] = restored.timing_offset & mask_of(restored.rate_index);
          model_count[l] = restored.symbol_count;
          model_live[l] = model_position[l] == 9'd0;
          model_hopped[l] = 1'b0;
        end

        // lane outputs
        if (g_lane[l].u_lane.frame[7].valid) begin
          if (expected_queue[l].size() == 0) begin
            fail($sformatf("lane %0d output without an expected sample", l));
          end else begin
            expected = expected_queue[l].pop_front();
            if (out_valid[l] != expected.live) begin
              fail($sformatf("lane %0d out_valid %0d expected %0d", l, out_valid[l], expected.live));
            end
            if (out_valid[l]) begin
              outputs_checked++;
              if (out_sample[l] != expected.sample || out_position[l] != expected.position || out_rate[l] != expected.rate
                  || out_tag[l] != expected.tag || out_index[l] != expected.index) begin
                fail($sformatf("lane %0d output %h/%0d/%0d/%0d/%0d expected %h/%0d/%0d/%0d/%0d", l,
                  out_sample[l], out_position[l], out_rate[l], out_tag[l], out_index[l],
                  expected.sample, expected.position, expected.rate, expected.tag, expected.index));
              end
            end
          end
        end
        if (out_abort[l]) begin
          aborts[l]++;
          if (out_valid[l]) begin
            fail($sformatf("lane %0d abort together with a sample", l));
          end
        end
      end
    end
  end

  // stimulus helpers, all driven 1 ns after the rising edge
  task automatic step_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // the start of block carries in i[9] whether it cuts the block before it
  task automatic send_block(input int lane, input logic [8:0] tag, input int length = 64);
    for (int n = 0; n < length; n++) begin
      source_entry_t entry;
      entry.sob = n == 0;
      entry.tag = tag;
      entry.i = {n == 0 && last_length[lane] < 64, tag};
      entry.q = 10'(n - 32);
      source[lane][source_tail[lane] % SOURCE_DEPTH] = entry;
      source_tail[lane] = source_tail[lane] + 1;
    end
    last_length[lane] = length;
  endtask

  task automatic ctx_access(input bit write, input logic [8:0] tag, input bit word, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata);
    ctx_request = 1'b1;
    ctx_write = write;
    ctx_address = {tag, word, 2'b00};
    ctx_wdata = wdata;
    do begin
      step_cycles(1);
    end while (!ctx_done);
    error = ctx_error;
    rdata = ctx_rdata;
    ctx_request = 1'b0;
  endtask

  task automatic write_context(input logic [8:0] tag, input logic [63:0] value, output bit error);
    logic [31:0] unused;
    bit first_error;
    ctx_access(1'b1, tag, 1'b0, value[31:0], first_error, unused);
    ctx_access(1'b1, tag, 1'b1, value[63:32], error, unused);
    if (first_error) begin
      fail("staging write answered with ERROR");
    end
  endtask

  task automatic read_context(input logic [8:0] tag, output logic [63:0] value, output bit error);
    bit low_error;
    bit high_error;
    ctx_access(1'b0, tag, 1'b0, 32'd0, low_error, value[31:0]);
    ctx_access(1'b0, tag, 1'b1, 32'd0, high_error, value[63:32]);
    error = low_error || high_error;
  endtask

  function automatic logic [63:0] make_context(input int seed, input logic [1:0] rate, input logic [8:0] timing);
    context_t value;
    value.phase = 14'(seed * 2731 + 77);
    value.rate_index = rate;
    value.freq_offset = 10'(seed * 37 - 300);
    value.timing_offset = timing;
    value.scale = 16'(16'h0100 + seed * 97);
    value.shift = 5'(6 + seed % 4);
    value.symbol_count = 8'(seed * 11);
    return 64'(value);
  endfunction

  task automatic setup_context(input logic [8:0] tag, input int seed, input logic [1:0] rate, input logic [8:0] timing = 0);
    bit error;
    write_context(tag, make_context(seed, rate, timing), error);
    if (error) begin
      fail($sformatf("context write of free tag %0d answered with ERROR", tag));
    end
  endtask

  task automatic hop(input int lane, input bit lit);
    gate_early[lane] = 1'b1;
    step_cycles(1);
    hop_switch[lane] = 1'b1;
    lane_lit[lane] = lit;
    source_head[lane] = source_tail[lane];
    last_length[lane] = 64;
    step_cycles(1);
    hop_switch[lane] = 1'b0;
    gate_early[lane] = 1'b0;
  endtask

  task automatic drain();
    bit busy;
    int guard;
    guard = 0;
    do begin
      step_cycles(1);
      busy = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_lit[l] && source_head[l] != source_tail[l]) begin
          busy = 1'b1;
        end
        if (lane_internal_busy[l]) begin
          busy = 1'b1;
        end
      end
      guard++;
    end while (busy && guard < 20000);
    if (busy) begin
      fail("lanes did not drain");
    end
    step_cycles(4);
  endtask

  task automatic wait_sob_read(input int lane);
    int guard;
    guard = 0;
    while (!(sw_pop[lane] && sw_sob[lane]) && guard < 1000) begin
      step_cycles(1);
      guard++;
    end
  endtask

  task automatic expect_drops(input string name, input int lane, input int start, input int count);
    if (drops[lane] - start != count) begin
      fail($sformatf("%s: lane %0d dropped %0d blocks, expected %0d", name, lane, drops[lane] - start, count));
    end
  endtask

  // background processes, kept out of the scenarios because the simulator splits large forks badly
  event delayed_send;
  int delayed_lane;
  logic [8:0] delayed_tag;
  int delayed_cycles;
  event random_access_start;
  int random_reads;
  int random_accesses;
  int random_seed;
  logic [8:0] random_pool [6];

  initial begin
    forever begin
      @(delayed_send);
      step_cycles(delayed_cycles);
      send_block(delayed_lane, delayed_tag);
    end
  end

  initial begin
    @(random_access_start);
    void'($urandom(random_seed + 1));
    for (int n = 0; n < 60; n++) begin
      logic [8:0] tag;
      logic [63:0] value;
      bit error;
      tag = random_pool[$urandom_range(0, 5)];
      step_cycles($urandom_range(10, 80));
      if ($urandom_range(0, 1) == 0) begin
        read_context(tag, value, error);
        if (!error) begin
          random_reads++;
          if (value != model_bank[tag]) begin
            fail($sformatf("random: read of tag %0d gave %h, model holds %h", tag, value, model_bank[tag]));
          end
        end
      end else begin
        write_context(tag, make_context(300 + n, 2'($urandom_range(0, 3)), 9'd0), error);
      end
      random_accesses++;
    end
  end

  // scenarios
  task automatic scenario_restore_and_save();
    int drops_before;
    drops_before = drops[0];
    setup_context(9'h005, 1, 2'd0);
    setup_context(9'h105, 2, 2'd1);
    lane_lit[0] = 1'b1;
    send_block(0, 9'h005);
    send_block(0, 9'h005);
    send_block(0, 9'h105);
    send_block(0, 9'h005);
    send_block(0, 9'h105);
    send_block(0, 9'h105);
    drain();
    expect_drops("restore and save", 0, drops_before, 0);
    if (restores[0] != 4) begin
      fail($sformatf("restore and save: %0d restores, expected 4", restores[0]));
    end
  endtask

  task automatic scenario_all_lanes_one_bank();
    int drops_before [LANES];
    for (int l = 0; l < LANES; l++) begin
      drops_before[l] = drops[l];
      setup_context(9'(9'h010 + l), 10 + l, 2'(l));
      setup_context(9'(9'h020 + l), 20 + l, 2'd0);
      lane_lit[l] = 1'b1;
    end
    // every lane asks bank 0 in the same cycle, four times over, and keeps the 66-cycle block
    step_cycles(2);
    for (int l = 0; l < LANES; l++) begin
      sob_cycles[l].delete();
    end
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < LANES; l++) begin
        send_block(l, 9'((round % 2 == 0) ? 9'h010 + l : 9'h020 + l));
      end
    end
    drain();
    for (int l = 0; l < LANES; l++) begin
      expect_drops("all lanes on one bank", l, drops_before[l], 0);
      if (sob_cycles[l].size() != 4) begin
        fail($sformatf("all lanes on one bank: lane %0d read %0d starts of block", l, sob_cycles[l].size()));
      end else begin
        for (int n = 1; n < 4; n++) begin
          if (sob_cycles[l][n] - sob_cycles[l][n-1] != BLOCK_CYCLES) begin
            fail($sformatf("all lanes on one bank: lane %0d blocks %0d cycles apart", l, sob_cycles[l][n] - sob_cycles[l][n-1]));
          end
        end
        if (sob_cycles[l][0] != sob_cycles[0][0]) begin
          fail("all lanes on one bank: the lanes did not start together");
        end
      end
    end
  endtask

  task automatic scenario_tag_held_elsewhere();
    int drops_before;
    drops_before = drops[1];
    setup_context(9'h030, 30, 2'd0);
    setup_context(9'h031, 31, 2'd0);
    lane_lit[0] = 1'b1;
    lane_lit[1] = 1'b1;
    send_block(0, 9'h030);
    step_cycles(20);
    send_block(1, 9'h030);
    send_block(1, 9'h031);
    drain();
    expect_drops("tag held elsewhere", 1, drops_before, 1);
    begin
      logic [63:0] value;
      bit error;
      read_context(9'h030, value, error);
      if (!error) begin
        fail("read of a tag active in lane 0 was answered");
      end
      read_context(9'h031, value, error);
      if (!error) begin
        fail("read of a tag active in lane 1 was answered");
      end
    end
  endtask

  task automatic scenario_hop_in_restore_window();
    for (int k = 0; k <= DELAY + 3; k++) begin
      int drops_before;
      int cancels_before;
      int window_drops_before;
      logic [8:0] old_tag;
      logic [8:0] window_tag;
      old_tag = 9'(9'h040 + k);
      window_tag = 9'(9'h140 + k);
      setup_context(old_tag, 40 + k, 2'd1);
      setup_context(window_tag, 60 + k, 2'd0);
      lane_lit[1] = 1'b1;
      lane_lit[2] = 1'b1;
      send_block(1, old_tag);
      send_block(1, window_tag);
      step_cycles(10);
      wait_sob_read(1);
      step_cycles(k);
      cancels_before = hop_cancels[1];
      window_drops_before = drops[1];
      hop(1, k % 2 == 0);
      drain();
      $display("hop %0d cycles after the start of block: %0d restore cancelled", k, hop_cancels[1] - cancels_before);
      expect_drops($sformatf("hop %0d cycles into the restore window", k), 1, window_drops_before, hop_cancels[1] - cancels_before);
      if (k < DELAY - 2 && hop_cancels[1] == cancels_before) begin
        fail($sformatf("hop %0d cycles after the start of block cancelled nothing", k));
      end
      // the cancelled tag must restore cleanly on another lane
      drops_before = drops[2];
      send_block(2, window_tag);
      send_block(2, old_tag);
      drain();
      expect_drops($sformatf("hop %0d cycles into the restore window", k), 2, drops_before, 0);
      lane_lit[1] = 1'b0;
    end
  endtask

  task automatic scenario_hop_cuts_block();
    int drops_before;
    setup_context(9'h050, 50, 2'd2);
    lane_lit[LANES-1] = 1'b1;
    send_block(LANES-1, 9'h050);
    send_block(LANES-1, 9'h050);
    step_cycles(100);
    hop(LANES-1, 1'b0);
    drain();
    drops_before = drops[0];
    lane_lit[0] = 1'b1;
    send_block(0, 9'h050);
    send_block(0, 9'h050);
    send_block(0, 9'h050);
    send_block(0, 9'h050);
    drain();
    expect_drops("hop cuts a block", 0, drops_before, 0);
  endtask

  task automatic scenario_interleaved();
    int partials_before;
    partials_before = partials[0];
    setup_context(9'h060, 70, 2'd2);
    setup_context(9'h061, 71, 2'd2);
    lane_lit[0] = 1'b1;
    for (int n = 0; n < 3; n++) begin
      send_block(0, 9'h060);
      send_block(0, 9'h061);
    end
    send_block(0, 9'h060);
    drain();
    if (partials[0] - partials_before != 6) begin
      fail($sformatf("interleaved: %0d partial symbols, expected 6", partials[0] - partials_before));
    end
  endtask

  task automatic scenario_write_races_restore();
    for (int d = -4; d <= 8; d++) begin
      logic [8:0] tag;
      logic [63:0] value;
      logic [31:0] unused;
      bit error;
      int drops_before;
      tag = 9'(9'h070 + d + 4);
      value = make_context(90 + d, 2'(d & 1), 9'(d & 7));
      setup_context(tag, 80 + d, 2'd0);
      lane_lit[2] = 1'b1;
      drops_before = drops[2];
      ctx_access(1'b1, tag, 1'b0, value[31:0], error, unused);
      if (d < 0) begin
        send_block(2, tag);
        step_cycles(-d);
        ctx_access(1'b1, tag, 1'b1, value[63:32], error, unused);
      end else begin
        delayed_lane = 2;
        delayed_tag = tag;
        delayed_cycles = d;
        ->delayed_send;
        ctx_access(1'b1, tag, 1'b1, value[63:32], error, unused);
        step_cycles(d + 1);
      end
      drain();
      $display("context write %0d cycles before the block: %s, request raised %0d cycles after the write was decided", d, error ? "ERROR" : "OKAY", request_raised[tag] - write_decided);
      if (error != (request_raised[tag] <= write_decided)) begin
        fail($sformatf("context write answered %0d with the request raised %0d cycles after it", error, request_raised[tag] - write_decided));
      end
      expect_drops($sformatf("context write %0d cycles against a restore", d), 2, drops_before, 0);
      // a write while the lane holds the tag must be refused
      write_context(tag, make_context(5, 2'd0, 9'd0), error);
      if (!error) begin
        fail($sformatf("context write of tag %0d held by lane 2 was accepted", tag));
      end
    end
  endtask

  task automatic scenario_restore_meets_save();
    for (int d = 0; d <= 24; d++) begin
      logic [8:0] moving;
      logic [8:0] other;
      int drops_before;
      moving = 9'(9'h0a0 + d);
      other = 9'(9'h0c0 + d);
      setup_context(moving, 120 + d, 2'd0);
      setup_context(other, 140 + d, 2'd0);
      lane_lit[0] = 1'b1;
      lane_lit[1] = 1'b1;
      drops_before = drops[1];
      send_block(0, moving);
      send_block(0, other);
      // lane 1 asks for the tag around the cycle lane 0 lets it go
      step_cycles(64 + d);
      send_block(1, moving);
      drain();
      $display("tag moves lanes, sob %0d cycles after its last block: %0d dropped", 64 + d, drops[1] - drops_before);
    end
  endtask

  // the tag of the old beam arrives on the new beam at once: the old blocks have long left the nco, so the
  // context is saved just after the switch and its restore waits for that save and is still in time
  task automatic scenario_same_tag_after_hop();
    int drops_before;
    setup_context(9'h0d0, 150, 2'd0);
    lane_lit[0] = 1'b1;
    send_block(0, 9'h0d0);
    send_block(0, 9'h0d0);
    step_cycles(140);
    drops_before = drops[0];
    hop(0, 1'b1);
    send_block(0, 9'h0d0);
    send_block(0, 9'h0d0);
    drain();
    expect_drops("same tag on the new beam", 0, drops_before, 0);
  endtask

  // short blocks: a cut block continued by its own tag, and one left for another tag
  task automatic scenario_cut_blocks();
    int partials_before;
    int drops_before;
    partials_before = partials[1];
    drops_before = drops[1];
    setup_context(9'h0e0, 160, 2'd1);
    setup_context(9'h0e1, 161, 2'd0);
    lane_lit[1] = 1'b1;
    send_block(1, 9'h0e0);
    send_block(1, 9'h0e0, 20);
    send_block(1, 9'h0e0);
    send_block(1, 9'h0e0, 30);
    send_block(1, 9'h0e1);
    send_block(1, 9'h0e0, 64);
    send_block(1, 9'h0e0, 64);
    drain();
    expect_drops("cut blocks", 1, drops_before, 0);
    if (partials[1] - partials_before != 2) begin
      fail($sformatf("cut blocks: %0d partial symbols, expected 2", partials[1] - partials_before));
    end
  endtask

  // two lanes meet one tag in the same cycle: the lower lane restores it
  task automatic scenario_same_cycle_same_tag();
    int drops_before [LANES];
    setup_context(9'h1e0, 170, 2'd0);
    for (int l = 0; l < LANES; l++) begin
      drops_before[l] = drops[l];
    end
    lane_lit[1] = 1'b1;
    lane_lit[2] = 1'b1;
    drain();
    send_block(2, 9'h1e0);
    send_block(1, 9'h1e0);
    drain();
    expect_drops("same tag in one cycle", 1, drops_before[1], 0);
    expect_drops("same tag in one cycle", 2, drops_before[2], 1);
  endtask

  // the staging register keeps the last word 0, whatever its tag
  task automatic scenario_staging();
    logic [31:0] unused;
    logic [63:0] value;
    bit error;
    ctx_access(1'b1, 9'h0f0, 1'b0, 32'h1111_1111, error, unused);
    ctx_access(1'b1, 9'h0f1, 1'b0, 32'h2222_2222, error, unused);
    ctx_access(1'b1, 9'h0f0, 1'b1, 32'h3333_3333, error, unused);
    read_context(9'h0f0, value, error);
    if (error || value != 64'h3333_3333_2222_2222) begin
      fail($sformatf("staging: tag 0x0f0 holds %h", value));
    end
  endtask

  // tags shared by several beams, hops at the minimum dwell and context accesses, from a fixed seed
  task automatic scenario_random();
    int last_hop [LANES];
    int seed;
    seed = 17;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_pool[0] = 9'h0a1;
    random_pool[1] = 9'h0a2;
    random_pool[2] = 9'h0a3;
    random_pool[3] = 9'h1a1;
    random_pool[4] = 9'h1a2;
    random_pool[5] = 9'h1a3;
    for (int t = 0; t < 6; t++) begin
      setup_context(random_pool[t], 200 + t, 2'(t % 4));
    end
    for (int l = 0; l < LANES; l++) begin
      last_hop[l] = -1000;
      if (!lane_lit[l]) begin
        hop(l, 1'b1);
      end
    end
    random_reads = 0;
    random_accesses = 0;
    random_seed = seed;
    ->random_access_start;
    for (int round = 0; round < 60; round++) begin
      for (int l = 0; l < LANES; l++) begin
        if (cycle - last_hop[l] > MIN_DWELL_CYCLES && $urandom_range(0, 9) == 0) begin
          last_hop[l] = cycle;
          hop(l, $urandom_range(0, 3) != 0);
        end else if (lane_lit[l] && $urandom_range(0, 9) < 7) begin
          send_block(l, random_pool[$urandom_range(0, 5)]);
        end
      end
      step_cycles(BLOCK_CYCLES + $urandom_range(0, 6));
    end
    while (random_accesses < 60) begin
      step_cycles(1);
    end
    drain();
    $display("random: %0d context reads checked", random_reads);
  endtask

  task automatic check_banks();
    for (int t = 0; t < TAGS; t++) begin
      if (model_touched[t]) begin
        logic [63:0] value;
        bit error;
        read_context(9'(t), value, error);
        if (error) begin
          fail($sformatf("read of tag %0d answered with ERROR", t));
        end else if (value != model_bank[t]) begin
          fail($sformatf("bank holds %h for tag %0d, expected %h", value, t, model_bank[t]));
        end
      end
    end
  endtask

  initial begin
    step_cycles(3);
    rst_n = 1'b1;
    step_cycles(3);

    scenario_restore_and_save();
    scenario_all_lanes_one_bank();
    scenario_tag_held_elsewhere();
    scenario_hop_in_restore_window();
    scenario_hop_cuts_block();
    scenario_interleaved();
    scenario_write_races_restore();
    scenario_restore_meets_save();
    scenario_same_tag_after_hop();
    scenario_cut_blocks();
    scenario_same_cycle_same_tag();
    scenario_staging();
    scenario_random();

    // leave every lane dark so that all contexts are saved
    for (int l = 0; l < LANES; l++) begin
      if (lane_lit[l]) begin
        hop(l, 1'b0);
      end
    end
    drain();
    check_banks();

    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: restores %0d saves %0d drops %0d partial symbols %0d aborts %0d cut blocks continued %0d", l, restores[l], saves[l], drops[l], partials[l], aborts[l], cuts[l]);
    end
    $display("lane cycles with the clock stopped %0d, least spare between shadow load and block start %0d cycles", gated_cycles, least_spare);
    $display("outputs checked %0d, closest restore after a bank write of its tag %0d cycles, restore requests waiting on a save %0d cycles", outputs_checked, closest_restore, save_wait_cycles);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("timeout");
    $finish;
  end

endmodule
