`timescale 1ns/1ps

module bhs_sample_switch_tb #(
  parameter int LANES = 4
);

  logic [7:0] fifo_valid;
  logic [7:0] fifo_sob;
  logic [7:0][8:0] fifo_tag;
  logic [7:0][9:0] fifo_i;
  logic [7:0][9:0] fifo_q;
  logic [7:0] fifo_pop;
  logic [LANES-1:0][2:0] lane_beam;
  logic [LANES-1:0] lane_lit;
  logic [LANES-1:0] sw_valid;
  logic [LANES-1:0] sw_sob;
  logic [LANES-1:0][8:0] sw_tag;
  logic [LANES-1:0][9:0] sw_i;
  logic [LANES-1:0][9:0] sw_q;
  logic [LANES-1:0] sw_pop;

  bhs_sample_switch #(.LANES(LANES)) dut (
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

  int errors = 0;

  initial begin
    for (int k = 0; k < 20000; k++) begin
      logic [7:0] used;
      logic [7:0] expected_pop;
      used = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_lit[l] = $urandom % 4 != 0;
        do begin
          lane_beam[l] = 3'($urandom);
        end while (lane_lit[l] && used[lane_beam[l]]);
        if (lane_lit[l]) begin
          used[lane_beam[l]] = 1'b1;
        end
      end
      for (int b = 0; b < 8; b++) begin
        fifo_valid[b] = $urandom % 3 != 0;
        fifo_sob[b] = fifo_valid[b] && $urandom % 4 == 0;
        fifo_tag[b] = 9'($urandom);
        fifo_i[b] = 10'($urandom);
        fifo_q[b] = 10'($urandom);
      end
      sw_pop = LANES'($urandom);
      #1;
      expected_pop = fifo_valid & ~used;
      for (int l = 0; l < LANES; l++) begin
        if (sw_valid[l] != (lane_lit[l] && fifo_valid[lane_beam[l]]) || sw_sob[l] != (lane_lit[l] && fifo_sob[lane_beam[l]])) begin
          $display("ERROR: lane %0d valid %b sob %b", l, sw_valid[l], sw_sob[l]);
          errors++;
        end
        if (lane_lit[l] && (sw_tag[l] != fifo_tag[lane_beam[l]] || sw_i[l] != fifo_i[lane_beam[l]] ||
                            sw_q[l] != fifo_q[lane_beam[l]])) begin
          $display("ERROR: lane %0d data", l);
          errors++;
        end
        if (lane_lit[l] && sw_pop[l]) begin
          expected_pop[lane_beam[l]] = 1'b1;
        end
      end
      if (fifo_pop != expected_pop) begin
        $display("ERROR: pops %b, expected %b", fifo_pop, expected_pop);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS bhs_sample_switch_tb");
    end else begin
      $display("FAIL bhs_sample_switch_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
