module bhs_chirp_nco (
  input  logic clk,
  input  logic rst_n,
  input  logic restore,
  input  logic [13:0] restore_phase,
  input  logic [8:0] restore_position,
  input  logic [1:0] restore_rate,
  input  logic [9:0] restore_offset,
  input  logic symbol_start,
  input  logic advance,
  input  logic [1:0] rate,
  input  logic [9:0] freq_offset,
  output logic [9:0] lo_address,
  output logic [13:0] saved_phase
);

  logic [15:0] phase;
  logic [15:0] phase_step;
  logic [15:0] phase_next;
  logic [15:0] chirp_step;
  logic [15:0] step_next;
  logic [15:0] start_step;
  logic [15:0] restore_position_step;
  logic [15:0] restore_step;

  // the step register holds f(n) plus the frequency offset, so the loop adds two terms only
  assign phase_next = phase + phase_step;

  // downchirp falls by 2^(16-SF) a sample and wraps to 0x8000 at each symbol start by itself
  assign chirp_step = 16'h0400 >> rate;
  assign step_next = phase_step - chirp_step;
  assign start_step = bhs_pkg::F_START + {{6{freq_offset[9]}}, freq_offset};

  // frequency at the restored position, 0x8000 - (n << (16-SF))
  assign restore_position_step = {7'd0, restore_position} << (4'd10 - {2'd0, restore_rate});
  assign restore_step = bhs_pkg::F_START - restore_position_step + {{6{restore_offset[9]}}, restore_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restore) begin
      phase <= {restore_phase, 2'b00};
    end else if (advance) begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= bhs_pkg::F_START;
    end else if (restore) begin
      phase_step <= restore_step;
    end else if (symbol_start) begin
      phase_step <= start_step;
    end else if (advance) begin
      phase_step <= step_next;
    end
  end

  assign lo_address = phase[15:6];
  assign saved_phase = phase[15:2];

endmodule
