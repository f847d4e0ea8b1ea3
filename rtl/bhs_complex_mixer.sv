module bhs_complex_mixer (
  input  logic clk,
  input  logic [9:0] sample_i,
  input  logic [9:0] sample_q,
  input  logic [9:0] lo_cos,
  input  logic [9:0] lo_sin,
  output logic [20:0] mix_i,
  output logic [20:0] mix_q
);

  // each product arrives as two rows that add up to it plus 2^19 (modulo 2^21),
  // so the offsets cancel in mix_i and mix_q takes both off
  localparam logic [20:0] BIAS_PAIR = 21'h100000;

  logic [20:0] i_cos_sum;
  logic [20:0] i_cos_carry;
  logic [20:0] q_sin_sum;
  logic [20:0] q_sin_carry;
  logic [20:0] i_sin_sum;
  logic [20:0] i_sin_carry;
  logic [20:0] q_cos_sum;
  logic [20:0] q_cos_carry;

  // partial products and reduction, registered
  bhs_baugh_wooley_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(10),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .PRODUCT_WIDTH(21)
  ) i_cos (
    .clk(clk),
    .a(sample_i),
    .b(lo_cos),
    .row_sum(i_cos_sum),
    .row_carry(i_cos_carry)
  );

  bhs_baugh_wooley_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(10),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .PRODUCT_WIDTH(21)
  ) q_sin (
    .clk(clk),
    .a(sample_q),
    .b(lo_sin),
    .row_sum(q_sin_sum),
    .row_carry(q_sin_carry)
  );

  bhs_baugh_wooley_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(10),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .PRODUCT_WIDTH(21)
  ) i_sin (
    .clk(clk),
    .a(sample_i),
    .b(lo_sin),
    .row_sum(i_sin_sum),
    .row_carry(i_sin_carry)
  );

  bhs_baugh_wooley_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(10),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .PRODUCT_WIDTH(21)
  ) q_cos (
    .clk(clk),
    .a(sample_q),
    .b(lo_cos),
    .row_sum(q_cos_sum),
    .row_carry(q_cos_carry)
  );

  // final adds and complex sum
  always_ff @(posedge clk) begin
    mix_i <= i_cos_sum + i_cos_carry - q_sin_sum - q_sin_carry;
    mix_q <= i_sin_sum + i_sin_carry + q_cos_sum + q_cos_carry - BIAS_PAIR;
  end

endmodule
