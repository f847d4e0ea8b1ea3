module bhs_beam_fifo (
  input  logic chan_clk,
  input  logic chan_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // beam port pins, taken at the third clk_chan edge after rst_chan_n rises
  input  logic beam_valid,
  input  logic beam_sob,
  input  logic [8:0] beam_tag,
  input  logic [9:0] beam_i,
  input  logic [9:0] beam_q,

  // registered head on core_clk, valid from the 4th to 6th clk_core edge after the pin edge
  output logic head_valid,
  output logic head_sob,
  output logic [8:0] head_tag,
  output logic [9:0] head_i,
  output logic [9:0] head_q,
  input  logic head_pop,

  // samples lost to a full fifo or tag queue and samples discarded after a loss, 0 to 3 a cycle
  output logic [1:0] overflow_increment
);

  localparam int FLUSH_CYCLES = 8;

  function automatic logic [4:0] gray_to_binary5(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int k = 3; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_address4(input logic [4:0] gray);
    logic [3:0] address;
    address[3] = gray[4] ^ gray[3];
    for (int k = 2; k >= 0; k--) begin
      address[k] = address[k+1] ^ gray[k];
    end
    return address;
  endfunction

  function automatic logic [4:0] next_gray5(input logic [4:0] gray);
    logic [4:0] binary;
    binary = gray_to_binary5(gray) + 5'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary4(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int k = 2; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  function automatic logic [3:0] next_gray4(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary4(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray_to_binary3(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [1:0] gray_address2(input logic [2:0] gray);
    logic [1:0] address;
    address[1] = gray[2] ^ gray[1];
    address[0] = address[1] ^ gray[0];
    return address;
  endfunction

  function automatic logic [2:0] next_gray3(input logic [2:0] gray);
    logic [2:0] binary;
    binary = gray_to_binary3(gray) + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  // crossing signals
  logic [4:0] write_pointer;
  logic [2:0] tag_write_pointer;
  logic [3:0] overflow_gray;
  logic flush_done;
  logic [4:0] read_pointer;
  logic [2:0] tag_read_pointer;
  logic flush_ack;

  logic [4:0] read_pointer_chan;
  logic [2:0] tag_read_pointer_chan;
  logic flush_ack_chan;
  logic core_down_chan;
  logic chan_down_chan;

  logic [4:0] write_pointer_core;
  logic [2:0] tag_write_pointer_core;
  logic [3:0] overflow_gray_core;
  logic chan_up_core;
  logic core_down_core;

  // the synchronizers have no reset, so they keep tracking the far side through a reset of their own side
  bhs_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk(chan_clk),
    .rst_n(1'b1),
    .d(read_pointer),
    .q(read_pointer_chan)
  );

  bhs_sync #(.WIDTH(3)) u_tag_read_pointer_sync (
    .clk(chan_clk),
    .rst_n(1'b1),
    .d(tag_read_pointer),
    .q(tag_read_pointer_chan)
  );

  bhs_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk(chan_clk),
    .rst_n(1'b1),
    .d(flush_ack),
    .q(flush_ack_chan)
  );

  bhs_sync #(.WIDTH(1)) u_core_down_sync (
    .clk(chan_clk),
    .rst_n(1'b1),
    .d(~core_rst_n),
    .q(core_down_chan)
  );

  bhs_sync #(.WIDTH(1)) u_chan_down_sync (
    .clk(chan_clk),
    .rst_n(1'b1),
    .d(~chan_rst_n),
    .q(chan_down_chan)
  );

  bhs_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(write_pointer),
    .q(write_pointer_core)
  );

  bhs_sync #(.WIDTH(3)) u_tag_write_pointer_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(tag_write_pointer),
    .q(tag_write_pointer_core)
  );

  bhs_sync #(.WIDTH(4)) u_overflow_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(overflow_gray),
    .q(overflow_gray_core)
  );

  bhs_sync #(.WIDTH(1)) u_chan_up_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(flush_done),
    .q(chan_up_core)
  );

  bhs_sync #(.WIDTH(1)) u_core_down_local_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(~core_rst_n),
    .q(core_down_core)
  );

  // pin registers
  logic pin_valid;
  logic pin_sob;
  logic [8:0] pin_tag;
  logic [9:0] pin_i;
  logic [9:0] pin_q;

  always_ff @(posedge chan_clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      pin_valid <= 1'b0;
      pin_sob <= 1'b0;
    end else begin
      pin_valid <= beam_valid;
      pin_sob <= beam_sob;
    end
  end

  always_ff @(posedge chan_clk) begin
    pin_tag <= beam_tag;
    pin_i <= beam_i;
    pin_q <= beam_q;
  end

  // write side
  logic sample_full;
  logic tag_full;
  logic write_open;
  logic blocked;
  logic discarding;
  logic discard_counted;
  logic offered;
  logic write_enable;
  logic lost;
  logic discarded;
  logic count_lost;
  logic clear_pointers;
  logic [3:0] write_address;
  logic [1:0] tag_write_address;

  assign sample_full = write_pointer == {~read_pointer_chan[4:3], read_pointer_chan[2:0]};
  assign tag_full = tag_write_pointer == {~tag_read_pointer_chan[2:1], tag_read_pointer_chan[0]};
  assign write_open = flush_done & ~core_down_chan;
  assign blocked = sample_full | (pin_sob & tag_full);
  // while discarding, only a start of block is offered to the fifo
  assign offered = pin_valid & write_open & (~discarding | pin_sob);
  assign write_enable = offered & ~blocked;
  assign lost = offered & blocked;
  assign discarded = pin_valid & write_open & discarding & ~pin_sob;
  assign count_lost = lost | (discarded & discard_counted);
  assign clear_pointers = chan_down_chan & core_down_chan;
  assign write_address = gray_address4(write_pointer);
  assign tag_write_address = gray_address2(tag_write_pointer);

  // The port discards samples from a loss, and from either reset, up to the next start of block that it
  // writes, so that no block enters without its head. Discards that follow a loss are counted; those that
  // follow a reset are not.
  always_ff @(posedge chan_clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      discarding <= 1'b1;
      discard_counted <= 1'b0;
    end else if (!write_open) begin
      discarding <= 1'b1;
      discard_counted <= 1'b0;
    end else if (lost) begin
      discarding <= 1'b1;
      discard_counted <= 1'b1;
    end else if (write_enable && pin_sob) begin
      discarding <= 1'b0;
      discard_counted <= 1'b0;
    end
  end

  // The write-side pointers have no reset. They hold through a chan reset alone and return to zero
  // only while both sides are in reset.
  always_ff @(posedge chan_clk) begin
    if (clear_pointers) begin
      write_pointer <= '0;
      tag_write_pointer <= '0;
      overflow_gray <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= next_gray5(write_pointer);
      end
      if (write_enable && pin_sob) begin
        tag_write_pointer <= next_gray3(tag_write_pointer);
      end
      if (count_lost) begin
        overflow_gray <= next_gray4(overflow_gray);
      end
    end
  end

  // flush handshake, chan side
  always_ff @(posedge chan_clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      flush_done <= 1'b0;
    end else if (flush_ack_chan) begin
      flush_done <= 1'b1;
    end
  end

  // storage, each word on a clock gate of its own that its write opens, since a word holds for a whole lap
  // each word is a register of its own generate block, gathered into packed vectors for the read side
  logic [15:0][20:0] sample_memory;
  logic [3:0][8:0] tag_memory;

  for (genvar word = 0; word < 16; word++) begin : g_sample_word
    logic word_clk;

    bhs_clock_gate u_word_gate (
      .clk(chan_clk),
      .enable(write_enable && write_address == 4'(word)),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    logic [20:0] sample_word;

    always_ff @(posedge word_clk) begin
      sample_word <= {pin_sob, pin_i, pin_q};
    end

    assign sample_memory[word] = sample_word;
  end

  for (genvar word = 0; word < 4; word++) begin : g_tag_word
    logic word_clk;

    bhs_clock_gate u_word_gate (
      .clk(chan_clk),
      .enable(write_enable && pin_sob && tag_write_address == 2'(word)),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    logic [8:0] tag_word;

    always_ff @(posedge word_clk) begin
      tag_word <= pin_tag;
    end

    assign tag_memory[word] = tag_word;
  end

  // flush handshake, core side
  logic [FLUSH_CYCLES-1:0] flush_stages;
  logic flushing;

  // The read side keeps copying the write pointer for FLUSH_CYCLES cycles after its own reset ends,
  // so it still follows a write pointer that the chan side clears late.
  always_ff @(posedge core_clk) begin
    if (core_down_core) begin
      flush_stages <= '0;
      flush_ack <= 1'b0;
    end else begin
      flush_stages <= {flush_stages[FLUSH_CYCLES-2:0], ~chan_up_core};
      flush_ack <= &flush_stages;
    end
  end

  assign flushing = core_down_core | (~chan_up_core & ~flush_ack);

  // read side
  logic [3:0] read_address;
  logic [1:0] tag_read_address;
  logic [20:0] entry;
  logic fifo_empty;
  logic head_load;

  assign read_address = gray_address4(read_pointer);
  assign tag_read_address = gray_address2(tag_read_pointer);
  assign entry = sample_memory[read_address];
  assign fifo_empty = read_pointer == write_pointer_core;
  assign head_load = ~flushing & ~fifo_empty & (~head_valid | head_pop);

  always_ff @(posedge core_clk) begin
    if (flushing) begin
      read_pointer <= write_pointer_core;
      tag_read_pointer <= tag_write_pointer_core;
    end else if (head_load) begin
      read_pointer <= next_gray5(read_pointer);
      if (entry[20]) begin
        tag_read_pointer <= next_gray3(tag_read_pointer);
      end
    end
  end

  // head register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_sob <= 1'b0;
    end else if (flushing) begin
      head_valid <= 1'b0;
      head_sob <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_sob <= entry[20];
    end else if (head_pop) begin
      head_valid <= 1'b0;
      head_sob <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_i <= entry[19:10];
      head_q <= entry[9:0];
    end
  end

  // The tag is taken only with a start of block, whose tag word was written with it and has been stable
  // since the write pointer that covers it was synchronized.
  always_ff @(posedge core_clk) begin
    if (head_load && entry[20]) begin
      head_tag <= tag_memory[tag_read_address];
    end
  end

  // overflow count
  logic [3:0] overflow_binary;
  logic [3:0] overflow_seen;
  logic [3:0] overflow_difference;
  logic [1:0] overflow_step;

  assign overflow_binary = gray_to_binary4(overflow_gray_core);
  assign overflow_difference = overflow_binary - overflow_seen;
  assign overflow_step = (overflow_difference > 4'd3) ? 2'd3 : overflow_difference[1:0];

  // The count follows the chan side without counting while either side is in reset, because the chan
  // side may clear it then. A larger difference is taken over several cycles, so no count is lost.
  always_ff @(posedge core_clk) begin
    if (flushing) begin
      overflow_seen <= overflow_binary;
    end else begin
      overflow_seen <= overflow_seen + {2'b00, overflow_step};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_increment <= 2'd0;
    end else if (flushing) begin
      overflow_increment <= 2'd0;
    end else begin
      overflow_increment <= overflow_step;
    end
  end

endmodule
