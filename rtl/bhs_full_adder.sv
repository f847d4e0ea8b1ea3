module bhs_full_adder (
  input  logic a,
  input  logic b,
  input  logic carry_in,
  output logic sum,
  output logic carry
);

  assign sum = a ^ b ^ carry_in;
  assign carry = (a & b) | (a & carry_in) | (b & carry_in);

endmodule
