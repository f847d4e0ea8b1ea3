module bhs_context_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic port0_select,
  input  logic port0_write,
  input  logic [7:0] port0_address,
  input  logic [63:0] port0_wdata,
  output logic [63:0] port0_rdata,
  input  logic port1_select,
  input  logic [7:0] port1_address,
  output logic [63:0] port1_rdata
);

  // low word
  bhs_sram_256x32 u_low (
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clk0(clk),
    .cs0(port0_select),
    .we0(port0_write),
    .addr0(port0_address),
    .wdata0(port0_wdata[31:0]),
    .rdata0(port0_rdata[31:0]),
    .clk1(clk),
    .cs1(port1_select),
    .addr1(port1_address),
    .rdata1(port1_rdata[31:0])
  );

  // high word
  bhs_sram_256x32 u_high (
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clk0(clk),
    .cs0(port0_select),
    .we0(port0_write),
    .addr0(port0_address),
    .wdata0(port0_wdata[63:32]),
    .rdata0(port0_rdata[63:32]),
    .clk1(clk),
    .cs1(port1_select),
    .addr1(port1_address),
    .rdata1(port1_rdata[63:32])
  );

endmodule
