module bhs_sample_switch #(
  parameter int LANES = 4
) (
  // fifo heads, one per beam
  input  logic [7:0] fifo_valid,
  input  logic [7:0] fifo_sob,
  input  logic [7:0][8:0] fifo_tag,
  input  logic [7:0][9:0] fifo_i,
  input  logic [7:0][9:0] fifo_q,
  output logic [7:0] fifo_pop,

  // lane assignment from the hop scheduler, registered there
  input  logic [LANES-1:0][2:0] lane_beam,
  input  logic [LANES-1:0] lane_lit,

  // lane side, combinational from the fifo head registers
  output logic [LANES-1:0] sw_valid,
  output logic [LANES-1:0] sw_sob,
  output logic [LANES-1:0][8:0] sw_tag,
  output logic [LANES-1:0][9:0] sw_i,
  output logic [LANES-1:0][9:0] sw_q,
  input  logic [LANES-1:0] sw_pop
);

  // lane outputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sw_valid[l] = lane_lit[l] & fifo_valid[lane_beam[l]];
      sw_sob[l] = lane_lit[l] & fifo_sob[lane_beam[l]];
      sw_tag[l] = fifo_tag[lane_beam[l]];
      sw_i[l] = fifo_i[lane_beam[l]];
      sw_q[l] = fifo_q[lane_beam[l]];
    end
  end

  // pops, and drain of beams that no lane carries
  logic [7:0] carried;
  logic [7:0] lane_pop;

  always_comb begin
    carried = '0;
    lane_pop = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_lit[l] && lane_beam[l] == 3'(b)) begin
          carried[b] = 1'b1;
          lane_pop[b] = lane_pop[b] | sw_pop[l];
        end
      end
    end
  end

  assign fifo_pop = lane_pop | (~carried & fifo_valid);

endmodule
