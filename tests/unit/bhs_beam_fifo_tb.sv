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
    return (n % 64 == 0) || (n >= STRESS_FIRST && n < STRESS_LAST && n % 3 == 0);
  endfunction

  function automatic logic [8:0] tag_of(int unsigned n);
    return 9'((n * 7) % 512);
  endfunction

  int unsigned next_sample = 0;
  int valid_rate = 100;
  bit traffic = 1'b0;
  int unsigned chan_edges = 0;
  int unsigned presented_at [int unsigned];

  always @(posedge chan_clk) begin
    chan_edges <= chan_edges + 1;
    if (traffic && ($urandom % 100) < valid_rate) begin
      beam_valid <= 1'b1;
      beam_sob <= is_sob(next_sample);
      beam_tag <= tag_of(next_sample);
      beam_i <= next_sample[9:0];
      beam_q <= next_sample[19:10];
      presented_at[chan_edges + 2] = next_sample;
      next_sample = next_sample + 1;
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

  always @(posedge core_clk) begin
    int unsigned value;
    overflow_total = overflow_total + overflow_increment;
    if (head_valid && head_pop) begin
      value = {12'd0, head_q, head_i};
      popped = popped + 1;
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

  // Chan reset, released at a random point of its cycle; checks that the sample presented at the third chan edge
  // after the release is the first one read.
  task automatic chan_reset_first_edge(realtime length);
    int unsigned release_edge;
    int unsigned expected;
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 100;
    wait_core(20 + $urandom % 20);
    #(real'($urandom % 12000) / 1000.0);
    rst_chan_pin_n = 1'b0;
    barrier = next_sample;
    barrier_from = $realtime + 48.0;
    #(length);
    rst_chan_pin_n = 1'b1;
    release_edge = chan_edges;
    want_first = 1'b1;
    wait_core(60);
    expected = presented_at[release_edge + 3];
    first_edge_checks++;
    if (first_after_reset != expected) begin
      $display("ERROR: first sample after rst_chan_n %0d, expected %0d (edge 3), edge 2 had %0d", first_after_reset,
               expected, presented_at[release_edge + 2]);
      errors++;
    end
  endtask

  // both resets released together; the first sample must be one presented by the 18th clk_chan edge after release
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
    #(CORE_RESET_MIN);
    rst_chan_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    release_edge = chan_edges;
    want_first = 1'b1;
    wait_core(60);
    taken_edge = 0;
    foreach (presented_at[edge_number]) begin
      if (edge_number > release_edge && presented_at[edge_number] == first_after_reset) begin
        taken_edge = edge_number - release_edge;
      end
    end
    latest_both_edge = taken_edge > latest_both_edge ? taken_edge : latest_both_edge;
    if (taken_edge == 0 || taken_edge > 18) begin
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
    have_last = 1'b0;
    traffic = 1'b1;
    valid_rate = 100;
    pop_rate = 30;
    wait_core(700);
    drain_and_check("tag stress", 1'b1);

    // first edge after rst_chan_n at the minimum length
    for (int k = 0; k < 8; k++) begin
      chan_reset_first_edge(CHAN_RESET_MIN);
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
