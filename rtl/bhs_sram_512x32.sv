module bhs_sram_512x32 (
  input  logic rst_n,
  input  logic test_enable,
  input  logic clk0,
  input  logic cs0,
  input  logic we0,
  input  logic [8:0] addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic clk1,
  input  logic cs1,
  input  logic [8:0] addr1,
  output logic [31:0] rdata1
);

  // A port stays in its last access until its next rising edge, so each port gate passes the access edge and
  // the edge after it. One edge with the port deselected also follows the end of reset.
  logic selected0_q;
  logic after_reset0;
  logic selected1_q;
  logic after_reset1;
  logic port0_clk;
  logic port1_clk;

  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      selected0_q <= 1'b0;
      after_reset0 <= 1'b1;
    end else begin
      selected0_q <= cs0;
      after_reset0 <= 1'b0;
    end
  end

  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) begin
      selected1_q <= 1'b0;
      after_reset1 <= 1'b1;
    end else begin
      selected1_q <= cs1;
      after_reset1 <= 1'b0;
    end
  end

  bhs_clock_gate u_port0_gate (
    .clk(clk0),
    .enable(cs0 | selected0_q | after_reset0),
    .test_enable(test_enable),
    .gated_clk(port0_clk)
  );

  bhs_clock_gate u_port1_gate (
    .clk(clk1),
    .enable(cs1 | selected1_q | after_reset1),
    .test_enable(test_enable),
    .gated_clk(port1_clk)
  );

  // read data follow the falling edge after the address edge
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(port0_clk),
    .csb0(~cs0),
    .web0(~we0),
    .wmask0(4'hf),
    .addr0(addr0),
    .din0(wdata0),
    .dout0(rdata0),
    .clk1(port1_clk),
    .csb1(~cs1),
    .addr1(addr1),
    .dout1(rdata1)
  );

endmodule
