module bhs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic meta;
  logic sync;

  // shift mode holds the flops' clear off, so that a reset pin does not disturb the scan chain through them
  assign clear_n = scan_mode | rst_in_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // shift mode holds every reset released
  assign rst_out_n = scan_mode | sync;

endmodule
