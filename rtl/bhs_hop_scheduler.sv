module bhs_hop_scheduler #(
  parameter int LANES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,

  // pin, taken from the third clk_core edge after rst_core_n rises
  input  logic hop_strobe,

  // lanes: gates open from edge H+1 for lanes becoming lit, lane registers change at edge H+2
  input  logic [LANES-1:0] lane_busy,
  output logic [LANES-1:0] lane_lit,
  output logic [LANES-1:0][2:0] lane_beam,
  output logic [LANES-1:0] hop_switch,
  output logic [LANES-1:0] lane_clock_enable,

  // events, one-cycle pulses after edge H+1
  output logic event_hop,
  output logic event_hop_ignored,

  // plan access from the register block, which makes the checks
  input  logic [4:0] plan_address,
  input  logic plan_write,
  input  logic [7:0] plan_wdata,
  input  logic length_write,
  input  logic [5:0] length_wdata,
  input  logic commit_request,
  output logic [7:0] plan_inactive_data,
  output logic [7:0] plan_active_data,
  output logic [5:0] inactive_length,

  // status: bank, index, lit mask and pending change at edge H+1
  output logic commit_pending,
  output logic active_bank,
  output logic [4:0] dwell_index,
  output logic [7:0] lit_mask
);

  import bhs_pkg::*;

  // plan banks
  logic [7:0] plan [2][32];
  logic [5:0] plan_length [2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        plan_length[bank] <= '0;
        for (int d = 0; d < 32; d++) begin
          plan[bank][d] <= '0;
        end
      end
    end else begin
      if (plan_write) begin
        plan[~active_bank][plan_address] <= plan_wdata;
      end
      if (length_write) begin
        plan_length[~active_bank] <= length_wdata;
      end
    end
  end

  assign plan_inactive_data = plan[~active_bank][plan_address];
  assign plan_active_data = plan[active_bank][plan_address];
  assign inactive_length = plan_length[~active_bank];

  // next dwell, precomputed
  // The next dwell and its lane allocation are computed ahead in four registered steps, because
  // one cycle cannot hold the plan read and the allocation. The steps carry their own commit flag,
  // so a commit that arrives while they run waits for the following hop.
  logic [5:0] active_length;
  logic [4:0] following_index;
  logic step1_commit;
  logic step1_bank;
  logic step1_dark;
  logic [4:0] step1_index;

  assign active_length = plan_length[active_bank];
  assign following_index = ({1'b0, dwell_index} + 6'd1 >= active_length) ? 5'd0 : dwell_index + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step1_commit <= 1'b0;
      step1_bank <= 1'b0;
      step1_dark <= 1'b1;
      step1_index <= '0;
    end else begin
      step1_commit <= commit_pending;
      step1_bank <= active_bank ^ commit_pending;
      step1_dark <= ~commit_pending & (active_length == 6'd0);
      step1_index <= commit_pending ? 5'd0 : following_index;
    end
  end

  logic step2_commit;
  logic step2_bank;
  logic [4:0] step2_index;
  logic [7:0] step2_mask;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step2_commit <= 1'b0;
      step2_bank <= 1'b0;
      step2_index <= '0;
      step2_mask <= '0;
    end else begin
      step2_commit <= step1_commit;
      step2_bank <= step1_bank;
      step2_index <= step1_index;
      step2_mask <= step1_dark ? 8'd0 : plan[step1_bank][step1_index];
    end
  end

  // allocation, first step: kept lanes, newly lit beams and their ranks
  logic [LANES-1:0] keep;
  logic [7:0] carried;
  logic [7:0] fresh;
  logic [7:0][2:0] fresh_rank;
  logic [LANES-1:0][2:0] free_rank;

  always_comb begin
    carried = '0;
    for (int l = 0; l < LANES; l++) begin
      keep[l] = lane_lit[l] & step2_mask[lane_beam[l]];
      if (keep[l]) begin
        carried[lane_beam[l]] = 1'b1;
      end
    end
    fresh = step2_mask & ~carried;
  end

  always_comb begin
    logic [2:0] fresh_seen;
    logic [2:0] free_seen;
    fresh_seen = 3'd0;
    for (int b = 0; b < 8; b++) begin
      fresh_rank[b] = fresh_seen;
      fresh_seen = fresh_seen + {2'b00, fresh[b]};
    end
    free_seen = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      free_rank[l] = free_seen;
      free_seen = free_seen + {2'b00, ~keep[l]};
    end
  end

  logic step3_commit;
  logic step3_bank;
  logic [4:0] step3_index;
  logic [7:0] step3_mask;
  logic [LANES-1:0] step3_keep;
  logic [7:0] step3_fresh;
  logic [7:0][2:0] step3_fresh_rank;
  logic [LANES-1:0][2:0] step3_free_rank;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step3_commit <= 1'b0;
      step3_bank <= 1'b0;
      step3_index <= '0;
      step3_mask <= '0;
      step3_keep <= '0;
      step3_fresh <= '0;
      step3_fresh_rank <= '0;
      step3_free_rank <= '0;
    end else begin
      step3_commit <= step2_commit;
      step3_bank <= step2_bank;
      step3_index <= step2_index;
      step3_mask <= step2_mask;
      step3_keep <= keep;
      step3_fresh <= fresh;
      step3_fresh_rank <= fresh_rank;
      step3_free_rank <= free_rank;
    end
  end

  // second step, where the newly lit beam of rank r takes the free lane of rank r
  logic [LANES-1:0] allocated_lit;
  logic [LANES-1:0][2:0] allocated_beam;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      allocated_lit[l] = step3_keep[l];
      allocated_beam[l] = lane_beam[l];
      if (!step3_keep[l]) begin
        for (int b = 0; b < 8; b++) begin
          if (step3_fresh[b] && step3_fresh_rank[b] == step3_free_rank[l]) begin
            allocated_lit[l] = 1'b1;
            allocated_beam[l] = 3'(b);
          end
        end
      end
    end
  end

  logic step4_commit;
  logic step4_bank;
  logic [4:0] step4_index;
  logic [7:0] step4_mask;
  logic [LANES-1:0] step4_lit;
  logic [LANES-1:0][2:0] step4_beam;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step4_commit <= 1'b0;
      step4_bank <= 1'b0;
      step4_index <= '0;
      step4_mask <= '0;
      step4_lit <= '0;
      step4_beam <= '0;
    end else begin
      step4_commit <= step3_commit;
      step4_bank <= step3_bank;
      step4_index <= step3_index;
      step4_mask <= step3_mask;
      step4_lit <= allocated_lit;
      step4_beam <= allocated_beam;
    end
  end

  // strobe pin and edge
  logic strobe_pin;
  logic strobe_previous;
  logic strobe_edge;
  logic [7:0] dwell_cycles;
  logic hop_accept;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_pin <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_pin <= hop_strobe;
      strobe_previous <= strobe_pin;
    end
  end

  assign strobe_edge = strobe_pin & ~strobe_previous;
  assign hop_accept = strobe_edge & (dwell_cycles >= 8'(MIN_DWELL_CYCLES));

  // cycles since the last accepted hop, saturating, and reset to the limit so that the first hop is taken
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dwell_cycles <= 8'(MIN_DWELL_CYCLES);
    end else if (hop_accept) begin
      dwell_cycles <= 8'd1;
    end else if (dwell_cycles < 8'(MIN_DWELL_CYCLES)) begin
      dwell_cycles <= dwell_cycles + 8'd1;
    end
  end

  // edge H+1
  logic hop_pending;
  logic [LANES-1:0] becoming_lit;
  logic [LANES-1:0] staged_lit;
  logic [LANES-1:0][2:0] staged_beam;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hop_pending <= 1'b0;
      event_hop <= 1'b0;
      event_hop_ignored <= 1'b0;
      active_bank <= 1'b0;
      dwell_index <= '0;
      commit_pending <= 1'b0;
      staged_lit <= '0;
      staged_beam <= '0;
      lit_mask <= '0;
    end else begin
      hop_pending <= hop_accept;
      event_hop <= hop_accept;
      event_hop_ignored <= strobe_edge & ~hop_accept;
      if (hop_accept) begin
        active_bank <= step4_bank;
        dwell_index <= step4_index;
        staged_lit <= step4_lit;
        staged_beam <= step4_beam;
        lit_mask <= step4_mask;
      end
      if (hop_accept && step4_commit) begin
        commit_pending <= 1'b0;
      end else if (commit_request) begin
        commit_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      becoming_lit <= '0;
    end else if (hop_accept) begin
      becoming_lit <= step4_lit & ~lane_lit;
    end else if (hop_pending) begin
      becoming_lit <= '0;
    end
  end

  // edge H+2
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_lit <= '0;
      lane_beam <= '0;
      hop_switch <= '0;
    end else if (hop_pending) begin
      lane_lit <= staged_lit;
      lane_beam <= staged_beam;
      for (int l = 0; l < LANES; l++) begin
        hop_switch[l] <= (staged_lit[l] != lane_lit[l]) | (staged_lit[l] & (staged_beam[l] != lane_beam[l]));
      end
    end else begin
      hop_switch <= '0;
    end
  end

  assign lane_clock_enable = lane_lit | lane_busy | becoming_lit;

endmodule
