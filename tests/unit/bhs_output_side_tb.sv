`timescale 1ns/1ps

module bhs_output_side_tb #(
  parameter int LANES = 4
);

  localparam int BUFFER_WORDS = 512;

  typedef enum int {
    READY_HIGH,
    READY_TOGGLE,
    READY_RANDOM,
    READY_BURSTS,
    READY_LOW_UNTIL_DROP
  } ready_mode_t;

  typedef enum int {
    RATE_FIXED,
    RATE_RANDOM
  } rate_mode_t;

  typedef struct packed {
    int seq;
    int rate;
    int tag;
    int index;
    bit complete;
    bit dropped;
    bit aborted;
  } symbol_entry_t;

  // clocks and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  always #6 core_clk = ~core_clk;

  initial begin
    #1 core_rst_n = 1'b0;
  end

  // lane side
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_enable = '0;
  logic [LANES-1:0] out_valid = '0;
  logic [LANES-1:0] out_abort = '0;
  logic [15:0] out_sample [LANES];
  logic [8:0] out_position [LANES];
  logic [1:0] out_rate [LANES];
  logic [8:0] out_tag [LANES];
  logic [7:0] out_index [LANES];
  logic [LANES-1:0] writer_busy;
  logic [LANES-1:0] event_symbol_dropped;

  logic [LANES-1:0] write_select;
  logic [LANES-1:0] write_enable;
  logic [8:0] write_address [LANES];
  logic [31:0] write_data [LANES];

  logic [LANES-1:0] symbol_done;
  logic [LANES-1:0][1:0] symbol_rate;
  logic [LANES-1:0][8:0] symbol_tag;
  logic [LANES-1:0][7:0] symbol_index;
  logic [LANES-1:0][9:0] release_pointer;

  logic [LANES-1:0] read_select;
  logic [LANES-1:0][8:0] read_address;
  logic [LANES-1:0][31:0] read_data;

  // stream
  logic [63:0] sym_data;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [2:0] sym_lane;
  logic [8:0] sym_tag;
  logic [7:0] sym_index;
  logic sym_ready = 1'b0;
  logic [LANES-1:0] event_symbol_sent;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bhs_clock_gate u_gate (
      .clk(core_clk),
      .enable(lane_enable[l] || writer_busy[l]),
      .test_enable(1'b0),
      .gated_clk(lane_clk[l])
    );

    bhs_symbol_writer u_writer (
      .clk(lane_clk[l]),
      .core_rst_n(core_rst_n),
      .out_valid(out_valid[l]),
      .out_sample(out_sample[l]),
      .out_position(out_position[l]),
      .out_rate(out_rate[l]),
      .out_tag(out_tag[l]),
      .out_index(out_index[l]),
      .out_abort(out_abort[l]),
      .writer_busy(writer_busy[l]),
      .buffer_select(write_select[l]),
      .buffer_write(write_enable[l]),
      .buffer_address(write_address[l]),
      .buffer_wdata(write_data[l]),
      .symbol_done(symbol_done[l]),
      .symbol_rate(symbol_rate[l]),
      .symbol_tag(symbol_tag[l]),
      .symbol_index(symbol_index[l]),
      .release_pointer(release_pointer[l]),
      .event_symbol_dropped(event_symbol_dropped[l])
    );

    bhs_sram_512x32 u_buffer (
      .rst_n(core_rst_n),
      .test_enable(1'b0),
      .clk0(lane_clk[l]),
      .cs0(write_select[l]),
      .we0(write_enable[l]),
      .addr0(write_address[l]),
      .wdata0(write_data[l]),
      .rdata0(),
      .clk1(core_clk),
      .cs1(read_select[l]),
      .addr1(read_address[l]),
      .rdata1(read_data[l])
    );
  end

  bhs_output_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_enable(1'b0),
    .symbol_done(symbol_done),
    .symbol_rate(symbol_rate),
    .symbol_tag(symbol_tag),
    .symbol_index(symbol_index),
    .release_pointer(release_pointer),
    .buffer_select(read_select),
    .buffer_address(read_address),
    .buffer_rdata(read_data),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_lane(sym_lane),
    .sym_tag(sym_tag),
    .sym_index(sym_index),
    .sym_ready(sym_ready),
    .event_symbol_sent(event_symbol_sent)
  );

  // scenario settings
  ready_mode_t ready_mode = READY_HIGH;
  rate_mode_t rate_mode = RATE_FIXED;
  int fixed_rate = 0;
  int active_lanes = LANES;
  int symbols_per_lane = 0;
  int packet_symbols = 1000000;
  int packet_gap = 0;
  int abort_every = 0;
  int random_gaps = 0;
  int lane_skew = 0;
  int burst_low = 0;
  int burst_high = 0;

  // scenario state
  int errors = 0;
  int cycle = 0;
  logic run_lanes = 1'b0;
  logic [LANES-1:0] lane_finished = '0;
  // sized to a power of two, because with three lanes the simulator let the
  // queues of different lanes overwrite each other
  symbol_entry_t scoreboard [8][$];
  int next_seq [LANES];
  int out_beat [LANES];
  int sent_symbols [LANES];
  int sent_events [LANES];
  int dropped_events [LANES];
  int dropped_marked [LANES];
  int aborted_symbols [LANES];
  longint complete_words [LANES];
  longint sent_words [LANES];
  longint max_backlog [LANES];
  int lane_edges [LANES];
  int beats_sent = 0;
  int first_sample_cycle = -1;
  int last_sample_cycle = 0;
  int last_beat_cycle = 0;
  int first_beat_cycle = -1;
  logic seen_drop = 1'b0;
  int reset_cycle = 0;
  logic first_edge_check = 1'b0;
  int gated_cycles = 0;

  // sample being presented to each writer
  int current_seq [LANES];
  int current_position [LANES];
  int taken_seq [LANES];
  int started_seq [LANES];
  int taken_position [LANES];

  function automatic logic [15:0] sample_value(int lane, int seq, int position);
    logic [31:0] mixed;
    mixed = (32'(lane) << 26) ^ (32'(seq) << 10) ^ 32'(position);
    mixed = mixed * 32'h9e3779b1;
    mixed = mixed ^ (mixed >> 15);
    return mixed[31:16];
  endfunction

  // the monitor pops finished symbols, so entries are found by sequence number
  function automatic bit mark_symbol(int lane, int seq, bit aborted);
    for (int i = 0; i < scoreboard[lane].size(); i++) begin
      if (scoreboard[lane][i].seq == seq) begin
        if (aborted) begin
          scoreboard[lane][i].aborted = 1'b1;
        end else if (!scoreboard[lane][i].dropped && !scoreboard[lane][i].aborted) begin
          scoreboard[lane][i].complete = 1'b1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int symbol_beats(int rate);
    return (64 << rate) / 4;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ready patterns
  int ready_phase = 0;

  always @(posedge core_clk) begin
    ready_phase <= ready_phase + 1;
    case (ready_mode)
      READY_HIGH: sym_ready <= 1'b1;
      READY_TOGGLE: sym_ready <= ready_phase[0];
      READY_RANDOM: sym_ready <= 1'($urandom_range(0, 1));
      READY_BURSTS: sym_ready <= (ready_phase % (burst_low + burst_high)) >= burst_low;
      READY_LOW_UNTIL_DROP: sym_ready <= seen_drop;
      default: sym_ready <= 1'b1;
    endcase
  end

  // lane drivers
  for (genvar l = 0; l < LANES; l++) begin : g_drive
    initial begin
      out_sample[l] = '0;
      out_position[l] = '0;
      out_rate[l] = '0;
      out_tag[l] = '0;
      out_index[l] = '0;
      current_seq[l] = -1;
      current_position[l] = 0;
      next_seq[l] = 0;
    end

    always begin
      int rate;
      int length;
      int cut_at;
      int cut_kind;
      int block_count;
      symbol_entry_t item;
      logic abort_pending;

      wait (run_lanes);
      if (l < active_lanes) begin
        repeat (l * lane_skew) @(posedge core_clk);
        block_count = 0;
        abort_pending = 1'b0;
        for (int s = 0; s < symbols_per_lane; s++) begin
          rate = rate_mode == RATE_FIXED ? fixed_rate : $urandom_range(0, 3);
          length = 64 << rate;
          cut_at = -1;
          cut_kind = 0;
          if (abort_every != 0 && s % abort_every == abort_every - 1) begin
            cut_at = $urandom_range(1, length - 2);
            cut_kind = s == symbols_per_lane - 1 ? 0 : $urandom_range(0, 2);
          end
          item.seq = next_seq[l];
          item.rate = rate;
          item.tag = (l * 37 + next_seq[l] * 5) % 512;
          item.index = next_seq[l] % 256;
          item.complete = 1'b0;
          item.dropped = 1'b0;
          item.aborted = 1'b0;
          scoreboard[l].push_back(item);
          next_seq[l] = next_seq[l] + 1;

          for (int position = 0; position < length; position++) begin
            // full rate: 64 samples, then the two swap cycles
            if (block_count == 64) begin
              out_valid[l] <= 1'b0;
              out_abort[l] <= abort_pending;
              abort_pending = 1'b0;
              current_seq[l] <= -1;
              @(posedge core_clk);
              out_abort[l] <= 1'b0;
              @(posedge core_clk);
              block_count = 0;
            end
            if (random_gaps != 0) begin
              while ($urandom_range(0, 99) < random_gaps) begin
                out_valid[l] <= 1'b0;
                out_abort[l] <= abort_pending;
                abort_pending = 1'b0;
                current_seq[l] <= -1;
                @(posedge core_clk);
                out_abort[l] <= 1'b0;
              end
            end
            lane_enable[l] <= 1'b1;
            out_valid[l] <= 1'b1;
            out_abort[l] <= abort_pending;
            abort_pending = 1'b0;
            out_sample[l] <= sample_value(l, item.seq, position);
            out_position[l] <= 9'(position);
            out_rate[l] <= 2'(rate);
            out_tag[l] <= 9'(item.tag);
            out_index[l] <= 8'(item.index);
            current_seq[l] <= item.seq;
            current_position[l] <= position;
            if (position == 0) begin
              started_seq[l] = item.seq;
            end
            if (first_sample_cycle < 0) begin
              first_sample_cycle = cycle;
            end
            @(posedge core_clk);
            block_count = block_count + 1;
            if (position == cut_at) begin
              break;
            end
          end

          if (cut_at >= 0) begin
            // kind 0: abort alone, 1: abort with the next start, 2: restart without abort
            void'(mark_symbol(l, item.seq, 1'b1));
            aborted_symbols[l] = aborted_symbols[l] + 1;
            if (cut_kind == 0) begin
              out_valid[l] <= 1'b0;
              out_abort[l] <= 1'b1;
              current_seq[l] <= -1;
              @(posedge core_clk);
              out_abort[l] <= 1'b0;
            end else if (cut_kind == 1) begin
              abort_pending = 1'b1;
            end
          end else begin
            if (mark_symbol(l, item.seq, 1'b0)) begin
              complete_words[l] = complete_words[l] + length / 2;
            end
          end
          last_sample_cycle = cycle;

          // idle between packets so the lane clock can stop
          if (packet_gap != 0 && s % packet_symbols == packet_symbols - 1) begin
            out_valid[l] <= 1'b0;
            out_abort[l] <= abort_pending;
            abort_pending = 1'b0;
            lane_enable[l] <= 1'b0;
            current_seq[l] <= -1;
            repeat (packet_gap) @(posedge core_clk);
            block_count = 0;
          end
        end
      end
      out_valid[l] <= 1'b0;
      out_abort[l] <= 1'b0;
      lane_enable[l] <= 1'b0;
      current_seq[l] <= -1;
      @(posedge core_clk);
      lane_finished[l] = 1'b1;
      wait (!run_lanes);
      lane_finished[l] = 1'b0;
    end

    always @(posedge lane_clk[l]) begin
      lane_edges[l] = lane_edges[l] + 1;
    end
  end

  // stream monitor
  logic hold_check = 1'b0;
  logic [63:0] held_data;
  logic [21:0] held_info;
  logic [LANES-1:0] sent_expected = '0;

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_beat();
    int lane;
    int beat;
    int beats;
    symbol_entry_t head;
    logic [15:0] expected;
    lane = int'(sym_lane);
    if (lane >= active_lanes) begin
      fail($sformatf("beat from idle lane %0d", lane));
      return;
    end
    while (scoreboard[lane].size() != 0 && (scoreboard[lane][0].dropped || scoreboard[lane][0].aborted)) begin
      void'(scoreboard[lane].pop_front());
    end
    if (scoreboard[lane].size() == 0) begin
      fail($sformatf("lane %0d beat with no symbol expected", lane));
      return;
    end
    head = scoreboard[lane][0];
    if (!head.complete) begin
      fail($sformatf("lane %0d seq %0d leaves before it is complete", lane, head.seq));
    end
    beat = out_beat[lane];
    beats = symbol_beats(head.rate);
    if (sym_first !== (beat == 0) || sym_last !== (beat == beats - 1)) begin
      fail($sformatf("lane %0d seq %0d beat %0d: first %0b last %0b", lane, head.seq, beat, sym_first, sym_last));
    end
    if (sym_tag !== 9'(head.tag) || sym_index !== 8'(head.index)) begin
      fail($sformatf("lane %0d seq %0d: tag %0d index %0d, expected %0d %0d", lane, head.seq, sym_tag, sym_index, head.tag, head.index));
    end
    for (int k = 0; k < 4; k++) begin
      expected = sample_value(lane, head.seq, 4 * beat + k);
      if (sym_data[16 * k +: 16] !== expected) begin
        fail($sformatf("lane %0d seq %0d beat %0d sample %0d: %h, expected %h", lane, head.seq, beat, k, sym_data[16 * k +: 16], expected));
      end
    end
    sent_words[lane] = sent_words[lane] + 2;
    beats_sent = beats_sent + 1;
    last_beat_cycle = cycle;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    if (beat == beats - 1) begin
      out_beat[lane] = 0;
      sent_symbols[lane] = sent_symbols[lane] + 1;
      void'(scoreboard[lane].pop_front());
      sent_expected[lane] = 1'b1;
    end else begin
      out_beat[lane] = beat + 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (sym_valid) begin
        fail("stream valid in reset");
      end
      for (int l = 0; l < LANES; l++) begin
        if (sent_expected[l]) begin
          sent_events[l] = sent_events[l] + 1;
        end
      end
      hold_check <= 1'b0;
      sent_expected = '0;
    end else begin
      // events follow one cycle after the last beat
      for (int l = 0; l < LANES; l++) begin
        if (event_symbol_sent[l] != sent_expected[l]) begin
          fail($sformatf("lane %0d event_symbol_sent %0b, expected %0b", l, event_symbol_sent[l], sent_expected[l]));
        end
        if (event_symbol_sent[l]) begin
          sent_events[l] = sent_events[l] + 1;
        end
      end
      sent_expected = '0;

      if ($isunknown({sym_valid, sym_first, sym_last, sym_lane, sym_tag, sym_index, event_symbol_sent, event_symbol_dropped, writer_busy, read_select, write_select})) begin
        fail("control output unknown");
      end
      if (hold_check && {sym_valid, sym_data, sym_first, sym_last, sym_lane, sym_tag, sym_index} != {1'b1, held_data, held_info}) begin
        fail("stream changed while ready was low");
      end
      hold_check <= sym_valid && !sym_ready;
      held_data <= sym_data;
      held_info <= {sym_first, sym_last, sym_lane, sym_tag, sym_index};

      if (sym_valid && sym_ready) begin
        check_beat();
      end
    end
  end

  // drop monitor: the event follows the sample that found the buffer full
  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      longint backlog;
      int assembled;
      if (core_rst_n && event_symbol_dropped[l]) begin
        dropped_events[l] = dropped_events[l] + 1;
        seen_drop = 1'b1;
        for (int i = 0; i < scoreboard[l].size(); i++) begin
          if (scoreboard[l][i].seq == taken_seq[l]) begin
            if (scoreboard[l][i].complete) begin
              // the drop was on the last word, so the symbol never completed
              scoreboard[l][i].complete = 1'b0;
              complete_words[l] = complete_words[l] - (32 << scoreboard[l][i].rate);
            end
            scoreboard[l][i].dropped = 1'b1;
            dropped_marked[l] = dropped_marked[l] + 1;
          end
        end
        backlog = complete_words[l] - sent_words[l];
        assembled = (taken_position[l] - 1) / 2;
        if (backlog + assembled < BUFFER_WORDS - 8 || backlog + assembled > BUFFER_WORDS + 12) begin
          fail($sformatf("lane %0d dropped at %0d words held", l, backlog + assembled));
        end
      end
      backlog = complete_words[l] - sent_words[l];
      if (backlog > max_backlog[l]) begin
        max_backlog[l] = backlog;
      end
      taken_seq[l] <= out_valid[l] && lane_clk_enabled(l) ? current_seq[l] : -1;
      taken_position[l] <= current_position[l];
    end
  end

  function automatic bit lane_clk_enabled(int l);
    return lane_enable[l] || writer_busy[l];
  endfunction

  // scenario runner
  task automatic reset_block();
    core_rst_n = 1'b0;
    run_lanes = 1'b0;
    repeat (3) @(posedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      scoreboard[l].delete();
      out_beat[l] = 0;
      sent_symbols[l] = 0;
      sent_events[l] = 0;
      dropped_events[l] = 0;
      dropped_marked[l] = 0;
      aborted_symbols[l] = 0;
      complete_words[l] = 0;
      sent_words[l] = 0;
      max_backlog[l] = 0;
      lane_edges[l] = 0;
    end
    beats_sent = 0;
    first_sample_cycle = -1;
    first_beat_cycle = -1;
    reset_cycle = cycle;
    seen_drop = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_edge_check = 1'b1;
  endtask

  // lane 0 starts in the first cycle after the release
  always @(posedge core_clk) begin
    if (first_edge_check) begin
      first_edge_check <= 1'b0;
      if (active_lanes > 0 && random_gaps == 0 && !(out_valid[0] && current_position[0] == 0)) begin
        fail("lane 0 missed the first edge after reset");
      end
    end
  end

  // reset in mid-traffic: whatever the block holds is lost, and the symbol
  // whose first sample meets the first edge after the release is kept
  int reset_at = -1;
  int reset_length = 3;
  int resets_done = 0;

  always @(negedge core_clk) begin
    if (reset_at >= 0 && cycle >= reset_at) begin
      reset_at = -1;
      core_rst_n = 1'b0;
      repeat (reset_length) @(negedge core_clk);
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < scoreboard[l].size(); i++) begin
          if (!scoreboard[l][i].aborted && !scoreboard[l][i].dropped && scoreboard[l][i].seq <= started_seq[l]
              && !(out_valid[l] && current_position[l] == 0 && scoreboard[l][i].seq == current_seq[l])) begin
            scoreboard[l][i].aborted = 1'b1;
            scoreboard[l][i].complete = 1'b0;
            aborted_symbols[l] = aborted_symbols[l] + 1;
          end
        end
        out_beat[l] = 0;
        complete_words[l] = 0;
        sent_words[l] = 0;
      end
      resets_done = resets_done + 1;
      core_rst_n = 1'b1;
    end
  end

  function automatic int pending_symbols();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < scoreboard[l].size(); i++) begin
        if (scoreboard[l][i].complete && !scoreboard[l][i].dropped && !scoreboard[l][i].aborted) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // expected_drops: 0 none, -1 any, n exactly n in all
  task automatic run_scenario(string name, int expected_drops, int drain_limit);
    int errors_before;
    int drops;
    int sent;
    int drain_cycles;
    int gated;
    errors_before = errors;
    reset_block();
    run_lanes = 1'b1;
    wait (&lane_finished);
    drain_cycles = 0;
    while ((pending_symbols() != 0 || sym_valid || (|writer_busy)) && drain_cycles < 20000) begin
      @(posedge core_clk);
      drain_cycles = drain_cycles + 1;
    end
    repeat (4) @(posedge core_clk);
    run_lanes = 1'b0;
    wait (lane_finished == '0);

    drops = 0;
    sent = 0;
    gated = 0;
    for (int l = 0; l < LANES; l++) begin
      drops = drops + dropped_events[l];
      sent = sent + sent_symbols[l];
      if (dropped_events[l] != dropped_marked[l]) begin
        fail($sformatf("lane %0d: %0d drop events, %0d symbols matched", l, dropped_events[l], dropped_marked[l]));
      end
      if (sent_events[l] != sent_symbols[l]) begin
        fail($sformatf("lane %0d: %0d sent events, %0d symbols sent", l, sent_events[l], sent_symbols[l]));
      end
      if (l < active_lanes && sent_symbols[l] + dropped_events[l] + aborted_symbols[l] != symbols_per_lane) begin
        fail($sformatf("lane %0d: %0d sent, %0d dropped, %0d aborted of %0d", l, sent_symbols[l], dropped_events[l], aborted_symbols[l], symbols_per_lane));
      end
      if (out_beat[l] != 0) begin
        fail($sformatf("lane %0d stopped inside a symbol", l));
      end
      if (l < active_lanes) begin
        gated = gated + cycle - reset_cycle - lane_edges[l];
      end
    end
    gated_cycles = gated;
    if (pending_symbols() != 0) begin
      fail($sformatf("%0d symbols never left", pending_symbols()));
    end
    if (expected_drops == 0 && drops != 0) begin
      fail($sformatf("%0d symbols dropped, none expected", drops));
    end
    if (expected_drops > 0 && drops != expected_drops) begin
      fail($sformatf("%0d symbols dropped, %0d expected", drops, expected_drops));
    end
    if (drain_limit > 0 && last_beat_cycle - last_sample_cycle > drain_limit) begin
      fail($sformatf("last beat %0d cycles after the last sample, limit %0d", last_beat_cycle - last_sample_cycle, drain_limit));
    end
    $display("%s lanes %0d  sent %4d  dropped %3d  beats %6d  cycles %6d  beats/cycle %5.3f  backlog %3d words  drain %4d  %s",
      errors == errors_before ? "ok    " : "FAILED", active_lanes, sent, drops, beats_sent, last_beat_cycle - first_beat_cycle + 1,
      real'(beats_sent) / real'(last_beat_cycle - first_beat_cycle + 1), max_backlog_all(),
      last_beat_cycle - last_sample_cycle, name);
  endtask

  function automatic longint max_backlog_all();
    longint result;
    result = 0;
    for (int l = 0; l < LANES; l++) begin
      if (max_backlog[l] > result) begin
        result = max_backlog[l];
      end
    end
    return result;
  endfunction

  task automatic defaults();
    ready_mode = READY_HIGH;
    rate_mode = RATE_FIXED;
    fixed_rate = 0;
    active_lanes = LANES;
    symbols_per_lane = 0;
    packet_symbols = 1000000;
    packet_gap = 0;
    abort_every = 0;
    random_gaps = 0;
    lane_skew = 0;
    burst_low = 0;
    burst_high = 0;
  endtask

  initial begin
    int seed;
    int most;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    most = LANES < 4 ? LANES : 4;

    for (int lanes = 2; lanes <= most; lanes++) begin
      defaults();
      active_lanes = lanes;
      symbols_per_lane = 24;
      run_scenario("sf6 ready high", 0, 200);

      defaults();
      active_lanes = lanes;
      fixed_rate = 3;
      symbols_per_lane = 4;
      run_scenario("sf9 ready high", 0, 600);
    end

    defaults();
    ready_mode = READY_TOGGLE;
    active_lanes = 2;
    symbols_per_lane = 20;
    run_scenario("sf6 ready toggling", 0, 0);

    defaults();
    ready_mode = READY_TOGGLE;
    active_lanes = 2;
    fixed_rate = 3;
    symbols_per_lane = 3;
    run_scenario("sf9 ready toggling", 0, 0);

    defaults();
    ready_mode = READY_RANDOM;
    rate_mode = RATE_RANDOM;
    active_lanes = LANES;
    symbols_per_lane = 12;
    random_gaps = 30;
    run_scenario("mixed sf ready random", -1, 0);

    defaults();
    ready_mode = READY_BURSTS;
    burst_low = 1500;
    burst_high = 700;
    active_lanes = LANES;
    symbols_per_lane = 40;
    lane_skew = 17;
    run_scenario("sf6 ready low bursts", -1, 0);

    defaults();
    ready_mode = READY_BURSTS;
    burst_low = 1200;
    burst_high = 1500;
    active_lanes = most;
    fixed_rate = 3;
    symbols_per_lane = 5;
    run_scenario("sf9 ready low bursts", -1, 0);

    defaults();
    ready_mode = READY_LOW_UNTIL_DROP;
    active_lanes = 1;
    symbols_per_lane = 24;
    run_scenario("sf6 overflow", 1, 0);

    defaults();
    ready_mode = READY_LOW_UNTIL_DROP;
    active_lanes = 1;
    fixed_rate = 3;
    symbols_per_lane = 5;
    run_scenario("sf9 overflow", 1, 0);

    defaults();
    rate_mode = RATE_RANDOM;
    active_lanes = most;
    symbols_per_lane = 16;
    abort_every = 3;
    run_scenario("aborts", 0, 600);

    defaults();
    rate_mode = RATE_RANDOM;
    active_lanes = most;
    symbols_per_lane = 9;
    packet_symbols = 3;
    packet_gap = 400;
    lane_skew = 50;
    run_scenario("gated lane clocks", 0, 600);
    if (gated_cycles < 1000) begin
      fail($sformatf("lane clocks stopped for only %0d cycles", gated_cycles));
    end

    defaults();
    ready_mode = READY_RANDOM;
    active_lanes = most;
    symbols_per_lane = 30;
    reset_at = cycle + 900;
    run_scenario("sf6 reset in traffic", -1, 0);

    defaults();
    rate_mode = RATE_RANDOM;
    active_lanes = most;
    symbols_per_lane = 20;
    lane_skew = 23;
    reset_at = cycle + 700 + $urandom_range(0, 500);
    reset_length = 5;
    run_scenario("mixed sf reset in traffic", 0, 600);
    reset_at = -1;
    if (resets_done != 2) begin
      fail($sformatf("%0d resets in traffic, 2 expected", resets_done));
    end

    if (LANES >= 4) begin
      defaults();
      active_lanes = 4;
      symbols_per_lane = 200;
      run_scenario("throughput sf6 4 lanes", 0, 200);

      defaults();
      active_lanes = 4;
      fixed_rate = 3;
      symbols_per_lane = 24;
      run_scenario("throughput sf9 4 lanes", 0, 600);

      defaults();
      active_lanes = 4;
      rate_mode = RATE_RANDOM;
      symbols_per_lane = 40;
      lane_skew = 29;
      run_scenario("throughput mixed 4 lanes", 0, 600);
    end

    if (errors == 0) begin
      $display("PASS bhs_output_side_tb, LANES %0d, seed %0d", LANES, seed);
    end else begin
      $display("FAIL bhs_output_side_tb, LANES %0d, seed %0d: %0d errors", LANES, seed, errors);
      $fatal(1, "output side bench failed");
    end
    $finish;
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      aborted_symbols[l] = 0;
      lane_edges[l] = 0;
      taken_seq[l] = -1;
      started_seq[l] = -1;
      taken_position[l] = 0;
    end
  end

endmodule
