`timescale 1ns/1ps

module bhs_clock_gate_checks #(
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

  // The simulator resets a flop at the negative edge of rst_n, or at its next clock edge where a run starts
  // with rst_n low, so an assertion in reset is judged only from the second edge in reset, and after 3 edges
  // when no negative edge was seen.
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
      // every term of a lane's enable is a core-domain flop that the reset clears
      if (reset_acted && edges_in_reset > 0) begin
        for (int l = 0; l < LANES; l++) begin
          gate_closed_in_reset: assert (lane_clock_enable[l] === 1'b0)
            else $error("clock gate checks: lane %0d: clock gate enabled while the core domain is in reset", l);
        end
      end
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
        if (reset_seen && open_dark[l]) begin
          gate_closed_when_dark: assert (lane_lit[l] === 1'b1)
            else $error("clock gate checks: lane %0d: clock gate still enabled %0d cycles after the lane went dark",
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

bind muscatine_bhs bhs_clock_gate_checks #(
  .LANES($bits(lane_clock_enable))
) u_clock_gate_checks (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .lane_lit(lane_lit),
  .lane_clock_enable(lane_clock_enable)
);
