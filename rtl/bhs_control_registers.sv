module bhs_control_registers #(
  parameter int LANES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,

  // access from the bridge, fields held from the request pulse until done
  input  logic reg_request,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic reg_error,
  output logic [31:0] reg_rdata,

  // context engine, request pulse one cycle after reg_request, fields held until ctx_done
  output logic ctx_request,
  output logic ctx_write,
  output logic [11:0] ctx_address,
  output logic [31:0] ctx_wdata,
  input  logic ctx_done,
  input  logic ctx_error,
  input  logic [31:0] ctx_rdata,

  // plan and scheduler
  output logic [4:0] plan_address,
  output logic plan_write,
  output logic [7:0] plan_wdata,
  output logic length_write,
  output logic [5:0] length_wdata,
  output logic commit_request,
  input  logic [7:0] plan_inactive_data,
  input  logic [7:0] plan_active_data,
  input  logic [5:0] inactive_length,
  input  logic commit_pending,
  input  logic active_bank,
  input  logic [4:0] dwell_index,
  input  logic [7:0] lit_mask,
  input  logic [LANES-1:0] lane_lit,
  input  logic [LANES-1:0][2:0] lane_beam,

  // events
  input  logic event_hop,
  input  logic event_hop_ignored,
  input  logic [7:0][1:0] overflow_increment,
  input  logic [LANES-1:0] event_block_dropped,
  input  logic [LANES-1:0] event_partial_symbol,
  input  logic [LANES-1:0] event_symbol_dropped,
  input  logic [LANES-1:0] event_symbol_sent,
  input  logic event_stream_stall
);

  localparam logic [23:0] ID_CODE = 24'h424853;
  localparam logic [7:0] REVISION = 8'd1;
  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // decode
  logic register_space;
  logic context_space;
  logic [2:0] index;
  logic [LANE_BITS-1:0] lane;
  logic lane_index_ok;
  logic [3:0] plan_bits;

  assign register_space = reg_address[15:12] == 4'h0 && reg_address[1:0] == 2'b00;
  assign context_space = reg_address[15:12] == 4'h1 && reg_address[1:0] == 2'b00;
  assign index = reg_address[4:2];
  assign lane = index[LANE_BITS-1:0];
  assign lane_index_ok = {1'b0, index} < 4'(LANES);

  always_comb begin
    plan_bits = '0;
    for (int b = 0; b < 8; b++) begin
      plan_bits = plan_bits + {3'd0, reg_wdata[b]};
    end
  end

  logic [15:0] hop_count;
  logic [15:0] hops_ignored_count;
  logic [15:0] overflow_count [8];
  logic [15:0] blocks_dropped_count [LANES];
  logic [15:0] partial_symbols_count [LANES];
  logic [15:0] symbols_dropped_count [LANES];
  logic [15:0] symbols_sent_count [LANES];
  logic [15:0] stream_stalls_count;

  logic access_error;
  logic [31:0] read_value;
  logic clear_hop;
  logic clear_hops_ignored;
  logic [7:0] clear_overflow;
  logic [LANES-1:0] clear_blocks_dropped;
  logic [LANES-1:0] clear_partial_symbols;
  logic [LANES-1:0] clear_symbols_dropped;
  logic [LANES-1:0] clear_symbols_sent;
  logic clear_stream_stalls;
  logic plan_write_ok;
  logic length_write_ok;
  logic commit_ok;

  // checks and effects of one register access, decoded in the request cycle
  always_comb begin
    access_error = 1'b0;
    read_value = '0;
    clear_hop = 1'b0;
    clear_hops_ignored = 1'b0;
    clear_overflow = '0;
    clear_blocks_dropped = '0;
    clear_partial_symbols = '0;
    clear_symbols_dropped = '0;
    clear_symbols_sent = '0;
    clear_stream_stalls = 1'b0;
    plan_write_ok = 1'b0;
    length_write_ok = 1'b0;
    commit_ok = 1'b0;

    if (!register_space) begin
      access_error = 1'b1;
    end else if (reg_address[11:9] != 3'b000) begin
      access_error = 1'b1;
    end else if (reg_address[8]) begin
      if (reg_address[7]) begin
        read_value = {24'd0, plan_active_data};
        access_error = reg_write;
      end else begin
        read_value = {24'd0, plan_inactive_data};
        access_error = reg_write && (commit_pending || plan_bits > 4'(LANES));
        plan_write_ok = reg_write && !access_error;
      end
    end else begin
      case (reg_address[7:5])
        3'd0: begin
          case (reg_address[4:2])
            3'd0: begin
              read_value = {ID_CODE, 8'(LANES)};
              access_error = reg_write;
            end
            3'd1: begin
              access_error = !reg_write || (reg_wdata[0] && !commit_pending && inactive_length == 6'd0);
              commit_ok = reg_write && reg_wdata[0] && !commit_pending && !access_error;
            end
            3'd2: begin
              read_value = {REVISION, lit_mask, 3'd0, dwell_index, 6'd0, active_bank, commit_pending};
              access_error = reg_write;
            end
            3'd3: begin
              read_value = {26'd0, inactive_length};
              access_error = reg_write && (commit_pending || reg_wdata[5:0] == 6'd0 || reg_wdata[5:0] > 6'd32);
              length_write_ok = reg_write && !access_error;
            end
            3'd4: begin
              for (int l = 0; l < LANES; l++) begin
                read_value[4*l +: 4] = {lane_lit[l], lane_beam[l]};
              end
              access_error = reg_write;
            end
            3'd5: begin
              read_value = {16'd0, hop_count};
              clear_hop = reg_write;
            end
            3'd6: begin
              read_value = {16'd0, hops_ignored_count};
              clear_hops_ignored = reg_write;
            end
            3'd7: begin
              read_value = {16'd0, stream_stalls_count};
              clear_stream_stalls = reg_write;
            end
          endcase
        end
        3'd2: begin
          read_value = {16'd0, overflow_count[index]};
          clear_overflow[index] = reg_write;
        end
        3'd3: begin
          if (lane_index_ok) begin
            read_value = {16'd0, blocks_dropped_count[lane]};
            clear_blocks_dropped[lane] = reg_write;
          end else begin
            access_error = 1'b1;
          end
        end
        3'd4: begin
          if (lane_index_ok) begin
            read_value = {16'd0, partial_symbols_count[lane]};
            clear_partial_symbols[lane] = reg_write;
          end else begin
            access_error = 1'b1;
          end
        end
        3'd5: begin
          if (lane_index_ok) begin
            read_value = {16'd0, symbols_dropped_count[lane]};
            clear_symbols_dropped[lane] = reg_write;
          end else begin
            access_error = 1'b1;
          end
        end
        3'd6: begin
          if (lane_index_ok) begin
            read_value = {16'd0, symbols_sent_count[lane]};
            clear_symbols_sent[lane] = reg_write;
          end else begin
            access_error = 1'b1;
          end
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // plan effects
  assign plan_address = reg_address[6:2];
  assign plan_wdata = reg_wdata[7:0];
  assign length_wdata = reg_wdata[5:0];
  assign plan_write = reg_request & ~context_space & plan_write_ok;
  assign length_write = reg_request & ~context_space & length_write_ok;
  assign commit_request = reg_request & ~context_space & commit_ok;

  // context pass-through
  logic context_waiting;

  assign ctx_write = reg_write;
  assign ctx_address = reg_address[11:0];
  assign ctx_wdata = reg_wdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctx_request <= 1'b0;
      context_waiting <= 1'b0;
    end else begin
      ctx_request <= reg_request & context_space;
      if (reg_request && context_space) begin
        context_waiting <= 1'b1;
      end else if (ctx_done) begin
        context_waiting <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_request && !context_space) begin
      reg_done <= 1'b1;
      reg_error <= access_error;
      reg_rdata <= (reg_write || access_error) ? 32'd0 : read_value;
    end else if (context_waiting && ctx_done) begin
      reg_done <= 1'b1;
      reg_error <= ctx_error;
      reg_rdata <= (reg_write || ctx_error) ? 32'd0 : ctx_rdata;
    end else begin
      reg_done <= 1'b0;
    end
  end

  // counters, where a clear in the cycle of an event wins
  logic request_clear;

  assign request_clear = reg_request & ~context_space & reg_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hop_count <= '0;
      hops_ignored_count <= '0;
      stream_stalls_count <= '0;
    end else begin
      if (request_clear && clear_hop) begin
        hop_count <= '0;
      end else begin
        hop_count <= saturating_add(hop_count, {1'b0, event_hop});
      end
      if (request_clear && clear_hops_ignored) begin
        hops_ignored_count <= '0;
      end else begin
        hops_ignored_count <= saturating_add(hops_ignored_count, {1'b0, event_hop_ignored});
      end
      if (request_clear && clear_stream_stalls) begin
        stream_stalls_count <= '0;
      end else begin
        stream_stalls_count <= saturating_add(stream_stalls_count, {1'b0, event_stream_stall});
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        overflow_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (request_clear && clear_overflow[b]) begin
          overflow_count[b] <= '0;
        end else begin
          overflow_count[b] <= saturating_add(overflow_count[b], overflow_increment[b]);
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        blocks_dropped_count[l] <= '0;
        partial_symbols_count[l] <= '0;
        symbols_dropped_count[l] <= '0;
        symbols_sent_count[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (request_clear && clear_blocks_dropped[l]) begin
          blocks_dropped_count[l] <= '0;
        end else begin
          blocks_dropped_count[l] <= saturating_add(blocks_dropped_count[l], {1'b0, event_block_dropped[l]});
        end
        if (request_clear && clear_partial_symbols[l]) begin
          partial_symbols_count[l] <= '0;
        end else begin
          partial_symbols_count[l] <= saturating_add(partial_symbols_count[l], {1'b0, event_partial_symbol[l]});
        end
        if (request_clear && clear_symbols_dropped[l]) begin
          symbols_dropped_count[l] <= '0;
        end else begin
          symbols_dropped_count[l] <= saturating_add(symbols_dropped_count[l], {1'b0, event_symbol_dropped[l]});
        end
        if (request_clear && clear_symbols_sent[l]) begin
          symbols_sent_count[l] <= '0;
        end else begin
          symbols_sent_count[l] <= saturating_add(symbols_sent_count[l], {1'b0, event_symbol_sent[l]});
        end
      end
    end
  end

endmodule
