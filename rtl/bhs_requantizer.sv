module bhs_requantizer (
  input  logic clk,
  input  logic [20:0] value,
  input  logic [15:0] scale,
  input  logic [4:0] shift,
  output logic [7:0] result
);

  // value times scale needs 37 bits, and the rounding term can carry it into a 38th
  logic [37:0] product_sum;
  logic [37:0] product_carry;
  logic [4:0] shift_product;
  logic [37:0] rounding;
  logic signed [37:0] rounded;
  logic [4:0] shift_rounded;
  logic signed [37:0] shifted;
  logic in_range;

  // multiply, registered after the reduction
  bhs_baugh_wooley_multiplier #(
    .A_WIDTH(21),
    .B_WIDTH(16),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0),
    .PRODUCT_WIDTH(38)
  ) multiplier (
    .clk(clk),
    .a(value),
    .b(scale),
    .row_sum(product_sum),
    .row_carry(product_carry)
  );

  always_ff @(posedge clk) begin
    shift_product <= shift;
  end

  // rounding add, halves toward plus infinity (Arithmetic, section 6.1.4)
  // The rows add up to the product plus 2^36, so bits 37 and 36 of the
  // rounding term are set to take that off modulo 2^38.
  always_comb begin
    rounding = {2'b11, 36'd0};
    if (shift_product != 5'd0) begin
      rounding[{1'b0, shift_product} - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rounded <= product_sum + product_carry + rounding;
    shift_rounded <= shift_product;
  end

  // shift and clamp
  assign shifted = rounded >>> shift_rounded;
  assign in_range = shifted[37:7] == '0 || shifted[37:7] == '1;

  always_ff @(posedge clk) begin
    if (in_range) begin
      result <= shifted[7:0];
    end else if (shifted[37]) begin
      result <= 8'h80;
    end else begin
      result <= 8'h7f;
    end
  end

endmodule
