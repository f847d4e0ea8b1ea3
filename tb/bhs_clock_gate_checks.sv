`timescale 1ns/1ps

package bhs_clock_gate_watch;
  bit core_in_reset;
  bit core_reset_acted;
  realtime core_reset_time;
endpackage

// The simulator resets a flop at the negative edge of its reset, or at its next clock edge where a run starts
// with the reset low. A reset is therefore judged from the first clk_core edge after its negative edge, but
// not at an edge in the same time step, and from the third edge when no negative edge was seen. The core
// reset synchronizer holds the design in reset for 2 more edges after rst_core_n rises.
module bhs_core_reset_watch (
  input  logic clk,
  input  logic rst_n
);

  int edges_in_reset;

  initial begin
    edges_in_reset = 0;
    bhs_clock_gate_watch::core_in_reset = 1'b0;
    bhs_clock_gate_watch::core_reset_acted = 1'b0;
    bhs_clock_gate_watch::core_reset_time = 0.0;
  end

  always @(negedge rst_n) begin
    bhs_clock_gate_watch::core_in_reset = 1'b1;
    bhs_clock_gate_watch::core_reset_acted = 1'b1;
    bhs_clock_gate_watch::core_reset_time = $realtime;
  end

  always @(posedge rst_n) begin
    bhs_clock_gate_watch::core_in_reset = 1'b0;
    bhs_clock_gate_watch::core_reset_acted = 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      bhs_clock_gate_watch::core_in_reset = 1'b1;
      edges_in_reset++;
      if (edges_in_reset == 3 && !bhs_clock_gate_watch::core_reset_acted) begin
        bhs_clock_gate_watch::core_reset_acted = 1'b1;
        bhs_clock_gate_watch::core_reset_time = $realtime;
      end
    end else begin
      bhs_clock_gate_watch::core_in_reset = 1'b0;
      edges_in_reset = 0;
    end
  end

endmodule

// every term of a lane gate's enable is a clk_core register that the core reset clears
module bhs_clock_gate_checks (
  input  logic clk,
  input  logic enable
);

  always @(posedge clk) begin
    if (bhs_clock_gate_watch::core_in_reset && bhs_clock_gate_watch::core_reset_acted
        && $realtime > bhs_clock_gate_watch::core_reset_time && enable !== 1'b0) begin
      $error("clock gate checks: %m: clock gate enabled while the core domain is in reset");
    end
  end

endmodule

// The mutant runs simulate the design flattened, where only the ports and the cells keep their names, so the
// checks take the reset at the port and the enable at the gate cell. They call $error rather than assert,
// because the sign-off bench is built without assertions.
bind muscatine_bhs bhs_core_reset_watch u_core_reset_watch (
  .clk(clk_core),
  .rst_n(rst_core_n)
);

bind sky130_fd_sc_hd__sdlclkp_4 bhs_clock_gate_checks u_clock_gate_checks (
  .clk(CLK),
  .enable(GATE)
);
