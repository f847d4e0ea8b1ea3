module bhs_lane_checks #(
  parameter int DELAY = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hop_save_pending,
  input  logic save_busy,
  input  logic marker_now,
  input  logic active_valid_q,
  input  logic read_sob,
  input  logic read_continue,
  input  logic block_open,
  input  logic boundary_next,
  input  logic [DELAY-1:0] delay_valid
);

  localparam int LOOKAHEAD_STAGE = DELAY - 2;

  // starts of block read while no block was open, alongside the delay line
  logic [DELAY-1:0] closed_start;
  int cycles_since_save;
  int closest_marker;
  int markers_seen;
  int closed_starts;
  bit reset_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_start <= '0;
      cycles_since_save <= 1000;
    end else begin
      closed_start <= {closed_start[DELAY-2:0], read_sob && !block_open};
      cycles_since_save <= save_busy ? 0 : (cycles_since_save < 1000) ? cycles_since_save + 1 : 1000;
    end
  end

  // nothing is judged before the reset has acted, since a run may start from random state; rst_n can start low
  // without an edge while the lane's clock is gated
  always @(negedge rst_n or posedge rst_n) reset_seen = 1'b1;

  initial begin
    reset_seen = 1'b0;
    closest_marker = 1000;
    markers_seen = 0;
    closed_starts = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1) begin
      // the marker of a hop always finds the lane's previous save written
      hop_pending_never: assert (hop_save_pending === 1'b0)
        else $error("lane checks: %m: hop_save_pending set (save_busy %b, marker %b)", save_busy, marker_now);

      if (marker_now === 1'b1 && active_valid_q === 1'b1) begin
        markers_seen++;
        if (save_busy === 1'b0 && cycles_since_save + 1 < closest_marker) closest_marker = cycles_since_save + 1;
      end

      // a start of block with no block open is a restore, and meets no active context at the nco
      if (read_sob === 1'b1 && block_open === 1'b0) begin
        closed_starts++;
        closed_restore: assert (read_continue === 1'b0)
          else $error("lane checks: %m: a start of block continues a packet with no block open");
      end
      if (closed_start[LOOKAHEAD_STAGE] && delay_valid[LOOKAHEAD_STAGE] === 1'b1) begin
        closed_idle: assert (boundary_next === 1'b1 && active_valid_q === 1'b0)
          else $error("lane checks: %m: a start of block read with no block open meets an active context");
      end
    end
  end

  final begin
    if (!reset_seen) $error("lane checks: %m: the lane was never seen in reset");
    if (markers_seen == 0) begin
      $display("lane checks: %m: no marker met an active context; %0d starts with no block open", closed_starts);
    end else begin
      $display("lane checks: %m: %0d markers met an active context, the closest %0d cycles after a save; %0d starts with no block open",
               markers_seen, closest_marker, closed_starts);
    end
  end

endmodule

bind bhs_lane bhs_lane_checks #(
  .DELAY(DELAY)
) u_lane_checks (.*);

module bhs_lane_clock_checks #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] lane_lit,
  input  logic [LANES-1:0] lane_clock_enable
);

  // A lane that goes dark at edge H+2 reads its last sample there. That sample reaches the NCO DELAY - 1
  // edges later, and the save and the cut of the symbol in assembly follow at the marker one cycle after.
  // The cut needs 7 edges through the frame pipeline and the writer 2 more to settle, while the save is
  // acknowledged within LANES + 1 cycles. Every term of the enable is then clear, DELAY + 9 cycles after
  // lane_lit falls.
  localparam int DRAIN_CYCLES = bhs_pkg::lane_delay(LANES) + 9;

  // the simulator resets a flop at the negative edge of rst_n, or at its next clock edge where a run starts
  // with rst_n low, so nothing is judged before a reset has acted
  bit reset_acted;
  bit reset_seen;
  int edges_in_reset;
  int dark_cycles [LANES];
  bit open_dark [LANES];
  int longest_drain [LANES];

  initial begin
    reset_acted = 1'b0;
    reset_seen = 1'b0;
    edges_in_reset = 0;
    for (int l = 0; l < LANES; l++) begin
      dark_cycles[l] = DRAIN_CYCLES;
      open_dark[l] = 1'b0;
      longest_drain[l] = 0;
    end
  end

  always @(negedge rst_n) reset_acted = 1'b1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_in_reset++;
      if (edges_in_reset >= 3) reset_acted = 1'b1;
      if (reset_acted) reset_seen = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        dark_cycles[l] = DRAIN_CYCLES;
        open_dark[l] = 1'b0;
      end
    end else begin
      edges_in_reset = 0;
      reset_acted = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        // the enable of a lane becoming lit rises one cycle ahead of lane_lit
        if (reset_seen && open_dark[l] && lane_lit[l] !== 1'b1) begin
          $error("clock gate checks: lane %0d: clock gate still enabled %0d cycles after the lane went dark",
                 l, DRAIN_CYCLES);
        end
        if (lane_lit[l] === 1'b0 && lane_clock_enable[l] === 1'b1 && dark_cycles[l] < DRAIN_CYCLES
            && dark_cycles[l] + 1 > longest_drain[l]) begin
          longest_drain[l] = dark_cycles[l] + 1;
        end
        open_dark[l] = lane_lit[l] === 1'b0 && lane_clock_enable[l] === 1'b1 && dark_cycles[l] >= DRAIN_CYCLES;
        if (lane_lit[l] === 1'b1) begin
          dark_cycles[l] = 0;
        end else if (dark_cycles[l] < DRAIN_CYCLES) begin
          dark_cycles[l]++;
        end
      end
    end
  end

  // the longest drain goes to the log only on request, since a run must end on its verdict
  final begin
    if ($test$plusargs("gate_report")) begin
      for (int l = 0; l < LANES; l++) begin
        $display("clock gate checks: lane %0d: gate closed at most %0d cycles after the lane went dark (bound %0d)",
                 l, longest_drain[l], DRAIN_CYCLES);
      end
    end
  end

endmodule

bind muscatine_bhs bhs_lane_clock_checks #(
  .LANES($bits(lane_clock_enable))
) u_lane_clock_checks (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .lane_lit(lane_lit),
  .lane_clock_enable(lane_clock_enable)
);
