module bhs_symbol_writer (
  input  logic clk,
  input  logic core_rst_n,

  // lane output, from the lane's last pipeline registers
  input  logic out_valid,
  input  logic [15:0] out_sample,
  input  logic [8:0] out_position,
  input  logic [1:0] out_rate,
  input  logic [8:0] out_tag,
  input  logic [7:0] out_index,
  input  logic out_abort,
  output logic writer_busy,

  // lane buffer port 0 (cs0, we0, addr0, wdata0)
  output logic buffer_select,
  output logic buffer_write,
  output logic [8:0] buffer_address,
  output logic [31:0] buffer_wdata,

  // to the output arbiter: a pulse for each symbol whose last word is
  // written, with its descriptor held until the next symbol starts
  output logic symbol_done,
  output logic [1:0] symbol_rate,
  output logic [8:0] symbol_tag,
  output logic [7:0] symbol_index,

  // from the output arbiter: next word it reads, with a wrap bit
  input  logic [9:0] release_pointer,

  output logic event_symbol_dropped
);

  logic assembling;
  logic [9:0] write_pointer;
  logic [9:0] commit_pointer;
  logic [15:0] even_sample;
  logic word_pending;
  logic word_trailing;

  logic start;
  logic continuing;
  logic odd_sample;
  logic buffer_full;
  logic word_write;
  logic drop;
  logic [8:0] last_position;
  logic complete;
  logic rewind;

  // framing
  assign start = out_valid && out_position == 9'd0;
  assign continuing = assembling && out_valid && !out_abort && out_position != 9'd0;
  assign odd_sample = continuing && out_position[0];
  assign last_position = {symbol_rate == 2'd3, symbol_rate[1], symbol_rate != 2'd0, 6'h3f};

  // space check against the read pointer
  assign buffer_full = write_pointer[8:0] == release_pointer[8:0] && write_pointer[9] != release_pointer[9];
  assign word_write = odd_sample && !buffer_full;
  assign drop = odd_sample && buffer_full;
  assign complete = word_write && out_position == last_position;

  // abort, drop or early restart
  assign rewind = drop || (assembling && (out_abort || start));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assembling <= 1'b0;
      write_pointer <= '0;
      commit_pointer <= '0;
      word_pending <= 1'b0;
      word_trailing <= 1'b0;
      symbol_done <= 1'b0;
      symbol_rate <= '0;
      symbol_tag <= '0;
      symbol_index <= '0;
      event_symbol_dropped <= 1'b0;
    end else begin
      assembling <= start || (assembling && !out_abort && !drop && !complete);

      if (word_write) begin
        write_pointer <= write_pointer + 10'd1;
      end else if (rewind) begin
        write_pointer <= commit_pointer;
      end

      if (complete) begin
        commit_pointer <= write_pointer + 10'd1;
      end

      if (start) begin
        symbol_rate <= out_rate;
        symbol_tag <= out_tag;
        symbol_index <= out_index;
      end

      word_pending <= word_write;
      word_trailing <= word_pending;
      symbol_done <= complete;
      event_symbol_dropped <= drop;
    end
  end

  // sample pairing
  always_ff @(posedge clk) begin
    if (start || (continuing && !out_position[0])) begin
      even_sample <= out_sample;
    end
    if (word_write) begin
      buffer_address <= write_pointer[8:0];
      buffer_wdata <= {out_sample, even_sample};
    end
  end

  assign buffer_select = word_pending;
  assign buffer_write = word_pending;

  // keep the clock one edge past the last write so that port 0 registers a
  // deselect, because a port stopped on a write still collides with port-1 reads of that word
  assign writer_busy = assembling || word_pending || word_trailing || symbol_done || event_symbol_dropped;

endmodule
