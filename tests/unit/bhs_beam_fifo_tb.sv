`timescale 1ns/1ps

module bhs_beam_fifo_tb;

  logic chan_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_chan_pin_n = 1'b1;
  logic rst_core_pin_n = 1'b1;
  logic chan_rst_n;
  logic core_rst_n;
  logic test_enable = 1'b0;

  logic beam_valid = 1'b0;
  logic beam_sob = 1'b0;
  logic [8:0] beam_tag = '0;
  logic [9:0] beam_i = '0;
  logic [9:0] beam_q = '0;
  logic head_valid;
  logic head_sob;
  logic [8:0] head_tag;
  logic [9:0] head_i;
  logic [9:0] head_q;
  logic head_pop = 1'b0;
  logic [1:0] overflow_increment;

  bhs_reset_sync u_chan_reset (
    .clk(chan_clk),
    .rst_in_n(rst_chan_pin_n),
    .scan_mode(1'b0),
    .rst_out_n(chan_rst_n)
  );

  bhs_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(rst_core_pin_n),
    .scan_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  bhs_beam_fifo dut (
    .chan_clk(chan_clk),
    .chan_rst_n(chan_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .beam_valid(beam_valid),
    .beam_sob(beam_sob),
    .beam_tag(beam_tag),
    .beam_i(beam_i),
    .beam_q(beam_q),
    .head_valid(head_valid),
    .head_sob(head_sob),
    .head_tag(head_tag),
    .head_i(head_i),
    .head_q(head_q),
    .head_pop(head_pop),
    .overflow_increment(overflow_increment)
  );

  // clocks with a start phase set by the seed
  real chan_start;

  initial begin
    chan_start = real'($urandom % 12500) / 1000.0;
    #(chan_start);
    forever begin
      #6.25 chan_clk = ~chan_clk;
    end
  end

  initial begin
    forever begin
      #6.0 core_clk = ~core_clk;
    end
  end

  // stimulus: sample n carries n in {q, i}; start of block every 64, and every 3 inside a stress range
  localparam int STRESS_FIRST = 100000;
  localparam int STRESS_LAST = 100600;

  function automatic bit is_sob(int unsigned n);
    return (n % 64 == 0) || (n >= STRESS_FIRST && n < STRESS_LAST && (n - STRESS_FIRST) % 3 == 0);
  endfunction

  function automatic logic [8:0] tag_of(int unsigned n);
    return 9'((n * 7) % 512);
  endfunction

  int unsigned next_sample = 0;
  int valid_rate = 100;
  bit traffic = 1'b0;
  int unsigned chan_edges = 0;
  int unsigned presented_at [int unsigned];
  int unsigned last_presented = 0;

  // Random traffic jumps to the next start of block at the edges listed here, so that the first edge
  // taken after a reset shows in the first sample read.
  bit sob_edges [int unsigned];

  // directed streams: the sample presented at each clk_chan edge, -1 for an idle edge
  int script [$];

  always @(posedge chan_clk) begin
    int step;
    chan_edges <= chan_edges + 1;
    step = -1;
    if (script.size() > 0) begin
      step = script.pop_front();
    end else if (traffic && ($urandom % 100) < valid_rate) begin
      if (sob_edges.exists(chan_edges + 2)) begin
        next_sample = (next_sample + 63) / 64 * 64;
      end
      step = int'(next_sample);
      next_sample = next_sample + 1;
    end
    if (step >= 0) begin
      beam_valid <= 1'b1;
      beam_sob <= is_sob(step);
      beam_tag <= tag_of(step);
      beam_i <= step[9:0];
      beam_q <= step[19:10];
      presented_at[chan_edges + 2] = step;
      last_presented = step;
    end else begin
      beam_valid <= 1'b0;
      beam_sob <= $urandom % 2 == 0;
      beam_tag <= 9'($urandom);
      beam_i <= 10'($urandom);
      beam_q <= 10'($urandom);
    end
  end

  // consumer and checks
  int pop_rate = 100;
  bit have_last = 1'b0;
  int unsigned last_popped = 0;
  longint unsigned gaps = 0;
  longint unsigned overflow_total = 0;
  int unsigned popped = 0;
  int unsigned barrier = 0;
  realtime barrier_from = 0;
  int errors = 0;
  int unsigned first_after_reset = 0;
  bit want_first = 1'b0;
  int first_edge_checks = 0;
  int unsigned latest_both_edge = 0;

  // Unlike last_popped this is kept across phases. Every gap in the samples read must end at a start of
  // block, and so must every reset.
  bit have_previous = 1'b0;
  int unsigned previous = 0;
  bit need_head = 1'b1;
  int headless = 0;

  // directed tests
  bit logging = 1'b0;
  int unsigned written [$];
  longint unsigned counted = 0;

  always @(posedge core_clk) begin
    int unsigned value;
    overflow_total = overflow_total + overflow_increment;
    if (logging) begin
      counted = counted + overflow_increment;
    end
    if (head_valid && head_pop) begin
      value = {12'd0, head_q, head_i};
      popped = popped + 1;
      if (have_previous && value != previous + 1 && !is_sob(value)) begin
        headless++;
        if (headless <= 10) begin
          $display("ERROR %0t: sample %0d read after %0d, without its start of block", $realtime, value, previous);
        end
        errors++;
      end
      if (need_head && $realtime > barrier_from) begin
        if (!is_sob(value)) begin
          $display("ERROR %0t: first sample read after a reset %0d is not a start of block", $realtime, value);
          errors++;
        end
        need_head = 1'b0;
      end
      previous = value;
      have_previous = 1'b1;
      if (logging) begin
        written.push_back(value);
      end
      if (have_last && value <= last_popped) begin
        $display("ERROR %0t: sample %0d after %0d", $realtime, value, last_popped);
        errors++;
      end
      if (have_last && value > last_popped) begin
        gaps = gaps + (value - last_popped - 1);
      end
      if (head_sob != is_sob(value)) begin
        $display("ERROR %0t: sample %0d sob %0b", $realtime, value, head_sob);
        errors++;
      end
      if (head_sob && head_tag != tag_of(value)) begin
        $display("ERROR %0t: sample %0d tag %0d, expected %0d", $realtime, value, head_tag, tag_of(value));
        errors++;
      end
      if ($realtime > barrier_from && value < barrier) begin
        $display("ERROR %0t: sample %0d survived a flush (barrier %0d)", $realtime, value, barrier);
        errors++;
      end
      if (want_first) begin
        first_after_reset = value;
        want_first = 1'b0;
      end
      last_popped = value;
      have_last = 1'b1;
    end
    head_pop <= ($urandom % 100) < pop_rate;
  end

  // Every write lands in its own word and every other word holds, each word being clocked by its own gate.
  // With test_enable high every word takes the pins.
  logic [15:0][20:0] sample_before;
  logic [3:0][8:0] tag_before;
  logic [20:0] sample_written;
  logic [8:0] tag_written;
  logic [3:0] sample_address;
  logic [1:0] tag_address;
  bit sample_write;
  bit tag_write;
  bit scan_edge;
  int sample_writes_checked = 0;
  int tag_writes_checked = 0;
  int scan_edges_checked = 0;

  always @(posedge chan_clk) begin
    sample_before = dut.sample_memory;
    tag_before = dut.tag_memory;
    sample_write = dut.write_enable;
    tag_write = dut.write_enable && dut.pin_sob;
    sample_address = dut.write_address;
    tag_address = dut.tag_write_address;
    sample_written = {dut.pin_sob, dut.pin_i, dut.pin_q};
    tag_written = dut.pin_tag;
    scan_edge = test_enable;
  end

  always @(negedge chan_clk) begin
    sample_writes_checked += int'(sample_write);
    tag_writes_checked += int'(tag_write);
    scan_edges_checked += int'(scan_edge);
    for (int w = 0; w < 16; w++) begin
      logic [20:0] expected;
      expected = (scan_edge || (sample_write && sample_address == 4'(w))) ? sample_written : sample_before[w];
      if (dut.sample_memory[w] !== expected) begin
        $display("ERROR %0t: sample word %0d holds %h, expected %h (write %0b to word %0d, test_enable %0b)", $realtime,
                 w, dut.sample_memory[w], expected, sample_write, sample_address, scan_edge);
        errors++;
      end
    end
    for (int w = 0; w < 4; w++) begin
      logic [8:0] expected;
      expected = (scan_edge || (tag_write && tag_address == 2'(w))) ? tag_written : tag_before[w];
      if (dut.tag_memory[w] !== expected) begin
        $display("ERROR %0t: tag word %0d holds %h, expected %h (write %0b to word %0d, test_enable %0b)", $realtime, w,
                 dut.tag_memory[w], expected, tag_write, tag_address, scan_edge);
        errors++;
      end
    end
  end

  // head_tag may change only at an edge that loads a start of block into the head register
  bit sob_load;
  logic [8:0] tag_held;
  int unsigned sob_loads = 0;
  int unsigned other_loads = 0;
  int unsigned tag_changes = 0;
  int unsigned stray_tag_changes = 0;

  always @(posedge core_clk) begin
    sob_load = dut.head_load && dut.entry[20];
    sob_loads += int'(sob_load);
    other_loads += int'(dut.head_load && !dut.entry[20]);
    tag_held = head_tag;
  end

  always @(negedge core_clk) begin
    if (head_tag !== tag_held) begin
      tag_changes++;
      if (!sob_load) begin
        stray_tag_changes++;
        if (stray_tag_changes <= 5) begin
          $display("ERROR %0t: head_tag changed from %0d to %0d without a start-of-block load", $realtime, tag_held,
                   head_tag);
        end
        errors++;
      end
    end
  end

  localparam realtime CHAN_RESET_MIN = 4 * 12.5 + 12 * 12.0;
  localparam realtime CORE_RESET_MIN = 4 * 12.0 + 4 * 12.5 + 4 * 25.0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain_and_check(string phase, bit exact);
    longint unsigned missing;
    traffic = 1'b0;
    pop_rate = 100;
    wait_core(80);
    if (head_valid) begin
      $display("ERROR %s: fifo not empty after drain", phase);
      errors++;
    end
    missing = gaps;
    if (have_last) begin
      missing = missing + (next_sample - 1 - last_popped);
    end
    if (exact && missing != overflow_total) begin
      $display("ERROR %s: %0d samples missing, %0d counted as overflow", phase, missing, overflow_total);
      errors++;
    end
    $display("%s: %0d popped, %0d missing, %0d overflow", phase, popped, missing, overflow_total);
    gaps = 0;
    overflow_total = 0;
    have_last = 1'b0;
  endtask

  // Chan reset, released at a random point of its cycle. The first sample read must be the first start of
  // block presented from the third chan edge after the release on. With forced starts of block at edges 2
  // to 6 that is the sample of edge 3.
  task automatic chan_reset_first_edge(realtime length, bit forced);
    int unsigned release_edge;
    int unsigned expected_edge;
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 100;
    wait_core(20 + $urandom % 20);
    #(real'($urandom % 12000) / 1000.0);
    rst_chan_pin_n = 1'b0;
    barrier = next_sample;
    barrier_from = $realtime + 48.0;
    need_head = 1'b1;
    #(length);
    rst_chan_pin_n = 1'b1;
    release_edge = chan_edges;
    if (forced) begin
      for (int e = 2; e <= 6; e++) begin
        sob_edges[release_edge + e] = 1'b1;
      end
    end
    want_first = 1'b1;
    wait_core(120);
    expected_edge = release_edge + 3;
    while (presented_at.exists(expected_edge) && !is_sob(presented_at[expected_edge])) begin
      expected_edge++;
    end
    first_edge_checks++;
    if (want_first || first_after_reset != presented_at[expected_edge]) begin
      $display("ERROR: first sample after rst_chan_n %0d, expected %0d (edge %0d), edge 2 had %0d", first_after_reset,
               presented_at[expected_edge], expected_edge - release_edge, presented_at[release_edge + 2]);
      errors++;
    end
  endtask

  // Both resets released together, with a start of block at every edge from 2 to 24. The first sample read
  // must be one presented from the third to the 18th clk_chan edge after the release.
  task automatic both_first_edge();
    int unsigned release_edge;
    int unsigned taken_edge;
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 100;
    wait_core(20 + $urandom % 20);
    #(real'($urandom % 12000) / 1000.0);
    rst_chan_pin_n = 1'b0;
    rst_core_pin_n = 1'b0;
    barrier = next_sample;
    barrier_from = $realtime + 48.0;
    need_head = 1'b1;
    #(CORE_RESET_MIN);
    rst_chan_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    release_edge = chan_edges;
    for (int e = 2; e <= 24; e++) begin
      sob_edges[release_edge + e] = 1'b1;
    end
    want_first = 1'b1;
    wait_core(60);
    taken_edge = 0;
    foreach (presented_at[edge_number]) begin
      if (!want_first && edge_number > release_edge && presented_at[edge_number] == first_after_reset) begin
        taken_edge = edge_number - release_edge;
      end
    end
    latest_both_edge = taken_edge > latest_both_edge ? taken_edge : latest_both_edge;
    if (taken_edge < 3 || taken_edge > 18) begin
      $display("ERROR: first sample after both resets taken at edge %0d", taken_edge);
      errors++;
    end
  endtask

  task automatic reset_pulse(bit chan, bit core, realtime length, bit stall);
    pop_rate = stall ? 0 : 70;
    valid_rate = 60 + $urandom % 41;
    traffic = 1'b1;
    wait_core(5 + $urandom % 40);
    #(real'($urandom % 12500) / 1000.0);
    if (chan) begin
      rst_chan_pin_n = 1'b0;
    end
    if (core) begin
      rst_core_pin_n = 1'b0;
    end
    barrier = next_sample;
    barrier_from = $realtime + 48.0;
    need_head = 1'b1;
    #(length);
    rst_chan_pin_n = 1'b1;
    if (core) begin
      barrier = next_sample;
    end
    rst_core_pin_n = 1'b1;
    pop_rate = 40 + $urandom % 61;
    wait_core(60 + $urandom % 60);
  endtask

  // one reset overlapping the end of the other by a little
  task automatic overlap_pulse(bit chan_first, realtime overlap, bit stall);
    pop_rate = stall ? 0 : 70;
    valid_rate = 100;
    traffic = 1'b1;
    wait_core(20 + $urandom % 20);
    #(real'($urandom % 12500) / 1000.0);
    if (chan_first) begin
      rst_chan_pin_n = 1'b0;
    end else begin
      rst_core_pin_n = 1'b0;
    end
    barrier = next_sample;
    barrier_from = $realtime + 48.0;
    need_head = 1'b1;
    #(CORE_RESET_MIN - overlap);
    if (chan_first) begin
      rst_core_pin_n = 1'b0;
    end else begin
      rst_chan_pin_n = 1'b0;
    end
    #(overlap);
    if (chan_first) begin
      rst_chan_pin_n = 1'b1;
    end else begin
      rst_core_pin_n = 1'b1;
    end
    barrier = next_sample;
    #(CORE_RESET_MIN);
    rst_chan_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    barrier = next_sample;
    pop_rate = 40 + $urandom % 61;
    wait_core(100 + $urandom % 60);
  endtask

  // directed streams
  function automatic void add_block(int unsigned first, int length);
    for (int k = 0; k < length; k++) begin
      script.push_back(int'(first) + k);
    end
  endfunction

  function automatic void add_idle(int edges);
    repeat (edges) script.push_back(-1);
  endfunction

  function automatic void expect_block(ref int unsigned expected [$], input int unsigned first, input int length);
    for (int k = 0; k < length; k++) begin
      expected.push_back(first + k);
    end
  endfunction

  task automatic begin_directed();
    traffic = 1'b0;
    pop_rate = 100;
    wait_core(40);
    written.delete();
    counted = 0;
    logging = 1'b1;
  endtask

  // samples read and overflow count against the expected ones
  task automatic end_directed(string name, int unsigned expected [$], longint unsigned expected_count);
    int mismatch;
    wait (script.size() == 0);
    pop_rate = 100;
    wait_core(80);
    logging = 1'b0;
    mismatch = -1;
    for (int k = 0; k < written.size() || k < expected.size(); k++) begin
      if (mismatch < 0 && (k >= written.size() || k >= expected.size() || written[k] != expected[k])) begin
        mismatch = k;
      end
    end
    if (mismatch >= 0) begin
      $display("ERROR %s: %0d samples read, %0d expected, first difference at %0d: read %0d, expected %0d", name,
               written.size(), expected.size(), mismatch, mismatch < written.size() ? written[mismatch] : 0,
               mismatch < expected.size() ? expected[mismatch] : 0);
      errors++;
    end
    if (counted != expected_count) begin
      $display("ERROR %s: %0d counted as overflow, expected %0d", name, counted, expected_count);
      errors++;
    end
  endtask

  int directed_runs = 0;

  // Five one-sample blocks fill the head register and the four-entry tag queue while the consumer waits.
  // The start of the next block is lost to the full tag queue, and the consumer resumes at once, so that
  // the other 63 samples of the block would find room in the sample FIFO.
  task automatic tag_queue_loss(int unsigned base);
    int unsigned expected [$];
    int headless_read;
    begin_directed();
    pop_rate = 0;
    for (int k = 0; k < 5; k++) begin
      add_block(base + 64 * k, 1);
      add_idle(3);
    end
    add_idle(20);
    for (int k = 5; k < 9; k++) begin
      add_block(base + 64 * k, 64);
      add_idle(3);
    end
    wait (last_presented == base + 320);
    @(posedge chan_clk);
    #1 pop_rate = 100;
    for (int k = 0; k < 5; k++) begin
      expected.push_back(base + 64 * k);
    end
    for (int k = 6; k < 9; k++) begin
      expect_block(expected, base + 64 * k, 64);
    end
    end_directed("tag queue loss", expected, 64);
    headless_read = 0;
    foreach (written[k]) begin
      headless_read += int'(written[k] > base + 320 && written[k] < base + 384);
    end
    $display("tag queue loss: %0d of the 63 headless samples read, %0d read (%0d expected), %0d counted (64 expected)",
             headless_read, written.size(), expected.size(), counted);
    directed_runs++;
  endtask

  // The consumer waits while blocks stream in, so sample 17 of the first block finds the FIFO full (sample 0
  // in the head register, 1 to 16 in the words). The consumer resumes when the sample at resume_at is
  // presented. Every sample from the loss up to the first start of block that finds room is counted.
  task automatic fifo_loss(int unsigned base, int resume_at, int first_whole);
    int unsigned expected [$];
    int headless_read;
    begin_directed();
    pop_rate = 0;
    for (int k = 0; k < 4; k++) begin
      add_block(base + 64 * k, 64);
      add_idle(3);
    end
    wait (last_presented == base + resume_at);
    #1 pop_rate = 100;
    expect_block(expected, base, 17);
    for (int k = first_whole; k < 4; k++) begin
      expect_block(expected, base + 64 * k, 64);
    end
    end_directed("fifo loss", expected, 64 * first_whole - 17);
    headless_read = 0;
    foreach (written[k]) begin
      headless_read += int'(written[k] >= base + 17 && written[k] < base + 64 * first_whole);
    end
    $display("fifo loss, consumer back at %0d: %0d of %0d discards read, %0d read (%0d expected), %0d counted (%0d expected)",
             resume_at, headless_read, 64 * first_whole - 17, written.size(), expected.size(), counted,
             64 * first_whole - 17);
    directed_runs++;
  endtask

  // A reset falls after sample at of the second block, and that block streams on past the release. With
  // prompt set, the third block instead starts at the first edge that the port must take.
  int unsigned cut_taken [2] = '{0, 0};
  int unsigned cut_read [2] = '{0, 0};
  int unsigned later_read [2] = '{0, 0};
  longint unsigned reset_counted [2] = '{0, 0};

  task automatic reset_in_block(bit core, int unsigned base, int at, bit prompt);
    int unsigned expected [$];
    int unsigned open_edge;
    int unsigned kept;
    string name;
    name = core ? "rst_core_n in mid-block" : "rst_chan_n in mid-block";
    begin_directed();
    for (int k = 0; k < 4; k++) begin
      add_block(base + 64 * k, 64);
      add_idle(3);
    end
    wait (last_presented == base + 64 + at);
    @(posedge chan_clk);
    #(1.0 + real'($urandom % 8000) / 1000.0);
    if (core) begin
      rst_core_pin_n = 1'b0;
    end else begin
      rst_chan_pin_n = 1'b0;
    end
    barrier = base + 64 + at + 1;
    barrier_from = $realtime + 48.0;
    need_head = 1'b1;
    #(core ? CORE_RESET_MIN : CHAN_RESET_MIN);
    if (core) begin
      rst_core_pin_n = 1'b1;
      @(posedge core_rst_n);
      open_edge = chan_edges + 4;
    end else begin
      rst_chan_pin_n = 1'b1;
      open_edge = chan_edges + 3;
    end

    // the script entry taken at the next edge is presented at the edge after it
    if (prompt) begin
      while (script.size() > open_edge - chan_edges - 2) begin
        void'(script.pop_back());
      end
      add_block(base + 128, 64);
      add_idle(3);
      add_block(base + 192, 64);
    end

    wait (script.size() == 0);
    wait_core(80);
    if (prompt && presented_at[open_edge] != base + 128) begin
      $display("ERROR %s: next block not presented at the first edge taken", name);
      errors++;
    end
    for (int unsigned e = open_edge; presented_at.exists(e) && presented_at[e] < base + 128; e++) begin
      cut_taken[core]++;
    end
    kept = 0;
    foreach (written[k]) begin
      if (written[k] >= base + 64 && written[k] < base + 128) begin
        if (written[k] > base + 64 + at) begin
          cut_read[core]++;
        end else begin
          kept++;
        end
      end
      later_read[core] += int'(written[k] >= base + 128);
    end
    expect_block(expected, base, 64);
    expect_block(expected, base + 64, kept);
    expect_block(expected, base + 128, 128);
    end_directed(name, expected, 0);
    reset_counted[core] += counted;
    directed_runs++;
  endtask

  // Short blocks, each with a new tag, so that the tag word after the head's start of block is written while
  // the rest of the block is loaded into the head register.
  task automatic head_tag_loads(int unsigned base);
    int unsigned expected [$];
    int unsigned sob_loads_before;
    int unsigned other_loads_before;
    int unsigned changes_before;
    int unsigned stray_before;
    begin_directed();
    pop_rate = 90;
    sob_loads_before = sob_loads;
    other_loads_before = other_loads;
    changes_before = tag_changes;
    stray_before = stray_tag_changes;
    for (int k = 0; k < 24; k++) begin
      add_block(base + 64 * k, 8);
      add_idle(2);
      expect_block(expected, base + 64 * k, 8);
    end
    end_directed("head tag", expected, 0);
    $display("head tag: %0d block loads, %0d other loads, %0d changes, %0d stray, %0d read (%0d expected), %0d counted",
             sob_loads - sob_loads_before, other_loads - other_loads_before, tag_changes - changes_before,
             stray_tag_changes - stray_before, written.size(), expected.size(), counted);
    if (stray_tag_changes != stray_before) begin
      $display("ERROR head tag: %0d changes without a start-of-block load", stray_tag_changes - stray_before);
      errors++;
    end
    if (sob_loads - sob_loads_before != 24 || other_loads - other_loads_before != 24 * 7) begin
      $display("ERROR head tag: loads not seen as expected");
      errors++;
    end
    directed_runs++;
  endtask

  initial begin
    // both resets from a random start state
    #0.5;
    rst_chan_pin_n = 1'b0;
    rst_core_pin_n = 1'b0;
    #(CORE_RESET_MIN + real'($urandom % 10000) / 1000.0);
    rst_core_pin_n = 1'b1;
    rst_chan_pin_n = 1'b1;
    wait_core(40);

    if ($isunknown({head_valid, head_sob, overflow_increment, dut.read_pointer, dut.write_pointer, dut.flush_done})) begin
      $display("ERROR: unknown state after reset");
      errors++;
    end

    // The simulator applies no reset level at time zero, so counts from the first edges are dropped.
    overflow_total = 0;

    // plain traffic with stalls and overflow, then the tag queue under stress
    traffic = 1'b1;
    for (int k = 0; k < 40; k++) begin
      valid_rate = 50 + $urandom % 51;
      pop_rate = (k % 5 == 4) ? 0 : 50 + $urandom % 51;
      wait_core(100 + $urandom % 200);
    end
    drain_and_check("traffic", 1'b1);
    next_sample = STRESS_FIRST;
    last_popped = STRESS_FIRST - 1;
    have_last = 1'b1;
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 30;
    wait_core(700);
    drain_and_check("tag stress", 1'b1);

    // first edge after rst_chan_n at the minimum length
    for (int k = 0; k < 8; k++) begin
      chan_reset_first_edge(CHAN_RESET_MIN, k % 2 == 0);
    end
    for (int k = 0; k < 8; k++) begin
      both_first_edge();
    end
    $display("both resets: first sample at clk_chan edge %0d after release at the latest", latest_both_edge);
    drain_and_check("first edge", 1'b0);

    // each reset alone and both together, at random offsets, with the fifo full or moving
    for (int k = 0; k < 60; k++) begin
      reset_pulse(1'b1, 1'b0, CHAN_RESET_MIN, k % 3 == 0);
      reset_pulse(1'b0, 1'b1, CORE_RESET_MIN, k % 3 == 1);
      reset_pulse(1'b1, 1'b1, CORE_RESET_MIN, k % 3 == 2);
    end
    drain_and_check("resets", 1'b0);

    for (int k = 0; k < 60; k++) begin
      overlap_pulse(k % 2 == 0, real'(k) * 1.7 + 0.3, k % 4 < 2);
    end
    drain_and_check("overlapping resets", 1'b0);

    // traffic must be whole again after the resets
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 100;
    wait_core(400);
    gaps = 0;
    overflow_total = 0;
    wait_core(400);
    drain_and_check("after resets", 1'b1);

    // directed losses, resets in mid-block and head tag loads
    tag_queue_loss(200000);
    fifo_loss(204096, 40, 1);
    fifo_loss(208192, 74, 2);
    for (int k = 0; k < 4; k++) begin
      reset_in_block(1'b0, 212288 + 4096 * k, 8 + $urandom % 17, k % 2 == 1);
    end
    $display("rst_chan_n in mid-block: %0d cut-block samples from edge 3, %0d read, %0d of 512 after them read, %0d counted",
             cut_taken[0], cut_read[0], later_read[0], reset_counted[0]);
    for (int k = 0; k < 4; k++) begin
      reset_in_block(1'b1, 228672 + 4096 * k, 8 + $urandom % 17, k % 2 == 1);
    end
    $display("rst_core_n in mid-block: %0d cut-block samples from edge R+4, %0d read, %0d of 512 after them read, %0d counted",
             cut_taken[1], cut_read[1], later_read[1], reset_counted[1]);
    head_tag_loads(245056);

    // test_enable opens every word gate, so every word takes the pins
    @(posedge chan_clk);
    #1 test_enable = 1'b1;
    repeat (4) @(posedge chan_clk);
    #1 test_enable = 1'b0;
    repeat (2) @(posedge chan_clk);
    $display("storage: %0d sample and %0d tag writes checked, %0d edges with test_enable", sample_writes_checked,
             tag_writes_checked, scan_edges_checked);
    if (sample_writes_checked == 0 || tag_writes_checked == 0 || scan_edges_checked != 4) begin
      $display("ERROR: storage writes not seen");
      errors++;
    end

    if (directed_runs != 12 || cut_taken[0] == 0 || cut_taken[1] == 0) begin
      $display("ERROR: %0d directed tests ran", directed_runs);
      errors++;
    end
    if (first_edge_checks != 8) begin
      $display("ERROR: %0d first-edge checks ran", first_edge_checks);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bhs_beam_fifo_tb");
    end else begin
      $display("FAIL bhs_beam_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
