module bhs_output_arbiter #(
  parameter int LANES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_enable,

  // symbol writers: complete symbols in, read pointers out
  input  logic [LANES-1:0] symbol_done,
  input  logic [LANES-1:0][1:0] symbol_rate,
  input  logic [LANES-1:0][8:0] symbol_tag,
  input  logic [LANES-1:0][7:0] symbol_index,
  output logic [LANES-1:0][9:0] release_pointer,

  // lane buffer port 1 (cs1, addr1, rdata1)
  output logic [LANES-1:0] buffer_select,
  output logic [LANES-1:0][8:0] buffer_address,
  input  logic [LANES-1:0][31:0] buffer_rdata,

  // symbol stream
  output logic [63:0] sym_data,
  output logic sym_valid,
  output logic sym_first,
  output logic sym_last,
  output logic [2:0] sym_lane,
  output logic [8:0] sym_tag,
  output logic [7:0] sym_index,
  input  logic sym_ready,

  output logic [LANES-1:0] event_symbol_sent,
  output logic event_stream_stall
);

  // a 512-word buffer holds at most 16 complete SF 6 symbols
  localparam int QUEUE_DEPTH = 16;

  // a beat holds a slot for four cycles from its grant to the edge that takes it,
  // and the grant sees only registered state, so five slots keep one beat a cycle
  localparam int BEAT_SLOTS = 5;
  // four skid entries, so the skid pointers wrap on their own
  localparam int SKID_DEPTH = BEAT_SLOTS - 1;

  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic first;
    logic last;
    logic [LANE_BITS-1:0] lane;
    logic [8:0] tag;
    logic [7:0] index;
  } beat_info_t;

  typedef struct packed {
    beat_info_t info;
    logic [63:0] data;
  } beat_t;

  // descriptor queues
  // each entry is a register of its own generate block, gathered into packed vectors for the heads
  logic [LANES-1:0][QUEUE_DEPTH-1:0][1:0] queue_rate;
  logic [LANES-1:0][QUEUE_DEPTH-1:0][8:0] queue_tag;
  logic [LANES-1:0][QUEUE_DEPTH-1:0][7:0] queue_index;
  logic [4:0] queue_head [LANES];
  logic [4:0] queue_tail [LANES];

  logic [LANES-1:0] queue_pending;
  logic [1:0] head_rate [LANES];
  logic [8:0] head_tag [LANES];
  logic [7:0] head_index [LANES];

  // read side
  logic [9:0] read_pointer [LANES];
  logic [6:0] beat_count [LANES];
  logic [LANES-1:0] last_beat;
  logic [LANES-1:0] odd_select;
  logic [LANE_BITS-1:0] previous_grant;
  logic [2:0] beats_held;

  logic transfer;
  logic room;
  logic [LANES-1:0] eligible;
  logic grant_valid;
  logic [LANES-1:0] grant_select;
  logic [LANE_BITS-1:0] grant_lane;
  beat_info_t grant_info;

  // read pipeline
  logic [LANES-1:0] read_issued;
  logic [31:0] read_word [LANES];
  logic [31:0] low_word;
  logic [31:0] stage2_word;
  logic [31:0] stage3_word;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  beat_info_t stage1_info;
  beat_info_t stage2_info;
  beat_info_t stage3_info;
  beat_t arrival;

  // skid buffer
  beat_t skid [SKID_DEPTH];
  beat_t skid_out;
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [2:0] skid_count;
  logic output_load;
  logic from_skid;
  logic from_arrival;
  logic skid_push;

  // queue heads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queue_pending[l] = queue_head[l] != queue_tail[l];
      head_rate[l] = queue_rate[l][queue_head[l][3:0]];
      head_tag[l] = queue_tag[l][queue_head[l][3:0]];
      head_index[l] = queue_index[l][queue_head[l][3:0]];
      last_beat[l] = beat_count[l] == {head_rate[l] == 2'd3, head_rate[l][1], head_rate[l] != 2'd0, 4'hf};
    end
  end

  // grant
  // the pin's ready only steers the stream registers; the grant waits on registered state
  assign transfer = sym_valid && sym_ready;
  assign room = beats_held != 3'(BEAT_SLOTS);

  // a lane reading the odd word of its beat waits a cycle
  assign eligible = queue_pending & ~odd_select;

  // round robin, starting after the previous grant
  always_comb begin
    grant_valid = 1'b0;
    grant_select = '0;
    grant_lane = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int k = 1; k <= LANES; k++) begin
        if (previous_grant == LANE_BITS'(p) && !grant_valid && room && eligible[(p + k) % LANES]) begin
          grant_valid = 1'b1;
          grant_select[(p + k) % LANES] = 1'b1;
          grant_lane = LANE_BITS'((p + k) % LANES);
        end
      end
    end
  end

  always_comb begin
    grant_info = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant_select[l]) begin
        grant_info.first = beat_count[l] == 7'd0;
        grant_info.last = last_beat[l];
        grant_info.lane = LANE_BITS'(l);
        grant_info.tag = head_tag[l];
        grant_info.index = head_index[l];
      end
    end
  end

  // buffer reads: even word in the grant cycle, odd word in the next
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      buffer_select[l] = grant_select[l] || odd_select[l];
      buffer_address[l] = read_pointer[l][8:0];
      release_pointer[l] = read_pointer[l];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        queue_head[l] <= '0;
        queue_tail[l] <= '0;
        read_pointer[l] <= '0;
        beat_count[l] <= '0;
      end
      odd_select <= '0;
      previous_grant <= LANE_BITS'(LANES - 1);
      beats_held <= '0;
      read_issued <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (symbol_done[l]) begin
          queue_tail[l] <= queue_tail[l] + 5'd1;
        end
        if (buffer_select[l]) begin
          read_pointer[l] <= read_pointer[l] + 10'd1;
        end
        if (grant_select[l] && last_beat[l]) begin
          beat_count[l] <= '0;
          queue_head[l] <= queue_head[l] + 5'd1;
        end else if (grant_select[l]) begin
          beat_count[l] <= beat_count[l] + 7'd1;
        end
      end

      if (grant_valid) begin
        previous_grant <= grant_lane;
      end

      if (grant_valid && !transfer) begin
        beats_held <= beats_held + 3'd1;
      end else if (!grant_valid && transfer) begin
        beats_held <= beats_held - 3'd1;
      end

      odd_select <= grant_select;
      read_issued <= buffer_select;
      stage1_valid <= grant_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // descriptor storage, each entry on a clock gate of its own that its write opens, since an entry holds for a
  // whole lap of its queue
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clk;

      bhs_clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(symbol_done[l] && queue_tail[l][3:0] == 4'(entry)),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      logic [1:0] entry_rate;
      logic [8:0] entry_tag;
      logic [7:0] entry_index;

      always_ff @(posedge entry_clk) begin
        entry_rate <= symbol_rate[l];
        entry_tag <= symbol_tag[l];
        entry_index <= symbol_index[l];
      end

      assign queue_rate[l][entry] = entry_rate;
      assign queue_tag[l][entry] = entry_tag;
      assign queue_index[l][entry] = entry_index;
    end
  end

  // read data arrive after the falling edge, so each lane's word goes
  // straight into its own register and the lane mux comes a cycle later
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (read_issued[l]) begin
        read_word[l] <= buffer_rdata[l];
      end
    end
  end

  // beat assembly
  always_comb begin
    stage2_word = read_word[0];
    stage3_word = read_word[0];
    for (int l = 1; l < LANES; l++) begin
      if (stage2_info.lane == LANE_BITS'(l)) begin
        stage2_word = read_word[l];
      end
      if (stage3_info.lane == LANE_BITS'(l)) begin
        stage3_word = read_word[l];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_valid) begin
      stage1_info <= grant_info;
    end
    stage2_info <= stage1_info;
    stage3_info <= stage2_info;
    if (stage2_valid) begin
      low_word <= stage2_word;
    end
  end

  assign arrival.info = stage3_info;
  assign arrival.data = {stage3_word, low_word};

  // stream register and skid buffer
  always_comb begin
    skid_out = skid[0];
    for (int i = 1; i < SKID_DEPTH; i++) begin
      if (skid_head == 2'(i)) begin
        skid_out = skid[i];
      end
    end
  end

  assign output_load = !sym_valid || transfer;
  assign from_skid = output_load && skid_count != 3'd0;
  assign from_arrival = output_load && skid_count == 3'd0 && stage3_valid;
  assign skid_push = stage3_valid && !from_arrival;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_first <= 1'b0;
      sym_last <= 1'b0;
      sym_lane <= '0;
      sym_tag <= '0;
      sym_index <= '0;
      event_symbol_sent <= '0;
      event_stream_stall <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (from_skid) begin
        skid_head <= skid_head + 2'd1;
      end
      if (skid_push && !from_skid) begin
        skid_count <= skid_count + 3'd1;
      end else if (!skid_push && from_skid) begin
        skid_count <= skid_count - 3'd1;
      end

      if (output_load) begin
        sym_valid <= skid_count != 3'd0 || stage3_valid;
      end
      if (from_skid) begin
        sym_data <= skid_out.data;
        sym_first <= skid_out.info.first;
        sym_last <= skid_out.info.last;
        sym_lane <= 3'(skid_out.info.lane);
        sym_tag <= skid_out.info.tag;
        sym_index <= skid_out.info.index;
      end else if (from_arrival) begin
        sym_data <= arrival.data;
        sym_first <= arrival.info.first;
        sym_last <= arrival.info.last;
        sym_lane <= 3'(arrival.info.lane);
        sym_tag <= arrival.info.tag;
        sym_index <= arrival.info.index;
      end

      for (int l = 0; l < LANES; l++) begin
        event_symbol_sent[l] <= transfer && sym_last && sym_lane == 3'(l);
      end

      // the pin's ready already ends the worst setup path, so it only feeds this flop
      event_stream_stall <= sym_valid && !sym_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_push) begin
      skid[skid_tail] <= arrival;
    end
  end

endmodule
