`timescale 1ns/1ps

module muscatine_bhs_tb;
  import bhs_model_pkg::*;

  // the lane count is read from the ID register, so arrays are sized for the largest legal value
  localparam int MAX_LANES = 5;
  localparam int MAX_HOPS = 1024;
  localparam int JUNK_TAG = 9'h1FF;
  localparam int NO_LANE = -1;
  localparam logic [7:0] MAP_REVISION = 8'd1;

  // ports
  logic clk_core;
  logic clk_chan;
  logic hclk;
  logic clk_scan;
  logic rst_core_n;
  logic rst_chan_n;
  logic hresetn;
  logic [7:0] beam_valid;
  logic [7:0] beam_sob;
  logic [71:0] beam_tag;
  logic [79:0] beam_i;
  logic [79:0] beam_q;
  logic [63:0] sym_data;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [2:0] sym_lane;
  logic [8:0] sym_tag;
  logic [7:0] sym_index;
  logic sym_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic hop_strobe;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic scan_mode;

  muscatine_bhs dut (
    .clk_core(clk_core),
    .clk_chan(clk_chan),
    .hclk(hclk),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_chan_n(rst_chan_n),
    .hresetn(hresetn),
    .beam_valid(beam_valid),
    .beam_sob(beam_sob),
    .beam_tag(beam_tag),
    .beam_i(beam_i),
    .beam_q(beam_q),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_lane(sym_lane),
    .sym_tag(sym_tag),
    .sym_index(sym_index),
    .sym_ready(sym_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .hop_strobe(hop_strobe),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  string test_name;
  int lanes;
  real core_period;
  real chan_period;
  real ahb_period;
  real chan_phase;
  int errors;
  int seed;
  bhs_model model;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("MISMATCH %0t: %s", $realtime, message);
  endfunction

  // clocks
  bit clocks_running = 0;

  initial begin
    clk_core = 0;
    wait (clocks_running);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_chan = 0;
    wait (clocks_running);
    #(chan_phase);
    forever #(chan_period / 2.0) clk_chan = ~clk_chan;
  end

  initial begin
    hclk = 0;
    wait (clocks_running);
    #(0.37 * ahb_period);
    forever #(ahb_period / 2.0) hclk = ~hclk;
  end

  real hclk_first_ns;

  initial begin
    @(posedge hclk);
    hclk_first_ns = $realtime;
  end

  assign clk_scan = 1'b0;
  assign scan_in = '0;
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  // inputs change a fifth of a period after their clock edge, away from the edge the DUT samples
  task automatic after_core_edge();
    #(0.2 * core_period);
  endtask

  task automatic after_chan_edge();
    #(0.2 * chan_period);
  endtask

  task automatic after_ahb_edge();
    #(0.2 * ahb_period);
  endtask

  // number of the latest rising clk_core edge
  function automatic longint core_cycle_now();
    return longint'($floor($realtime / core_period + 0.5));
  endfunction

  // rising edge number n of clk_core
  function automatic real core_cycle_ns(longint cycle);
    return (real'(cycle) - 0.5) * core_period;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // reset state seen by the bench
  bit core_in_reset;
  bit chan_in_reset;
  int core_reset_epoch;
  int chan_reset_epoch;

  // hop table: state k holds from capture edge hop_ns[k] until hop_ns[k+1]
  real hop_ns [MAX_HOPS];
  int hop_lane [MAX_HOPS][BEAMS];
  int hop_states;
  bhs_scheduler_model planner;
  longint strobe_cycle [$];
  bit strobe_accept [$];
  int hops_accepted;
  int hops_ignored;

  function automatic void table_restart();
    hop_states = 1;
    hop_ns[0] = -1.0e12;
    for (int b = 0; b < BEAMS; b++) hop_lane[0][b] = NO_LANE;
    planner = model.scheduler.copy();
    strobe_cycle.delete();
    strobe_accept.delete();
  endfunction

  function automatic int state_at(real t);
    int k = 0;
    for (int s = 1; s < hop_states; s++) begin
      if (hop_ns[s] <= t) k = s;
    end
    return k;
  endfunction

  // lit or dark span of beam b around state k: [start, end) in ns
  function automatic void span_of(int beam, int k, output real start_ns, output real end_ns);
    int first = k;
    int last = k;
    while (first > 0 && hop_lane[first - 1][beam] == hop_lane[k][beam]) first--;
    while (last + 1 < hop_states && hop_lane[last + 1][beam] == hop_lane[k][beam]) last++;
    start_ns = hop_ns[first];
    end_ns = (last + 1 < hop_states) ? hop_ns[last + 1] : 1.0e12;
  endfunction

  // strobes at absolute capture cycles, with the outcome from the planner
  longint planned_last_accept;
  bit planned_any;

  task automatic plan_strobes(longint cycles [$]);
    foreach (cycles[n]) begin
      bit accept = !planned_any || (cycles[n] - planned_last_accept >= MIN_DWELL);
      strobe_cycle.push_back(cycles[n]);
      strobe_accept.push_back(accept);
      if (accept) begin
        void'(planner.hop());
        planned_any = 1;
        planned_last_accept = cycles[n];
        hop_ns[hop_states] = core_cycle_ns(cycles[n]);
        for (int b = 0; b < BEAMS; b++) hop_lane[hop_states][b] = planner.beam_lane(b);
        hop_states++;
      end
    end
  endtask

  // even hops from the next free cycle
  task automatic plan_even_hops(int count, int first_delay, int spacing);
    longint cycles [$];
    longint start = core_cycle_now() + first_delay;
    if (strobe_cycle.size() > 0 && strobe_cycle[$] + spacing > start) start = strobe_cycle[$] + spacing;
    for (int n = 0; n < count; n++) cycles.push_back(start + n * spacing);
    plan_strobes(cycles);
  endtask

  longint strobe_low_edge;

  initial begin
    hop_strobe = 0;
    strobe_low_edge = 0;
    wait (clocks_running);
    forever begin
      longint edge_number;
      @(posedge clk_core);
      edge_number = core_cycle_now();
      after_core_edge();
      if (edge_number == strobe_low_edge) hop_strobe = 1'b0;
      if (strobe_cycle.size() > 0 && edge_number == strobe_cycle[0] - 1) hop_strobe = 1'b1;
      if (strobe_cycle.size() > 0 && edge_number == strobe_cycle[0]) begin
        if (strobe_accept[0]) begin
          void'(model.hop());
          hops_accepted++;
        end else begin
          hops_ignored++;
        end
        strobe_low_edge = edge_number + 1;
        void'(strobe_cycle.pop_front());
        void'(strobe_accept.pop_front());
      end
    end
  end

  task automatic wait_hops_done();
    while (strobe_cycle.size() > 0) @(posedge clk_core);
    core_cycles(4);
  endtask

  // beam sources
  bit source_on [BEAMS];
  bit junk_when_dark [BEAMS];
  bit allow_symbol_cut [BEAMS];
  int block_gap;
  real guard_lit_cycles;
  real guard_dark_cycles;
  // fixed arrays, because the simulator loses pushes to an element of an array of queues
  int tag_pool [BEAMS][64];
  int pool_size [BEAMS];
  int pool_next [BEAMS];
  int packet_symbols_max;
  int packet_tag [BEAMS];
  int packet_left [BEAMS];
  int blocks_sent [BEAMS];
  bit source_busy [BEAMS];
  int sample_extremes_percent;

  initial begin
    beam_valid = '0;
    beam_sob = '0;
    beam_tag = '0;
    beam_i = '0;
    beam_q = '0;
  end

  function automatic int random_sample();
    int pick = $urandom_range(99);
    if (pick < sample_extremes_percent / 2) return ($urandom_range(1) == 1) ? 511 : -512;
    if (pick < sample_extremes_percent) return int'($urandom_range(1023)) - 512;
    return int'($urandom_range(600)) - 300;
  endfunction

  // drive one block from the next clk_chan edge; called just after a clk_chan edge
  task automatic drive_block(int beam, int tag, int sample_i [], int sample_q [], int first_sample);
    for (int s = first_sample; s < sample_i.size() && !chan_in_reset; s++) begin
      after_chan_edge();
      beam_valid[beam] = 1'b1;
      beam_sob[beam] = (s == 0);
      beam_tag[9 * beam +: 9] = tag[8:0];
      beam_i[10 * beam +: 10] = sample_i[s][9:0];
      beam_q[10 * beam +: 10] = sample_q[s][9:0];
      @(posedge clk_chan);
    end
    after_chan_edge();
    beam_valid[beam] = 1'b0;
    beam_sob[beam] = 1'b0;
  endtask

  // pin time of the latest start of block taken on each beam
  real sob_taken_ns [BEAMS];

  always @(posedge clk_chan) begin
    for (int b = 0; b < BEAMS; b++) begin
      if (rst_chan_n === 1'b1 && beam_valid[b] === 1'b1 && beam_sob[b] === 1'b1) sob_taken_ns[b] = $realtime;
    end
  end

  task automatic idle_chan(int beam, int count);
    beam_valid[beam] = 1'b0;
    beam_sob[beam] = 1'b0;
    repeat (count) @(posedge clk_chan);
  endtask

  function automatic int next_tag(int beam);
    int tag = tag_pool[beam][pool_next[beam]];
    pool_next[beam] = (pool_next[beam] + 1) % pool_size[beam];
    return tag;
  endfunction

  // blocks asked for by a test, sent by the beam's own process
  int manual_beam [$];
  int manual_tag [$];
  int manual_lane [$];
  int manual_requested [BEAMS];
  int manual_done [BEAMS];

  task automatic beam_source(int beam);
    int sample_i [];
    int sample_q [];
    bit sent = 0;
    forever begin
      if (!sent) @(posedge clk_chan);
      sent = 0;
      if (beam inside {manual_beam}) begin
        int request = 0;
        int tag;
        int lane;
        while (manual_beam[request] != beam) request++;
        tag = manual_tag[request];
        lane = manual_lane[request];
        manual_beam.delete(request);
        manual_tag.delete(request);
        manual_lane.delete(request);
        sample_i = new[BLOCK_SAMPLES];
        sample_q = new[BLOCK_SAMPLES];
        foreach (sample_i[s]) begin
          sample_i[s] = random_sample();
          sample_q[s] = random_sample();
        end
        @(posedge clk_chan);
        drive_block(beam, tag, sample_i, sample_q, 0);
        if (lane != NO_LANE) model.block(lane, tag, sample_i, sample_q);
        manual_done[beam]++;
      end else if (source_on[beam] && !chan_in_reset && !core_in_reset && hop_states > 0) begin
        real first_ns = $realtime + chan_period;
        int k = state_at(first_ns);
        int lane = hop_lane[k][beam];
        real start_ns;
        real end_ns;
        span_of(beam, k, start_ns, end_ns);
        if (lane != NO_LANE && pool_size[beam] > 0) begin
          int tag;
          int blocks;
          real last_ns;
          if (packet_left[beam] == 0) begin
            packet_tag[beam] = next_tag(beam);
            packet_left[beam] = $urandom_range(packet_symbols_max, 1);
          end
          tag = packet_tag[beam];
          blocks = allow_symbol_cut[beam] ? 1 : (1 << model.bank[tag].rate_index);
          last_ns = first_ns + real'(blocks * BLOCK_SAMPLES - 1 + (blocks - 1) * block_gap) * chan_period;
          if (first_ns >= start_ns + guard_lit_cycles * core_period && last_ns <= end_ns - guard_dark_cycles * core_period) begin
            int core_epoch;
            int chan_epoch;
            core_epoch = core_reset_epoch;
            chan_epoch = chan_reset_epoch;
            source_busy[beam] = 1;
            for (int n = 0; n < blocks; n++) begin
              sample_i = new[BLOCK_SAMPLES];
              sample_q = new[BLOCK_SAMPLES];
              foreach (sample_i[s]) begin
                sample_i[s] = random_sample();
                sample_q[s] = random_sample();
              end
              if (n > 0) idle_chan(beam, block_gap);
              drive_block(beam, tag, sample_i, sample_q, 0);
              if (core_epoch == core_reset_epoch && chan_epoch == chan_reset_epoch) begin
                model.block(lane, tag, sample_i, sample_q);
              end
              blocks_sent[beam]++;
            end
            if (!allow_symbol_cut[beam] || ((blocks_sent[beam] % (1 << model.bank[tag].rate_index)) == 0)) begin
              packet_left[beam]--;
            end
            idle_chan(beam, block_gap);
            source_busy[beam] = 0;
            sent = 1;
          end
        end else if (lane == NO_LANE && junk_when_dark[beam]) begin
          real last_ns = first_ns + real'(BLOCK_SAMPLES - 1) * chan_period;
          if (first_ns >= start_ns + guard_lit_cycles * core_period && last_ns <= end_ns - guard_dark_cycles * core_period) begin
            source_busy[beam] = 1;
            sample_i = new[BLOCK_SAMPLES];
            sample_q = new[BLOCK_SAMPLES];
            foreach (sample_i[s]) begin
              sample_i[s] = random_sample();
              sample_q[s] = random_sample();
            end
            drive_block(beam, JUNK_TAG, sample_i, sample_q, 0);
            idle_chan(beam, block_gap);
            source_busy[beam] = 0;
            sent = 1;
          end
        end
      end
    end
  endtask

  for (genvar b = 0; b < BEAMS; b++) begin : g_source
    initial begin
      wait (clocks_running);
      beam_source(b);
    end
  end

  task automatic sources_stop();
    for (int b = 0; b < BEAMS; b++) source_on[b] = 0;
    for (int b = 0; b < BEAMS; b++) wait (!source_busy[b]);
  endtask

  // symbol stream sink
  int ready_low_percent;
  int ready_burst_period;
  int ready_burst_low;
  bit ready_hold_low;
  longint ready_low_first = -1;
  longint ready_low_last = -2;

  initial begin
    sym_ready = 0;
    wait (clocks_running);
    forever begin
      @(posedge clk_core);
      after_core_edge();
      if (ready_hold_low) begin
        sym_ready = 1'b0;
      end else if (core_cycle_now() + 1 >= ready_low_first && core_cycle_now() + 1 <= ready_low_last) begin
        sym_ready = 1'b0;
      end else if (ready_burst_period > 0 && (core_cycle_now() % ready_burst_period) < ready_burst_low) begin
        sym_ready = 1'b0;
      end else if (ready_low_percent > 0) begin
        sym_ready = ($urandom_range(99) >= ready_low_percent);
      end else begin
        sym_ready = 1'b1;
      end
    end
  end

  // stream monitor and scoreboard
  bit receiving [MAX_LANES];
  int rx_tag [MAX_LANES];
  int rx_index [MAX_LANES];
  int rx_beats [MAX_LANES];
  bhs_symbol rx_symbol [MAX_LANES];
  int symbols_received [MAX_LANES];
  int symbols_dropped [MAX_LANES];
  longint symbol_cycle [$];
  int symbol_lane [$];
  bit previous_stall;
  logic [87:0] previous_beat;
  bit check_stream_idle;

  function automatic void compare_symbol(int lane);
    bhs_symbol expected;
    int length = rx_symbol[lane].samples.size();
    if (model.lane[lane].expected.size() == 0) begin
      fail($sformatf("lane %0d: unexpected symbol tag %0d index %0d", lane, rx_tag[lane], rx_index[lane]));
      return;
    end
    expected = model.lane[lane].expected.pop_front();
    if (expected.tag != rx_tag[lane] || expected.index != rx_index[lane]) begin
      fail($sformatf("lane %0d: symbol tag %0d index %0d, expected tag %0d index %0d", lane, rx_tag[lane],
                     rx_index[lane], expected.tag, expected.index));
      return;
    end
    if (length != expected.samples.size()) begin
      fail($sformatf("lane %0d tag %0d index %0d: %0d samples, expected %0d", lane, rx_tag[lane], rx_index[lane],
                     length, expected.samples.size()));
      return;
    end
    for (int s = 0; s < length; s++) begin
      if (rx_symbol[lane].samples[s] !== expected.samples[s]) begin
        fail($sformatf("lane %0d tag %0d index %0d sample %0d: %h, expected %h", lane, rx_tag[lane], rx_index[lane], s,
                       rx_symbol[lane].samples[s], expected.samples[s]));
        return;
      end
    end
    symbols_received[lane]++;
    symbol_cycle.push_back(core_cycle_now());
    symbol_lane.push_back(lane);
  endfunction

  always @(negedge clk_core) begin
    logic [87:0] beat;
    beat = {sym_data, sym_first, sym_last, sym_lane, sym_tag, sym_index};
    if (check_stream_idle && !core_in_reset && $isunknown({sym_valid, ahb_hreadyout})) begin
      fail("sym_valid or ahb_hreadyout unknown after reset");
    end
    if (core_in_reset) begin
      if (sym_valid !== 1'b0 && check_stream_idle) fail("sym_valid high during rst_core_n");
      previous_stall = 0;
      for (int l = 0; l < lanes; l++) begin
        receiving[l] = 0;
      end
    end else begin
      if (previous_stall && (sym_valid !== 1'b1 || beat !== previous_beat)) begin
        fail("symbol stream changed while stalled");
      end
      previous_stall = (sym_valid === 1'b1) && (sym_ready === 1'b0);
      previous_beat = beat;
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        take_beat(sym_lane, sym_first, sym_last, sym_tag, sym_index, sym_data);
      end
    end
  end

  // held_total[c] counts the pin cycles up to c with a beat held. STREAM_STALLS counts them from the last clear or
  // reset, whose first counted cycle lies between held_from_first and held_from_last.
  int held_total [longint];
  longint held_last;
  longint held_from_first;
  longint held_from_last;

  always @(negedge clk_core) begin
    longint cycle;
    bit held;
    cycle = core_cycle_now() + 1;
    held = rst_core_n === 1'b1 && sym_valid === 1'b1 && sym_ready === 1'b0;
    held_total[cycle] = (held_total.exists(cycle - 1) ? held_total[cycle - 1] : 0) + int'(held);
    held_last = cycle;
    if (rst_core_n !== 1'b1) begin
      held_from_first = cycle + 1;
      held_from_last = cycle + 1;
    end
  end

  function automatic int held_through(longint cycle);
    if (cycle > held_last) fail($sformatf("pin cycle %0d asked for before it was seen", cycle));
    return held_total.exists(cycle) ? held_total[cycle] : 0;
  endfunction

  // A read executed in cycle w returns the stalls of pin cycles up to w-2, and a clear in cycle w counts them from
  // w on. A read known only within a window of cycles gets a range.
  function automatic void stalls_expected(longint read_first, longint read_last, output int low, output int high);
    low = held_through(read_first - 2) - held_through(held_from_last - 1);
    high = held_through(read_last - 2) - held_through(held_from_first - 1);
    if (low < 0) low = 0;
    if (high < 0) high = 0;
    if (low > 16'hFFFF) low = 16'hFFFF;
    if (high > 16'hFFFF) high = 16'hFFFF;
  endfunction

  function automatic void take_beat(int lane, logic first, logic last, logic [8:0] tag, logic [7:0] index, logic [63:0] data);
    bhs_symbol symbol;
    if (lane >= lanes) begin
      fail($sformatf("sym_lane %0d out of range", lane));
      return;
    end
    if (first) begin
      if (receiving[lane]) fail($sformatf("lane %0d: sym_first inside a symbol", lane));
      receiving[lane] = 1;
      rx_tag[lane] = tag;
      rx_index[lane] = index;
      rx_beats[lane] = 0;
      rx_symbol[lane] = new();
    end
    if (!receiving[lane]) begin
      fail($sformatf("lane %0d: beat without sym_first", lane));
      return;
    end
    if (tag != rx_tag[lane] || index != rx_index[lane]) begin
      fail($sformatf("lane %0d: tag or index changed inside a symbol", lane));
    end
    // push through a local handle: the simulator drops pushes made through rx_symbol[lane] directly
    symbol = rx_symbol[lane];
    for (int k = 0; k < 4; k++) symbol.samples.push_back(data[16 * k +: 16]);
    rx_beats[lane]++;
    if (last) begin
      receiving[lane] = 0;
      compare_symbol(lane);
    end
  endfunction

  // AHB master
  bit ahb_busy;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
  end

  // clk_core cycles at the issue and the answer of the latest transfer
  longint access_issue_cycle;
  longint access_done_cycle;

  // called just after a rising hclk edge; the address phase is driven at once
  task automatic ahb_issue(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                           output logic [31:0] rdata, output bit error);
    int wait_cycles = 0;
    bit error_first = 0;
    access_issue_cycle = core_cycle_now();
    after_ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'($urandom_range(7));
    ahb_hprot = 4'($urandom_range(15));
    do begin
      @(negedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    after_ahb_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      error_first = (ahb_hresp === 1'b1);
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("AHB transfer at %h never completed", address));
        break;
      end
    end
    error = (ahb_hresp === 1'b1);
    rdata = ahb_hrdata;
    if ($isunknown({ahb_hresp, ahb_hreadyout})) fail("AHB response unknown");
    if (error && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", address));
    if (!error && write == 0 && $isunknown(ahb_hrdata)) fail($sformatf("AHB read of %h unknown", address));
    access_done_cycle = core_cycle_now();
    @(posedge hclk);
  endtask

  // one process issues every queued transfer, so that its code stands once in the build
  bit request_write [$];
  logic [15:0] request_address [$];
  logic [31:0] request_wdata [$];
  logic [2:0] request_size [$];
  int requests_issued;
  int requests_done;
  logic [31:0] answer_rdata [int];
  bit answer_error [int];
  longint answer_first [int];
  longint answer_last [int];

  // first and last are the clk_core cycles between which the access executes
  task automatic ahb_transfer_timed(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                                    output logic [31:0] rdata, output bit error, output longint first,
                                    output longint last);
    int ticket = requests_issued;
    requests_issued++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_wdata.push_back(wdata);
    request_size.push_back(size);
    wait (requests_done > ticket);
    rdata = answer_rdata[ticket];
    error = answer_error[ticket];
    first = answer_first[ticket];
    last = answer_last[ticket];
    answer_rdata.delete(ticket);
    answer_error.delete(ticket);
    answer_first.delete(ticket);
    answer_last.delete(ticket);
  endtask

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output bit error);
    longint first;
    longint last;
    ahb_transfer_timed(write, address, wdata, size, rdata, error, first, last);
  endtask

  initial begin
    requests_issued = 0;
    requests_done = 0;
    wait (clocks_running);
    forever begin
      logic [31:0] rdata;
      bit error;
      wait (request_write.size() > 0 && !ahb_busy);
      ahb_busy = 1;
      @(posedge hclk);
      ahb_issue(request_write[0], request_address[0], request_wdata[0], request_size[0], rdata, error);
      void'(request_write.pop_front());
      void'(request_address.pop_front());
      void'(request_wdata.pop_front());
      void'(request_size.pop_front());
      answer_rdata[requests_done] = rdata;
      answer_error[requests_done] = error;
      answer_first[requests_done] = access_issue_cycle;
      answer_last[requests_done] = access_done_cycle;
      requests_done++;
      ahb_busy = 0;
    end
  end

  task automatic ahb_write(logic [15:0] address, logic [31:0] wdata, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, wdata, 3'd2, rdata, error);
    if (error != expect_error) fail($sformatf("AHB write %h: response %s, expected %s", address,
                                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    ahb_transfer(0, address, 0, 3'd2, rdata, error);
    if (error != expect_error) fail($sformatf("AHB read %h: response %s, expected %s", address,
                                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    if (rdata !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, rdata, expected));
  endtask

  task automatic stalls_expect(string what);
    logic [31:0] rdata;
    bit error;
    longint first;
    longint last;
    int low;
    int high;
    ahb_transfer_timed(0, 16'h001C, 32'h0, 3'd2, rdata, error, first, last);
    stalls_expected(first, last, low, high);
    if (error || $isunknown(rdata) || rdata < low || rdata > high) begin
      fail($sformatf("STREAM_STALLS (001c) reads %h %s, expected %0d to %0d", rdata, what, low, high));
    end
  endtask

  task automatic stalls_clear();
    logic [31:0] rdata;
    bit error;
    longint first;
    longint last;
    ahb_transfer_timed(1, 16'h001C, $urandom, 3'd2, rdata, error, first, last);
    if (error) fail("STREAM_STALLS clear answered ERROR");
    held_from_first = first;
    held_from_last = last;
  endtask

  function automatic logic [31:0] status_value();
    return {MAP_REVISION, 24'h0} | model.scheduler.status();
  endfunction

  task automatic check_revision(string when);
    logic [31:0] rdata;
    ahb_read(16'h0008, rdata);
    if (rdata[31:24] !== MAP_REVISION) begin
      fail($sformatf("register map revision STATUS[31:24] reads %h %s, expected %h", rdata[31:24], when, MAP_REVISION));
    end
  endtask

  function automatic logic [15:0] context_address(int tag, int word);
    return 16'h1000 + 16'(tag * 8 + word * 4);
  endfunction

  task automatic context_write(int tag, context_t value, output bit error);
    logic [31:0] rdata;
    bit first_error;
    ahb_transfer(1, context_address(tag, 0), value[31:0], 3'd2, rdata, first_error);
    if (first_error) fail($sformatf("context %0d word 0 write answered ERROR", tag));
    ahb_transfer(1, context_address(tag, 1), value[63:32], 3'd2, rdata, error);
    if (!error) model.bank[tag] = value;
  endtask

  task automatic context_read(int tag, output context_t value, output bit error);
    logic [31:0] low;
    logic [31:0] high;
    bit high_error;
    ahb_transfer(0, context_address(tag, 0), 0, 3'd2, low, error);
    ahb_transfer(0, context_address(tag, 1), 0, 3'd2, high, high_error);
    error = error || high_error;
    value = {high, low};
  endtask

  // plan writes through the model
  task automatic plan_write(int dwell, logic [7:0] mask);
    bit ok = model.scheduler.write_plan(dwell, mask);
    if (ok) void'(planner.write_plan(dwell, mask));
    ahb_write(16'h0100 + 16'(dwell * 4), {24'h0, mask}, !ok);
  endtask

  task automatic plan_length_write(int length);
    bit ok = model.scheduler.write_plan_length(length);
    if (ok) void'(planner.write_plan_length(length));
    ahb_write(16'h000C, length, !ok);
  endtask

  task automatic plan_commit();
    bit ok = model.scheduler.commit();
    if (ok) void'(planner.commit());
    ahb_write(16'h0004, 32'h1, !ok);
  endtask

  task automatic load_plan(logic [7:0] masks [$]);
    foreach (masks[d]) plan_write(d, masks[d]);
    plan_length_write(masks.size());
    plan_commit();
  endtask

  function automatic context_t random_context(int rate_index);
    context_t value;
    int scale_bits = $urandom_range(16, 1);
    value.phase = 14'($urandom);
    value.rate_index = 2'(rate_index);
    value.freq_offset = 10'($urandom);
    value.timing_offset = '0;
    value.scale = 16'($urandom_range((1 << scale_bits) - 1, 1 << (scale_bits - 1)));
    value.shift = 5'(scale_bits + 8 + $urandom_range(2));
    value.symbol_count = 8'($urandom);
    return value;
  endfunction

  // fresh contexts for a beam's tag pool
  task automatic setup_pool(int beam, int first_tag, int count, int rate_low, int rate_high);
    bit error;
    pool_size[beam] = 0;
    pool_next[beam] = 0;
    packet_left[beam] = 0;
    for (int n = 0; n < count; n++) begin
      int tag = first_tag + n;
      tag_pool[beam][pool_size[beam]] = tag;
      pool_size[beam]++;
      context_write(tag, random_context($urandom_range(rate_high, rate_low)), error);
      if (error) fail($sformatf("context %0d write answered ERROR", tag));
    end
  endtask

  // resets
  task automatic reset_all(real length_ns);
    rst_core_n = 0;
    rst_chan_n = 0;
    hresetn = 0;
    core_in_reset = 1;
    chan_in_reset = 1;
    core_reset_epoch++;
    chan_reset_epoch++;
    #(length_ns);
    rst_chan_n = 1;
    chan_in_reset = 0;
    rst_core_n = 1;
    @(posedge hclk);
    after_ahb_edge();
    hresetn = 1;
    @(posedge clk_core);
    core_in_reset = 0;
    model.reset_core();
    table_restart();
    for (int l = 0; l < lanes; l++) symbols_received[l] = 0;
    for (int b = 0; b < BEAMS; b++) overflow_count[b] = 0;
    symbol_cycle.delete();
    symbol_lane.delete();
    core_cycles(4);
  endtask

  // counter checks
  int overflow_count [BEAMS];

  task automatic check_counters_now();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    string names [$];
    for (int b = 0; b < BEAMS; b++) begin
      addresses.push_back(16'h0040 + 16'(4 * b));
      values.push_back(overflow_count[b]);
      names.push_back($sformatf("BEAM_OVERFLOW[%0d]", b));
    end
    for (int l = 0; l < lanes; l++) begin
      addresses.push_back(16'h0060 + 16'(4 * l));
      values.push_back(model.lane[l].blocks_dropped);
      names.push_back($sformatf("BLOCKS_DROPPED[%0d]", l));
      addresses.push_back(16'h0080 + 16'(4 * l));
      values.push_back(model.lane[l].partial_symbols);
      names.push_back($sformatf("PARTIAL_SYMBOLS[%0d]", l));
      addresses.push_back(16'h00A0 + 16'(4 * l));
      values.push_back(symbols_dropped[l]);
      names.push_back($sformatf("SYMBOLS_DROPPED[%0d]", l));
      addresses.push_back(16'h00C0 + 16'(4 * l));
      values.push_back(symbols_received[l]);
      names.push_back($sformatf("SYMBOLS_SENT[%0d]", l));
    end
    addresses.push_back(16'h0014);
    values.push_back(hops_accepted);
    names.push_back("HOP_COUNT");
    addresses.push_back(16'h0018);
    values.push_back(hops_ignored);
    names.push_back("HOPS_IGNORED");
    addresses.push_back(16'h0010);
    values.push_back(model.scheduler.lane_map());
    names.push_back("LANE_MAP");
    addresses.push_back(16'h0008);
    values.push_back(status_value());
    names.push_back("STATUS");
    foreach (addresses[n]) ahb_expect(addresses[n], values[n], names[n]);
    stalls_expect("with the other counters");
  endtask

  task automatic clear_counters();
    for (int b = 0; b < BEAMS; b++) begin
      ahb_write(16'h0040 + 16'(4 * b), 0);
      overflow_count[b] = 0;
    end
    for (int l = 0; l < lanes; l++) begin
      ahb_write(16'h0060 + 16'(4 * l), 0);
      ahb_write(16'h0080 + 16'(4 * l), 0);
      ahb_write(16'h00A0 + 16'(4 * l), 0);
      ahb_write(16'h00C0 + 16'(4 * l), 0);
      model.lane[l].blocks_dropped = 0;
      model.lane[l].partial_symbols = 0;
      symbols_dropped[l] = 0;
      symbols_received[l] = 0;
    end
    ahb_write(16'h0014, 0);
    ahb_write(16'h0018, 0);
    hops_accepted = 0;
    hops_ignored = 0;
    stalls_clear();
  endtask

  // waits until every expected symbol has left, then a quiet stretch
  task automatic drain_now();
    int quiet = 0;
    int waited = 0;
    while (quiet < 300 && waited < 20000) begin
      bit pending = 0;
      @(posedge clk_core);
      waited++;
      for (int l = 0; l < lanes; l++) pending |= (model.lane[l].expected.size() > 0) || receiving[l];
      quiet = (pending || sym_valid) ? 0 : quiet + 1;
    end
    for (int l = 0; l < lanes; l++) begin
      if (model.lane[l].expected.size() > 0) begin
        fail($sformatf("lane %0d: %0d expected symbols never left (next tag %0d index %0d)", l,
                       model.lane[l].expected.size(), model.lane[l].expected[0].tag, model.lane[l].expected[0].index));
      end
      model.lane[l].expected.delete();
    end
  endtask

  // long checks run in one process, so that their code stands once in the build
  int service_requests [$];
  int services_issued;
  int services_done;

  task automatic run_service(int code);
    int ticket = services_issued;
    services_issued++;
    service_requests.push_back(code);
    wait (services_done > ticket);
  endtask

  task automatic drain();
    run_service(0);
  endtask

  task automatic check_counters();
    run_service(1);
  endtask

  initial begin
    services_issued = 0;
    services_done = 0;
    wait (clocks_running);
    forever begin
      wait (service_requests.size() > 0);
      if (service_requests[0] == 0) drain_now();
      else check_counters_now();
      void'(service_requests.pop_front());
      services_done++;
    end
  end

  task automatic default_traffic_settings();
    for (int b = 0; b < BEAMS; b++) begin
      source_on[b] = 0;
      junk_when_dark[b] = 0;
      allow_symbol_cut[b] = 0;
      pool_size[b] = 0;
      manual_requested[b] = 0;
      manual_done[b] = 0;
      pool_next[b] = 0;
      packet_left[b] = 0;
      blocks_sent[b] = 0;
      source_busy[b] = 0;
    end
    block_gap = 0;
    guard_lit_cycles = 3;
    guard_dark_cycles = 13;
    packet_symbols_max = 2;
    sample_extremes_percent = 10;
    ready_low_percent = 0;
    ready_burst_period = 0;
    ready_burst_low = 0;
    ready_hold_low = 0;
  endtask

  function automatic logic [31:0] id_value();
    return {24'h424853, 8'(lanes)};
  endfunction

  // lanes consecutive beams from a first beam
  function automatic logic [7:0] beam_window(int first);
    logic [15:0] doubled = {8'h00, 8'((1 << lanes) - 1)} << (first % BEAMS);
    return doubled[7:0] | doubled[15:8];
  endfunction

  // the lane count comes from the ID register, because the bench may not look inside the design
  task automatic discover_lanes();
    logic [31:0] id;
    ahb_read(16'h0000, id);
    if (id[31:8] !== 24'h424853 || id[7:0] < 3 || id[7:0] > MAX_LANES) begin
      fail($sformatf("ID reads %h", id));
      lanes = 4;
    end else begin
      lanes = id[7:0];
    end
    model = new(lanes);
    table_restart();
    $display("%0d lanes", lanes);
  endtask

  task automatic start_bench();
    reset_all(200.0);
    check_stream_idle = 1;
    discover_lanes();
  endtask

  task automatic lit_sources(int beams, int first_tag, int tags_per_beam, int rate_low, int rate_high);
    for (int b = 0; b < beams; b++) setup_pool(b, first_tag + b * tags_per_beam, tags_per_beam, rate_low, rate_high);
  endtask

  task automatic all_sources_on();
    for (int b = 0; b < BEAMS; b++) source_on[b] = 1;
  endtask

  // sustained traffic on the nominal clocks
  task automatic test_workload();
    logic [7:0] masks [$];
    start_bench();
    masks = '{beam_window(0), beam_window(0), beam_window(1), beam_window(2), beam_window(2), beam_window(3),
              beam_window(4), beam_window(5), beam_window(6), beam_window(7)};
    for (int b = 0; b < BEAMS; b++) begin
      setup_pool(b, 32 * b, 6, 0, 3);
      junk_when_dark[b] = 1;
    end
    ready_low_percent = 2;
    load_plan(masks);
    all_sources_on();
    plan_even_hops(12, 20, 1100);
    wait_hops_done();
    core_cycles(900);
    sources_stop();
    drain();
    check_counters();
    $display("FIGURE cycles %0d", core_cycle_now());
  endtask

  // clk_chan edges at which every lit beam of the capacity run takes a start of block of bank 0; with clk_chan at the
  // clk_core period every lane then reads its start of block in the same cycle
  int lockstep_starts;

  always @(posedge clk_chan) begin
    bit all;
    all = 1'b1;
    for (int b = 0; b < lanes; b++) begin
      all &= (beam_valid[b] === 1'b1) && (beam_sob[b] === 1'b1) && (beam_tag[9 * b + 8] === 1'b0);
    end
    if (all && rst_chan_n === 1'b1) lockstep_starts++;
  end

  // lanes set the pace: clk_chan at the clk_core period, blocks two idle cycles apart
  task automatic test_capacity();
    logic [7:0] masks [$];
    real block_cycles = 0.0;
    real throughput;
    int window_blocks = 0;
    start_bench();
    block_gap = 2;
    packet_symbols_max = 1;
    for (int b = 0; b < BEAMS; b++) begin
      setup_pool(b, 32 * b, 8, 0, 0);
      junk_when_dark[b] = 1;
    end
    masks.push_back(beam_window(0));
    load_plan(masks);
    plan_even_hops(1, 20, 200);
    all_sources_on();
    wait_hops_done();
    core_cycles(66 * 64);
    sources_stop();
    drain();
    for (int l = 0; l < lanes; l++) begin
      longint cycles [$];
      int count;
      foreach (symbol_lane[n]) begin
        if (symbol_lane[n] == l) cycles.push_back(symbol_cycle[n]);
      end
      count = cycles.size();
      if (count < 48) begin
        fail($sformatf("capacity: lane %0d sent only %0d blocks", l, count));
      end else begin
        block_cycles += real'(cycles[count - 5] - cycles[8]) / real'(count - 13);
        window_blocks += count - 13;
      end
    end
    block_cycles /= lanes;
    throughput = real'(lanes * BLOCK_SAMPLES) / (block_cycles * core_period) * 1000.0;
    if (lockstep_starts < 40) fail($sformatf("only %0d blocks began on every lane in one cycle", lockstep_starts));
    check_counters();
    $display("capacity: %0d blocks measured, %.2f cycles a block per lane, %0d restores on every lane in one cycle",
             window_blocks, block_cycles, lockstep_starts);
    $display("FIGURE block_cycles %0d", int'(block_cycles));
    $display("FIGURE throughput_msps %0d", int'(throughput));
  endtask

  // A lane's beam goes dark mid-block and its new beam brings the same tag, its start of block swept over the cycles
  // after the hop. The first round brings another tag instead, which finds the cut's sample count for the later ones.
  task automatic same_tag_after_hop(int first_tag);
    logic [7:0] masks [$] = '{8'h01, 8'h02};
    int lane;
    int cut = -1;
    int first_kept = -1;
    bit error;
    load_plan(masks);
    hop_soon();
    lane = model.scheduler.beam_lane(0);
    for (int n = 0; n <= 12; n++) begin
      int tag = first_tag + 2 * n;
      int other = first_tag + 2 * n + 1;
      int arriving = (n == 0) ? other : tag;
      int delay = (n == 0) ? 1 : n;
      longint capture;
      real capture_ns;
      context_t original;
      context_t predicted;
      context_t value;
      bit partial;
      int cut_i [];
      int cut_q [];
      int new_i [];
      int new_q [];
      logic [31:0] dropped;
      context_write(tag, random_context(0), error);
      context_write(other, random_context(0), error);
      original = model.bank[tag];
      capture = aligned_capture(core_cycle_now() + 60);
      plan_strobes('{capture});
      capture_ns = core_cycle_ns(capture);
      if (hop_lane[hop_states - 1][1] != lane) fail("the new beam does not take the lane of the beam that went dark");
      random_block(cut_i, cut_q);
      random_block(new_i, new_q);
      ready_hold_low = 1;
      fork
        drive_samples_at(0, tag, cut_i, cut_q, chan_edge_at_or_before(capture_ns - 30.0 * core_period));
        drive_samples_at(1, arriving, new_i, new_q, chan_edge_at_or_after(capture_ns + real'(delay) * core_period));
      join
      core_cycles(30);
      ahb_read(16'h0060 + 16'(4 * lane), dropped);
      if (dropped != model.lane[lane].blocks_dropped && dropped != model.lane[lane].blocks_dropped + 1) begin
        fail($sformatf("BLOCKS_DROPPED[%0d] reads %0d, expected %0d or one more", lane, dropped,
                       model.lane[lane].blocks_dropped));
      end
      if (n == 0) begin
        if (dropped != model.lane[lane].blocks_dropped) fail("a fresh tag on the new beam was dropped");
        model.block(lane, other, new_i, new_q);
        resolve_cut(tag, original, lane, 64, cut);
        if (cut <= 0 || cut >= BLOCK_SAMPLES) fail($sformatf("the hop did not cut the block (%0d samples taken)", cut));
      end else begin
        predicted = after_cut(original, cut, partial);
        if (partial) model.lane[lane].partial_symbols++;
        model.bank[tag] = predicted;
        if (dropped == model.lane[lane].blocks_dropped + 1) begin
          model.lane[lane].blocks_dropped++;
          if (first_kept >= 0) begin
            fail($sformatf("tag %0d dropped %0d cycles after the hop, kept at %0d", tag, delay, first_kept));
          end
          context_read(tag, value, error);
          if (error || value !== predicted) begin
            fail($sformatf("tag %0d reads %h after its block was dropped, expected %h", tag, value, predicted));
          end
        end else begin
          if (first_kept < 0) first_kept = delay;
          model.block(lane, tag, new_i, new_q);
        end
      end
      ready_hold_low = 0;
      send_block(1, other, lane);
      send_block(1, tag, lane);
      hop_soon();
    end
    if (first_kept == 1) fail("the same tag one cycle after the hop was not dropped");
    $display("same tag on the new beam: cut after %0d samples, dropped up to %0d cycles after the hop", cut,
             (first_kept < 0) ? 12 : first_kept - 1);
  endtask

  // Two lanes save at one hop, and each new beam brings the other lane's tag from the first cycle that the guard
  // allows. Both saves go to one bank, so the second waits a cycle behind the first. The old blocks end at the guard,
  // so their last samples are read by edge H-3 and leave the NCO by edge H+5. A start of block taken 3 or more cycles
  // after the capture edge is read at edge H+6 or later, when the tag waits in a save register at most, and its
  // restore must then be in time. Earlier ones may meet the tag still active and be dropped.
  task automatic swap_between_lanes(int first_tag);
    logic [7:0] masks [$] = '{8'h03, 8'h0C};
    bit error;
    load_plan(masks);
    hop_soon();
    for (int delay = 1; delay <= 6; delay++) begin
      int tag_a = first_tag + 2 * delay;
      int tag_b = tag_a + 1;
      int tags [2] = '{tag_b, tag_a};
      int lanes_new [2];
      int first_i [2][];
      int first_q [2][];
      int second_i [2][];
      int second_q [2][];
      logic [31:0] dropped [2];
      longint capture;
      real capture_ns;
      real last_ns;
      real first_ns;
      context_write(tag_a, random_context(1), error);
      context_write(tag_b, random_context(1), error);
      capture = capture_from(core_cycle_now() + 80 + delay);
      plan_strobes('{capture});
      capture_ns = core_cycle_ns(capture);
      lanes_new[0] = hop_lane[hop_states - 1][2];
      lanes_new[1] = hop_lane[hop_states - 1][3];
      last_ns = chan_edge_at_or_before(capture_ns - 10.0 * core_period);
      fork
        drive_block_at(0, tag_a, model.scheduler.beam_lane(0), last_ns - 63.0 * chan_period);
        drive_block_at(1, tag_b, model.scheduler.beam_lane(1), last_ns - 63.0 * chan_period);
      join
      for (int j = 0; j < 2; j++) begin
        random_block(first_i[j], first_q[j]);
        random_block(second_i[j], second_q[j]);
      end
      first_ns = chan_edge_at_or_after(capture_ns + real'(delay) * core_period);
      ready_hold_low = 1;
      fork
        begin
          drive_samples_at(2, tags[0], first_i[0], first_q[0], first_ns);
          drive_samples_at(2, tags[0], second_i[0], second_q[0], chan_edge_at_or_after($realtime + chan_period));
        end
        begin
          drive_samples_at(3, tags[1], first_i[1], first_q[1], first_ns);
          drive_samples_at(3, tags[1], second_i[1], second_q[1], chan_edge_at_or_after($realtime + chan_period));
        end
        begin
          core_cycles(40);
          ahb_read(16'h0060 + 16'(4 * lanes_new[0]), dropped[0]);
          ahb_read(16'h0060 + 16'(4 * lanes_new[1]), dropped[1]);
        end
      join
      for (int j = 0; j < 2; j++) begin
        int lane = lanes_new[j];
        if (dropped[j] == model.lane[lane].blocks_dropped + 1) begin
          if (delay > 2) begin
            fail($sformatf("tag %0d, saved at a hop, dropped on lane %0d %0d cycles after the hop", tags[j], lane,
                           delay));
          end
          model.lane[lane].blocks_dropped++;
        end else begin
          if (dropped[j] != model.lane[lane].blocks_dropped) begin
            fail($sformatf("BLOCKS_DROPPED[%0d] reads %0d, expected %0d", lane, dropped[j],
                           model.lane[lane].blocks_dropped));
          end
          model.block(lane, tags[j], first_i[j], first_q[j]);
        end
        model.block(lane, tags[j], second_i[j], second_q[j]);
      end
      ready_hold_low = 0;
      hop_soon();
    end
  endtask

  // many hops: continuity, relit beams, minimum dwell, ignored strobes, guard limits, symbol cuts
  task automatic test_hops();
    logic [7:0] masks [$] = '{8'h03, 8'h05, 8'h0D, 8'h19, 8'h1A, 8'h31, 8'h62, 8'hC1, 8'h83, 8'h0B, 8'h29, 8'h09};
    longint cycles [$];
    longint at;
    start_bench();
    guard_lit_cycles = 1;
    guard_dark_cycles = 10;
    setup_pool(0, 0, 2, 3, 3);
    packet_symbols_max = 2;
    for (int b = 1; b < BEAMS; b++) setup_pool(b, 32 * b, 5, 0, (b == 3) ? 1 : 0);
    allow_symbol_cut[3] = 1;
    load_plan(masks);
    all_sources_on();
    at = core_cycle_now() + 20;
    for (int n = 0; n < 30; n++) begin
      cycles.push_back(at);
      if (n % 5 == 1) cycles.push_back(at + 128);
      if (n % 5 == 3) cycles.push_back(at + 60);
      if (n % 5 == 2) cycles.push_back(at + 131);
      at += (n >= 20) ? 300 + 40 * (n % 3) : (n % 5 == 2) ? MIN_DWELL + 4 : MIN_DWELL;
    end
    plan_strobes(cycles);
    wait_hops_done();
    core_cycles(300);
    sources_stop();
    drain();
    check_counters();
    guard_limits(400);
    drain();
    check_counters();
    guard_edge(480);
    drain();
    check_counters();
    same_tag_after_hop(430);
    drain();
    check_counters();
    swap_between_lanes(460);
    drain();
    check_counters();
  endtask

  // rising clk_chan edges around a time
  function automatic real chan_edge_at_or_before(real t);
    return chan_phase + ($floor((t - chan_phase) / chan_period + 0.5) - 0.5) * chan_period;
  endfunction

  function automatic real chan_edge_at_or_after(real t);
    return chan_phase + ($ceil((t - chan_phase) / chan_period + 0.5) - 0.5) * chan_period;
  endfunction

  // a block whose first sample is taken at the clk_chan edge first_ns
  task automatic drive_block_at(int beam, int tag, int lane, real first_ns);
    int sample_i [];
    int sample_q [];
    random_block(sample_i, sample_q);
    while ($realtime < first_ns - chan_period - 0.001) @(posedge clk_chan);
    drive_block(beam, tag, sample_i, sample_q, 0);
    model.block(lane, tag, sample_i, sample_q);
  endtask

  // beams 0 and 1 take turns; each hop has a last sample exactly 10 clk_core cycles before its capture edge and a
  // start of block exactly 1 cycle after it
  task automatic guard_limits(int first_tag);
    logic [7:0] masks [$] = '{8'h01, 8'h02};
    bit error;
    longint capture;
    for (int n = 0; n < 16; n++) context_write(first_tag + n, random_context(0), error);
    load_plan(masks);
    plan_even_hops(1, 10, MIN_DWELL);
    capture = strobe_cycle[0];
    wait_hops_done();
    for (int n = 0; n < 6; n++) begin
      int leaving = n % 2;
      int arriving = 1 - leaving;
      int leaving_lane = model.scheduler.beam_lane(leaving);
      real capture_ns;
      real last_ns;
      capture = capture + 160;
      plan_strobes('{capture});
      capture_ns = core_cycle_ns(capture);
      last_ns = chan_edge_at_or_before(capture_ns - 10.0 * core_period);
      fork
        drive_block_at(leaving, first_tag + 2 * n, leaving_lane, last_ns - 63.0 * chan_period);
        begin
          real first_ns = chan_edge_at_or_after(capture_ns + core_period);
          int arriving_lane = hop_lane[hop_states - 1][arriving];
          drive_block_at(arriving, first_tag + 2 * n + 1, arriving_lane, first_ns);
        end
      join
    end
    wait_hops_done();
  endtask

  // In simulation a synchronizer takes its input at the first clk_core edge after it changes. A sample is stored at
  // the clk_chan edge after its pin edge, and it leaves the FIFO under the old lane assignment, at edge H+2 at the
  // latest, when that store comes before edge H-1.
  function automatic bit before_switch(real pin_ns, real capture_ns);
    return pin_ns + chan_period < capture_ns - core_period;
  endfunction

  // capture cycle from earliest on that has a clk_chan edge exactly distance_ns before it
  function automatic longint capture_at_distance(longint earliest, real distance_ns);
    for (longint cycle = earliest; cycle < earliest + 25; cycle++) begin
      real pin_ns = core_cycle_ns(cycle) - distance_ns;
      if (pin_ns - chan_edge_at_or_before(pin_ns + 0.01) < 0.01) return cycle;
    end
    fail($sformatf("no clk_chan edge %.2f ns before a capture edge", distance_ns));
    return earliest;
  endfunction

  // Beams 0 and 1 take turns on one lane. The last sample of the beam that goes dark is swept from the guard across
  // the edge that the FIFO, synchronizer and switch latency give, and near that edge the first start of block of the
  // beam that becomes lit is taken at the same clk_chan edge. The bench predicts which samples the old lane takes.
  // The rest of the block is lost, which shows in the saved context, in PARTIAL_SYMBOLS and in the symbol that never
  // leaves. A start of block taken before the edge is drained with its block.
  task automatic guard_edge(int first_tag);
    localparam real AT_GUARD = -12.0;
    logic [7:0] masks [$] = '{8'h01, 8'h02};
    real dark [$] = '{120.05, 47.55, 36.55, 26.55, 26.05, 25.55, 25.05, 24.55, 24.05, 23.55, 23.05, 22.55, 10.55};
    real lit [$] = '{AT_GUARD, AT_GUARD, AT_GUARD, 26.55, 26.05, 25.55, 25.05, 24.55, 24.05, 23.55, 23.05, 22.55, AT_GUARD};
    real read_nearest = 1.0e9;
    real lost_farthest = 0.0;
    real drained_nearest = 1.0e9;
    real kept_farthest = 0.0;
    bit error;
    load_plan(masks);
    hop_soon();
    foreach (dark[n]) begin
      int leaving_tag = first_tag + 2 * n;
      int arriving_tag = first_tag + 2 * n + 1;
      int leaving = (model.scheduler.beam_lane(0) >= 0) ? 0 : 1;
      int lane = model.scheduler.beam_lane(leaving);
      int leaving_i [];
      int leaving_q [];
      int arriving_i [];
      int arriving_q [];
      int taken_i [];
      int taken_q [];
      int taken = 0;
      int found = -1;
      bit kept;
      longint capture;
      real capture_ns;
      real last_ns;
      real first_ns;
      context_t original;
      context_t value;
      bit partial;
      context_write(leaving_tag, random_context(0), error);
      context_write(arriving_tag, random_context(0), error);
      original = model.bank[leaving_tag];
      capture = capture_at_distance(capture_from(core_cycle_now() + 100), dark[n]);
      capture_ns = core_cycle_ns(capture);
      last_ns = capture_ns - dark[n];
      first_ns = chan_edge_at_or_after(capture_ns - lit[n] - 0.01);
      kept = !before_switch(first_ns, capture_ns);
      plan_strobes('{capture});
      if (hop_lane[hop_states - 1][1 - leaving] != lane) fail("the lit beam does not take the lane of the beam that went dark");
      random_block(leaving_i, leaving_q);
      random_block(arriving_i, arriving_q);
      for (int s = 0; s < BLOCK_SAMPLES; s++) begin
        if (before_switch(last_ns - real'(BLOCK_SAMPLES - 1 - s) * chan_period, capture_ns)) taken = s + 1;
      end
      taken_i = new[taken] (leaving_i);
      taken_q = new[taken] (leaving_q);
      model.block(lane, leaving_tag, taken_i, taken_q);
      fork
        drive_samples_at(leaving, leaving_tag, leaving_i, leaving_q, last_ns - real'(BLOCK_SAMPLES - 1) * chan_period);
        drive_samples_at(1 - leaving, arriving_tag, arriving_i, arriving_q, first_ns);
        begin
          wait_hops_done();
          if (kept) model.block(lane, arriving_tag, arriving_i, arriving_q);
        end
      join

      // the block that went dark, saved at the hop
      context_read(leaving_tag, value, error);
      for (int k = 0; k <= BLOCK_SAMPLES && found < 0; k++) begin
        if (after_cut(original, k, partial) == value) found = k;
      end
      if (error || value !== model.bank[leaving_tag]) begin
        fail($sformatf("last sample %.2f ns before the capture edge: context %0d reads %h (%0d samples taken), expected %h (%0d)",
                       dark[n], leaving_tag, value, found, model.bank[leaving_tag], taken));
      end
      if (found == BLOCK_SAMPLES && dark[n] < read_nearest) read_nearest = dark[n];
      if (found >= 0 && found < BLOCK_SAMPLES && dark[n] > lost_farthest) lost_farthest = dark[n];

      // the block of the lit beam is held by the lane if its start of block was kept
      context_read(arriving_tag, value, error);
      if (error != kept || (!error && value !== model.bank[arriving_tag])) begin
        fail($sformatf("first start of block %.2f ns before the capture edge: context %0d %s, expected %s", lit[n],
                       arriving_tag, error ? "held" : "free", kept ? "held" : "free"));
      end
      if (lit[n] != AT_GUARD) begin
        if (error && lit[n] > kept_farthest) kept_farthest = lit[n];
        if (!error && lit[n] < drained_nearest) drained_nearest = lit[n];
      end
    end
    if (lost_farthest >= read_nearest || kept_farthest >= drained_nearest) fail("the switch does not change at one edge");
    $display("guard edge: a last sample %.2f ns before the capture edge was read and one %.2f ns before it was lost;",
             read_nearest, lost_farthest);
    $display("guard edge: a first start of block %.2f ns before it was drained and one %.2f ns before it was kept (edge %.2f ns)",
             drained_nearest, kept_farthest, core_period + chan_period);
  endtask

  // manual blocks
  task automatic random_block(output int sample_i [], output int sample_q []);
    sample_i = new[BLOCK_SAMPLES];
    sample_q = new[BLOCK_SAMPLES];
    foreach (sample_i[s]) begin
      sample_i[s] = random_sample();
      sample_q[s] = random_sample();
    end
  endtask

  // one block from the next clk_chan edge; lane NO_LANE leaves it out of the model
  task automatic send_block(int beam, int tag, int lane);
    int ticket = manual_requested[beam];
    manual_requested[beam]++;
    manual_beam.push_back(beam);
    manual_tag.push_back(tag);
    manual_lane.push_back(lane);
    wait (manual_done[beam] > ticket);
  endtask

  task automatic wait_until_ns(real t);
    while ($realtime < t) @(posedge clk_chan);
  endtask

  // given samples whose first is taken at the clk_chan edge first_ns
  task automatic drive_samples_at(int beam, int tag, int sample_i [], int sample_q [], real first_ns);
    while ($realtime < first_ns - chan_period - 0.001) @(posedge clk_chan);
    drive_block(beam, tag, sample_i, sample_q, 0);
  endtask

  // the earliest legal capture cycle from a cycle on
  function automatic longint capture_from(longint earliest);
    return (planned_any && planned_last_accept + MIN_DWELL > earliest) ? planned_last_accept + MIN_DWELL : earliest;
  endfunction

  // The clocks repeat their phases every 25 clk_core cycles (300 ns), so hops at cycles of one residue see the same
  // synchronizer latencies and cut a block after the same number of samples.
  function automatic longint aligned_capture(longint earliest);
    longint cycle = capture_from(earliest);
    return cycle + (25 - cycle % 25) % 25;
  endfunction

  task automatic hop_soon();
    plan_strobes('{capture_from(core_cycle_now() + 20)});
    wait_hops_done();
  endtask

  // context after k samples of a block and a cut, which leaves the timing offset at 0
  function automatic context_t after_cut(context_t original, int samples, output bit partial);
    context_t value = original;
    int phase = {original.phase, 2'b00};
    int position = original.timing_offset;
    int length = 1 << (6 + original.rate_index);
    int count = original.symbol_count;
    partial = 0;
    if (samples == 0) return original;
    for (int s = 0; s < samples; s++) begin
      phase = next_phase(phase, position, 6 + original.rate_index, original.freq_offset);
      position++;
      if (position == length) begin
        position = 0;
        count = (count + 1) & 255;
      end
    end
    partial = (position != 0);
    value.phase = phase[15:2];
    value.timing_offset = '0;
    value.symbol_count = count[7:0];
    return value;
  endfunction

  // reads a cut context back and accepts it only if some sample count explains it
  task automatic resolve_cut(int tag, context_t original, int lane, int max_samples, output int found);
    context_t value;
    bit error = 1;
    bit partial;
    int tries = 0;
    found = -1;
    while (error && tries < 40) begin
      context_read(tag, value, error);
      if (error) core_cycles(20);
      tries++;
    end
    if (error) begin
      fail($sformatf("context %0d stays held after its block was cut", tag));
      return;
    end
    for (int k = 0; k <= max_samples && found < 0; k++) begin
      if (after_cut(original, k, partial) == value) found = k;
    end
    if (found < 0) begin
      fail($sformatf("context %0d reads %h after a cut; no sample count from %h explains it", tag, value, original));
    end else begin
      void'(after_cut(original, found, partial));
      if (partial) model.lane[lane].partial_symbols++;
    end
    model.bank[tag] = value;
  endtask

  // A block whose context was never activated was either not read before the switch at edge H+2, or read and its
  // restore cancelled by the hop, which counts in BLOCKS_DROPPED. Its head is read 3 to 7 clk_core edges after the
  // pin takes it, so between the two bounds either outcome is accepted.
  task automatic expect_cancel(int lane, real sob_ns, real capture_ns);
    logic [31:0] count;
    if (sob_ns <= capture_ns - 5.0 * core_period) begin
      model.lane[lane].blocks_dropped++;
    end else if (sob_ns <= capture_ns - core_period) begin
      ahb_read(16'h0060 + 16'(4 * lane), count);
      if (count == model.lane[lane].blocks_dropped + 1) model.lane[lane].blocks_dropped++;
    end
  endtask

  // a hop at each cycle of a restore window, and beams cut mid-block
  task automatic test_cuts();
    logic [7:0] masks [$] = '{8'h03, 8'h02};
    int offsets [$];
    bit error;
    start_bench();
    for (int d = -4; d <= 20; d++) offsets.push_back(d);
    offsets.push_back(28);
    offsets.push_back(40);
    offsets.push_back(52);
    foreach (offsets[i]) begin
      context_write(100 + i, random_context(0), error);
      context_write(200 + i, random_context(0), error);
      context_write(300 + i, random_context(0), error);
    end
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    wait_hops_done();
    foreach (offsets[i]) begin
      int lane_a = model.scheduler.beam_lane(0);
      int lane_b = model.scheduler.beam_lane(1);
      int tag_q = 100 + i;
      int tag_r = 200 + i;
      int tag_s = 300 + i;
      longint capture;
      context_t original;
      int found;
      fork
        send_block(1, tag_s, lane_b);
        send_block(0, tag_q, lane_a);
      join
      capture = core_cycle_now() + 30 + offsets[i];
      if (capture < planned_last_accept + MIN_DWELL) capture = planned_last_accept + MIN_DWELL;
      plan_strobes('{capture});
      original = model.bank[tag_r];
      wait_until_ns(core_cycle_ns(capture) - real'(offsets[i]) * core_period - 2.5 * chan_period);
      send_block(0, tag_r, NO_LANE);
      wait_hops_done();
      core_cycles(10);
      resolve_cut(tag_r, original, lane_a, 64, found);
      if (found == 0) expect_cancel(lane_a, sob_taken_ns[0], core_cycle_ns(capture));
      ahb_expect(16'h0060 + 16'(4 * lane_a), model.lane[lane_a].blocks_dropped,
                 $sformatf("BLOCKS_DROPPED[%0d] after a hop %0d cycles from a start of block (%0d samples taken)", lane_a,
                           offsets[i], found));
      ahb_expect(16'h0080 + 16'(4 * lane_a), model.lane[lane_a].partial_symbols,
                 $sformatf("PARTIAL_SYMBOLS[%0d] after a hop %0d cycles from a start of block (%0d samples taken)", lane_a,
                           offsets[i], found));
      send_block(1, tag_r, lane_b);
      send_block(1, tag_s, lane_b);
      plan_strobes('{(core_cycle_now() + 10 > planned_last_accept + MIN_DWELL) ? core_cycle_now() + 10 : planned_last_accept + MIN_DWELL});
      wait_hops_done();
    end
    drain();
    check_counters();
    saves_against_hop(0);
    drain();
    check_counters();
  endtask

  function automatic int beam_on_lane(int lane);
    for (int b = 0; b < BEAMS; b++) begin
      if (model.scheduler.beam_lane(b) == lane) return b;
    end
    return -1;
  endfunction

  // Lanes 0 to 2 start a block of bank 0 in the same cycle and save a context of bank 0, while AHB reads a context
  // of bank 0, and a hop moves every beam at each cycle around the restores. Port 0 writes one save a cycle, ahead of
  // the reads, so lane 2's save waits behind those of lanes 0 and 1, and a hop just after the restores puts its
  // marker at the NCO soonest after that save.
  task automatic saves_against_hop(int first_tag);
    logic [7:0] masks [$] = '{8'h07, 8'h38};
    int spare = first_tag + 90;
    bit error;
    context_write(spare, random_context(0), error);
    load_plan(masks);
    hop_soon();
    for (int offset = 6; offset <= 17; offset++) begin
      int round = offset - 6;
      int beams [3];
      int previous [3];
      int starting [3];
      int start_i [3][];
      int start_q [3][];
      context_t original [3];
      longint capture;
      real capture_ns;
      real sob_ns;
      for (int l = 0; l < 3; l++) begin
        beams[l] = beam_on_lane(l);
        previous[l] = first_tag + 3 * round + l;
        starting[l] = first_tag + 40 + 3 * round + l;
        context_write(previous[l], random_context(0), error);
        context_write(starting[l], random_context(0), error);
        original[l] = model.bank[starting[l]];
        random_block(start_i[l], start_q[l]);
      end
      fork
        send_block(beams[0], previous[0], 0);
        send_block(beams[1], previous[1], 1);
        send_block(beams[2], previous[2], 2);
      join
      capture = capture_from(core_cycle_now() + 20 + offset);
      capture_ns = core_cycle_ns(capture);
      sob_ns = chan_edge_at_or_after(capture_ns - real'(offset) * core_period);
      plan_strobes('{capture});
      fork
        drive_samples_at(beams[0], starting[0], start_i[0], start_q[0], sob_ns);
        drive_samples_at(beams[1], starting[1], start_i[1], start_q[1], sob_ns);
        drive_samples_at(beams[2], starting[2], start_i[2], start_q[2], sob_ns);
        begin
          context_t value;
          wait_until_ns(sob_ns - 2.0 * ahb_period);
          for (int n = 0; n < 3; n++) begin
            context_read(spare, value, error);
            if (error || value !== model.bank[spare]) fail($sformatf("context %0d reads %h beside saves, expected %h", spare, value, model.bank[spare]));
          end
        end
      join
      wait_hops_done();
      core_cycles(10);
      for (int l = 0; l < 3; l++) begin
        int found;
        context_t value;
        context_read(previous[l], value, error);
        if (error || value !== model.bank[previous[l]]) begin
          fail($sformatf("context %0d reads %h after its save beside a hop, expected %h", previous[l], value,
                         model.bank[previous[l]]));
        end
        resolve_cut(starting[l], original[l], l, 64, found);
        if (found == 0) expect_cancel(l, sob_ns, capture_ns);
        ahb_expect(16'h0060 + 16'(4 * l), model.lane[l].blocks_dropped,
                   $sformatf("BLOCKS_DROPPED[%0d] after a hop %0d cycles from a start of block on every lane", l, offset));
        ahb_expect(16'h0080 + 16'(4 * l), model.lane[l].partial_symbols,
                   $sformatf("PARTIAL_SYMBOLS[%0d] after a hop %0d cycles from a start of block on every lane", l, offset));
      end
    end
  endtask

  task automatic expect_transfer(bit write, logic [15:0] address, logic [2:0] size, bit expect_error, string what);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(write, address, 32'h0, size, rdata, error);
    if (error != expect_error) fail($sformatf("%s at %h size %0d: %s", what, address, size, error ? "ERROR" : "OKAY"));
  endtask

  // A clear of HOP_COUNT against a hop at each cycle around it, and reads at the same hclk phase. The port cannot
  // show the cycle in which a write executes, so the reads locate it: a read returns the count before an event of
  // its own cycle, and a write issued at the same phase executes in the same cycle. The clear wins, so the hop in
  // that cycle is seen neither by the read nor after the clear.
  task automatic clear_against_hop();
    localparam int SPAN = 16;
    bit read_old [SPAN];
    bit kept [SPAN];
    int read_old_from = -1;
    int kept_from = -1;
    real repeat_ns = 25.0 * core_period;
    for (int write = 0; write < 2; write++) begin
      for (int d = 0; d < SPAN; d++) begin
        logic [31:0] rdata;
        bit error;
        int count_before = hops_accepted;
        real issue_ns = hclk_first_ns + repeat_ns * $ceil(($realtime + 4.0 * core_period - hclk_first_ns) / repeat_ns);
        longint issue_cycle = longint'($floor(issue_ns / core_period + 0.5));
        while (issue_cycle + d < capture_from(0)) begin
          issue_ns += repeat_ns;
          issue_cycle += 25;
        end
        plan_strobes('{issue_cycle + d});
        wait (!ahb_busy);
        ahb_busy = 1;
        while ($realtime < issue_ns - 0.001) @(posedge hclk);
        ahb_issue(write[0], 16'h0014, 32'h0, 3'd2, rdata, error);
        ahb_busy = 0;
        wait_hops_done();
        if (write == 0) begin
          if (error || (rdata != count_before && rdata != count_before + 1)) begin
            fail($sformatf("HOP_COUNT reads %0d against a hop, expected %0d or one more", rdata, count_before));
          end
          read_old[d] = (rdata == count_before);
        end else begin
          ahb_read(16'h0014, rdata);
          if (error || rdata > 1) fail($sformatf("HOP_COUNT reads %0d after a clear against a hop", rdata));
          kept[d] = (rdata == 1);
          hops_accepted = rdata;
        end
      end
    end
    for (int d = SPAN - 1; d >= 0; d--) begin
      if (read_old[d]) read_old_from = d;
      if (kept[d]) kept_from = d;
    end
    for (int d = 0; d < SPAN; d++) begin
      if (read_old_from < 0 || read_old[d] != (d >= read_old_from)) fail($sformatf("reads against hops: %p", read_old));
      if (kept_from < 0 || kept[d] != (d >= kept_from)) fail($sformatf("clears against hops: %p", kept));
    end
    if (read_old_from < 1 || kept_from != read_old_from + 1) begin
      fail($sformatf("a hop in the cycle of a clear: reads see it from offset %0d, clears keep it from %0d",
                     read_old_from, kept_from));
    end
  endtask

  // registers, responses and the plan
  task automatic test_ahb();
    logic [7:0] masks [32];
    logic [15:0] unmapped [$] = '{16'h0020, 16'h003C, 16'h0060 + 16'(4 * lanes), 16'h0080 + 16'(4 * lanes),
                                  16'h00A0 + 16'(4 * lanes), 16'h00C0 + 16'(4 * lanes), 16'h00E0, 16'h00FC, 16'h0200,
                                  16'h0800, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
    start_bench();

    // access rules
    expect_transfer(1, 16'h0000, 3'd2, 1, "write to ID");
    expect_transfer(0, 16'h0004, 3'd2, 1, "read of COMMIT");
    expect_transfer(1, 16'h0008, 3'd2, 1, "write to STATUS");
    expect_transfer(1, 16'h0010, 3'd2, 1, "write to LANE_MAP");
    expect_transfer(1, 16'h0180, 3'd2, 1, "write to ACTIVE_PLAN");
    expect_transfer(1, 16'h01FC, 3'd2, 1, "write to ACTIVE_PLAN");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_transfer(0, 16'h0000, 3'(size), 1, "read of ID with a size other than a word");
        expect_transfer(1, 16'h0100, 3'(size), 1, "write of PLAN with a size other than a word");
      end
    end
    expect_transfer(0, 16'h0002, 3'd2, 1, "unaligned read");
    expect_transfer(1, 16'h0101, 3'd2, 1, "unaligned write");
    expect_transfer(0, 16'h1006, 3'd2, 1, "unaligned context read");
    foreach (unmapped[n]) begin
      expect_transfer(0, unmapped[n], 3'd2, 1, "read of an unmapped address");
      expect_transfer(1, unmapped[n], 3'd2, 1, "write of an unmapped address");
    end

    // reset values
    ahb_expect(16'h0000, id_value(), "ID");
    check_counters();
    for (int d = 0; d < 32; d++) begin
      ahb_expect(16'h0100 + 16'(4 * d), 0, "PLAN after reset");
      ahb_expect(16'h0180 + 16'(4 * d), 0, "ACTIVE_PLAN after reset");
    end
    ahb_expect(16'h000C, 0, "PLAN_LENGTH after reset");

    // commit of an empty bank, bad lengths and masks
    plan_commit();
    plan_length_write(0);
    plan_length_write(33);
    plan_length_write(63);
    plan_length_write(32);
    ahb_expect(16'h000C, 32, "PLAN_LENGTH");
    for (int d = 0; d < 32; d++) begin
      logic [7:0] mask;
      do mask = 8'($urandom); while (count_ones(mask) > lanes);
      masks[d] = mask;
      plan_write(d, mask);
    end
    plan_write(3, 8'((1 << (lanes + 1)) - 1));
    plan_write(4, 8'hFF);
    plan_write(5, 8'hF8);
    for (int d = 0; d < 32; d++) ahb_expect(16'h0100 + 16'(4 * d), {24'h0, masks[d]}, "PLAN");
    plan_length_write(5);
    ahb_expect(16'h000C, 5, "PLAN_LENGTH");
    ahb_write(16'h0004, 32'h0);
    ahb_expect(16'h0008, {MAP_REVISION, 24'h0}, "STATUS after a COMMIT write of 0");

    // commit, then plan writes before the strobe
    plan_commit();
    ahb_expect(16'h0008, status_value(), "STATUS with a commit pending");
    plan_write(1, 8'h00);
    plan_write(7, 8'h01);
    plan_length_write(2);
    ahb_expect(16'h0104, {24'h0, masks[1]}, "PLAN after a rejected write");
    ahb_expect(16'h000C, 5, "PLAN_LENGTH after a rejected write");
    core_cycles(50);
    for (int d = 0; d < 32; d++) ahb_expect(16'h0180 + 16'(4 * d), 0, "ACTIVE_PLAN before the strobe");

    // hops through the committed plan
    for (int h = 0; h < 8; h++) begin
      plan_even_hops(1, 10, MIN_DWELL);
      wait_hops_done();
      ahb_expect(16'h0008, status_value(), "STATUS");
      ahb_expect(16'h0010, model.scheduler.lane_map(), "LANE_MAP");
      if (h == 0) begin
        for (int d = 0; d < 32; d++) begin
          ahb_expect(16'h0180 + 16'(4 * d), {24'h0, masks[d]}, "ACTIVE_PLAN");
          ahb_expect(16'h0100 + 16'(4 * d), 0, "PLAN of the bank made inactive");
        end
        ahb_expect(16'h000C, 0, "PLAN_LENGTH of the bank made inactive");
      end
    end
    check_counters();

    // strobes inside the minimum dwell
    begin
      longint first = core_cycle_now() + 10;
      plan_strobes('{first, first + 64, first + 131, first + 136, first + 136 + MIN_DWELL, first + 136 + MIN_DWELL + 70});
    end
    wait_hops_done();
    check_counters();
    ahb_write(16'h0014, 32'h5);
    ahb_write(16'h0018, 32'hFFFF_FFFF);
    hops_accepted = 0;
    hops_ignored = 0;
    check_counters();

    // a second commit, back to bank 0
    plan_length_write(2);
    plan_write(0, 8'h81);
    plan_write(1, 8'h42);
    plan_commit();
    plan_even_hops(3, 10, MIN_DWELL);
    wait_hops_done();
    check_counters();
    clear_against_hop();
    check_counters();

    // IDLE and BUSY get a zero-wait OKAY
    wait (!ahb_busy);
    ahb_busy = 1;
    @(posedge hclk);
    after_ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'h0004;
    @(posedge hclk);
    after_ahb_edge();
    ahb_htrans = 2'b01;
    ahb_haddr = 16'h2000;
    for (int n = 0; n < 3; n++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    end
    @(posedge hclk);
    after_ahb_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
    check_counters();
  endtask

  // Lane x meets tag T while lane t holds it, and a hop changes lane x's beam at each cycle around that drop. The
  // cancel at the hop must not release T, so T stays with lane t, AHB access to T gets ERROR, and the new beam of
  // lane x meets T held as well.
  task automatic hop_around_held_drop(int tag);
    logic [7:0] masks [$] = '{8'h03, 8'h06};
    logic [31:0] rdata;
    context_t value;
    bit error;
    int lane_x;
    int lane_t;
    load_plan(masks);
    hop_soon();
    lane_x = model.scheduler.beam_lane(0);
    lane_t = model.scheduler.beam_lane(1);
    context_write(tag, random_context(0), error);
    tag_pool[1][0] = tag;
    pool_size[1] = 1;
    pool_next[1] = 0;
    packet_left[1] = 0;
    source_on[1] = 1;
    core_cycles(150);
    for (int d = -2; d <= 10; d++) begin
      longint capture = capture_from(core_cycle_now() + 40);
      real capture_ns = core_cycle_ns(capture);
      int sample_i [];
      int sample_q [];
      plan_strobes('{capture});
      if (hop_lane[hop_states - 1][2] != lane_x || hop_lane[hop_states - 1][1] != lane_t) begin
        fail("unexpected lane allocation");
      end
      random_block(sample_i, sample_q);
      drive_samples_at(0, tag, sample_i, sample_q, chan_edge_at_or_before(capture_ns - real'(d) * core_period));
      wait_hops_done();
      core_cycles(10);
      expect_cancel(lane_x, sob_taken_ns[0], capture_ns);
      ahb_expect(16'h0060 + 16'(4 * lane_x), model.lane[lane_x].blocks_dropped,
                 $sformatf("BLOCKS_DROPPED[%0d] after a hop %0d cycles from a start of block of a held tag",
                           lane_x, d));
      ahb_read(context_address(tag, 0), rdata, 1);
      ahb_write(context_address(tag, 1), 32'h0, 1);
      send_block(2, tag, lane_x);
      hop_soon();
    end
    source_on[1] = 0;
    wait (!source_busy[1]);
    ahb_read(context_address(tag, 1), rdata, 1);
    masks = '{8'h00};
    load_plan(masks);
    hop_soon();
    core_cycles(20);
    context_read(tag, value, error);
    if (error || value !== model.bank[tag]) begin
      fail($sformatf("context %0d reads %h after its lane went dark, expected %h", tag, value, model.bank[tag]));
    end
  endtask

  // A block of a tag that another lane holds, between two blocks of one packet at SF 7. The dropped block must leave
  // the packet's first block as it was, so the third block completes the symbol.
  task automatic held_tag_between_blocks(int first_tag);
    logic [7:0] masks [$];
    bit error;
    masks.push_back(beam_window(0));
    load_plan(masks);
    hop_soon();
    for (int holder = 0; holder < 2; holder++) begin
      int tag = first_tag + holder;
      context_write(tag, random_context(0), error);
      for (int b = 0; b < lanes; b++) context_write(first_tag + 8 + 8 * holder + b, random_context(1), error);
      send_block(holder, tag, model.scheduler.beam_lane(holder));
      fork
        packet_around_held(0, holder, tag, first_tag + 8 + 8 * holder);
        packet_around_held(1, holder, tag, first_tag + 8 + 8 * holder);
        packet_around_held(2, holder, tag, first_tag + 8 + 8 * holder);
        packet_around_held(3, holder, tag, first_tag + 8 + 8 * holder);
        packet_around_held(4, holder, tag, first_tag + 8 + 8 * holder);
      join
    end
  endtask

  task automatic packet_around_held(int beam, int holder, int tag, int first_packet);
    int lane = model.scheduler.beam_lane(beam);
    if (beam < lanes && beam != holder) begin
      send_block(beam, first_packet + beam, lane);
      send_block(beam, tag, lane);
      send_block(beam, first_packet + beam, lane);
    end
  endtask

  // context writes racing restores of the same tag, and access to held contexts
  task automatic test_contexts();
    logic [7:0] masks [$] = '{8'h01};
    context_t value;
    context_t readback;
    bit error;
    int tags [$] = '{5, 255, 256, 300, 511};
    start_bench();

    // both banks, both words; a lone word 0 write touches only the staging register
    foreach (tags[n]) begin
      value = random_context($urandom_range(3));
      context_write(tags[n], value, error);
      if (error) fail($sformatf("context %0d write answered ERROR", tags[n]));
    end
    foreach (tags[n]) begin
      context_read(tags[n], readback, error);
      if (error || readback !== model.bank[tags[n]]) fail($sformatf("context %0d reads %h", tags[n], readback));
    end
    ahb_write(context_address(5, 0), 32'hDEAD_BEEF);
    context_read(5, readback, error);
    if (error || readback !== model.bank[5]) fail("a word 0 write alone changed the bank");

    for (int t = 0; t < 4; t++) context_write(400 + t, random_context(0), error);
    for (int d = 0; d < 48; d++) context_write(420 + d, random_context(0), error);
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    wait_hops_done();

    // word 1 write at each offset around the restore of its tag
    for (int d = -20; d < 28; d++) begin
      int tag = 420 + d + 20;
      context_t fresh = random_context(0);
      real sob_ns;
      bit write_error = 0;
      int sample_i [];
      int sample_q [];
      send_block(0, 400 + (d & 3), 0);
      ahb_write(context_address(tag, 0), fresh[31:0]);
      random_block(sample_i, sample_q);
      @(posedge clk_chan);
      sob_ns = $realtime + chan_period;
      fork
        begin
          drive_block(0, tag, sample_i, sample_q, 0);
        end
        begin
          logic [31:0] rdata;
          while ($realtime < sob_ns + real'(d) * core_period - ahb_period) @(posedge clk_core);
          ahb_transfer(1, context_address(tag, 1), fresh[63:32], 3'd2, rdata, write_error);
        end
      join
      if (!write_error) model.bank[tag] = fresh;
      model.block(0, tag, sample_i, sample_q);
    end
    send_block(0, 400, 0);

    // a held context answers ERROR and keeps its value
    fork
      begin
        for (int n = 0; n < 4; n++) send_block(0, 401, 0);
      end
      begin
        logic [31:0] rdata;
        core_cycles(120);
        ahb_read(context_address(401, 0), rdata, 1);
        ahb_read(context_address(401, 1), rdata, 1);
        ahb_write(context_address(401, 0), 32'h0);
        ahb_write(context_address(401, 1), 32'h0, 1);
      end
    join
    send_block(0, 402, 0);
    core_cycles(100);
    context_read(401, readback, error);
    if (error || readback !== model.bank[401]) fail($sformatf("context 401 reads %h, expected %h", readback, model.bank[401]));
    drain();
    check_counters();
    hop_around_held_drop(480);
    drain();
    check_counters();
    held_tag_between_blocks(490);
    drain();
    check_counters();
    clear_counters();
    check_counters();
  endtask

  // Accesses issued at one hclk edge of the 25-cycle clock pattern execute a fixed number of cycles after the
  // latest clk_core edge. A STATUS read against a hop at each offset finds that number, as HOP_COUNT does in the
  // clear against a hop. The dwell index changes at edge H+1, so a read executed in cycle w shows the hop when
  // H <= w-2. HOP_COUNT is not used here, because it shows a hop two cycles later than that edge gives.
  longint access_offset;
  int stall_reads;
  int stall_reads_held;
  int stall_clears;

  function automatic real pattern_edge_ns(real earliest_ns);
    real repeat_ns = 25.0 * core_period;
    return hclk_first_ns + repeat_ns * $ceil((earliest_ns - hclk_first_ns) / repeat_ns);
  endfunction

  function automatic longint cycle_at_ns(real t);
    return longint'($floor(t / core_period + 0.5));
  endfunction

  // the caller holds the bus
  task automatic pattern_access(bit write, logic [15:0] address, logic [31:0] wdata, real issue_ns,
                                output logic [31:0] rdata, output bit error);
    if ($realtime > issue_ns + 0.001) fail($sformatf("access to %h issued after its hclk edge", address));
    while ($realtime < issue_ns - 0.001) @(posedge hclk);
    ahb_issue(write, address, wdata, 3'd2, rdata, error);
  endtask

  // the plan must change the dwell index at every hop
  task automatic find_access_offset();
    localparam int SPAN = 16;
    bit read_old [SPAN];
    int read_old_from = -1;
    for (int d = 0; d < SPAN; d++) begin
      logic [31:0] rdata;
      bit error;
      logic [31:0] status_before = status_value();
      logic [31:0] status_after;
      real issue_ns;
      longint issue_cycle;
      wait (!ahb_busy);
      ahb_busy = 1;
      issue_ns = pattern_edge_ns($realtime + 4.0 * core_period);
      issue_cycle = cycle_at_ns(issue_ns);
      while (issue_cycle + d < capture_from(0)) begin
        issue_ns += 25.0 * core_period;
        issue_cycle += 25;
      end
      plan_strobes('{issue_cycle + d});
      pattern_access(0, 16'h0008, 32'h0, issue_ns, rdata, error);
      ahb_busy = 0;
      wait_hops_done();
      status_after = status_value();
      if (status_after[12:8] == status_before[12:8]) fail("a hop left the dwell index as it was");
      if (error || (rdata !== status_before && rdata !== status_after)) begin
        fail($sformatf("STATUS reads %h against a hop, expected %h or %h", rdata, status_before, status_after));
      end
      read_old[d] = (rdata === status_before);
    end
    for (int d = SPAN - 1; d >= 0; d--) begin
      if (read_old[d]) read_old_from = d;
    end
    for (int d = 0; d < SPAN; d++) begin
      if (read_old_from < 0 || read_old[d] != (d >= read_old_from)) fail($sformatf("reads against hops: %p", read_old));
    end
    if (read_old_from < 1) fail($sformatf("STATUS shows a hop from offset %0d", read_old_from));
    access_offset = read_old_from + 1;
    $display("register access: executes %0d cycles after the clk_core edge before its hclk edge", access_offset);
  endtask

  task automatic stalls_read_exact(string what);
    logic [31:0] rdata;
    bit error;
    real issue_ns;
    longint execute;
    int low;
    int high;
    wait (!ahb_busy);
    ahb_busy = 1;
    issue_ns = pattern_edge_ns($realtime + ahb_period);
    execute = cycle_at_ns(issue_ns) + access_offset;
    pattern_access(0, 16'h001C, 32'h0, issue_ns, rdata, error);
    ahb_busy = 0;
    stalls_expected(execute, execute, low, high);
    if (low != high) fail("STREAM_STALLS cleared in a cycle that the bench does not know");
    if (error || rdata !== 32'(low)) begin
      fail($sformatf("STREAM_STALLS read in cycle %0d %s: %h, expected %0d (pin cycles %0d to %0d)", execute, what,
                     rdata, low, held_from_last, execute - 2));
    end
    stall_reads++;
    if (held_through(execute - 1) != held_through(execute - 2)) stall_reads_held++;
  endtask

  // The sink holds the stream from twelve cycles before the clear's cycle w up to w + last_offset. The clear loses
  // the stall of w-1 and counts the stalls from w on, so a beat held in w-1 and w alone reads 1 afterwards.
  task automatic stalls_clear_held(int last_offset);
    logic [31:0] rdata;
    bit error;
    real issue_ns;
    longint execute;
    wait (!ahb_busy);
    ahb_busy = 1;
    issue_ns = pattern_edge_ns($realtime + 20.0 * core_period);
    execute = cycle_at_ns(issue_ns) + access_offset;
    ready_low_first = execute - 12;
    ready_low_last = execute + last_offset;
    pattern_access(1, 16'h001C, $urandom, issue_ns, rdata, error);
    ahb_busy = 0;
    if (error) fail("STREAM_STALLS clear answered ERROR");
    held_from_first = execute;
    held_from_last = execute;
    while (held_last < execute + last_offset) @(negedge clk_core);
    if (held_through(execute + last_offset) - held_through(execute - 2) != last_offset + 2) begin
      fail($sformatf("no beat held from pin cycle %0d to %0d around the clear", execute - 1, execute + last_offset));
    end
    stall_clears++;
    stalls_read_exact($sformatf("after a clear in cycle %0d with a beat held up to cycle %0d", execute,
                                execute + last_offset));
  endtask

  // a stream phase with STREAM_STALLS read at random pattern edges, after clears against a held beat if asked
  task automatic stream_phase_reads(int cycles, bit clears);
    longint end_cycle = core_cycle_now() + cycles;
    all_sources_on();
    if (clears) begin
      core_cycles(900);
      for (int n = 0; n < 6; n++) stalls_clear_held(n % 3 - 1);
    end
    stalls_reads_until(end_cycle);
    sources_stop();
    drain();
    stalls_read_exact("after the stream drained");
  endtask

  task automatic stalls_reads_until(longint end_cycle);
    while (core_cycle_now() + 80 < end_cycle) begin
      core_cycles($urandom_range(40));
      stalls_read_exact("under traffic");
    end
    while (core_cycle_now() < end_cycle) @(posedge clk_core);
  endtask

  // every lane at SF 9 under sym_ready patterns, then an overflow
  task automatic test_stream();
    logic [7:0] masks [$];
    int late_beam;
    start_bench();
    check_revision("after reset");
    for (int b = 0; b < lanes; b++) setup_pool(b, 32 * b, 4, 3, 3);
    packet_symbols_max = 2;

    // two equal dwells, so that a hop changes the dwell index and no lane
    masks.push_back(beam_window(0));
    masks.push_back(beam_window(0));
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    wait_hops_done();
    find_access_offset();
    stream_phase_reads(2400, 1);
    ready_burst_period = 2;
    ready_burst_low = 1;
    block_gap = 70;
    stream_phase_reads(3000, 0);
    // The sink takes beats in 800 of every 1400 cycles, close to the stream load of three lanes at a gap of 16.
    // The gap grows with the lane count to keep that load, because a larger load fills the lane buffers, and
    // symbols are then dropped as the specification requires.
    ready_burst_period = 1400;
    ready_burst_low = 600;
    block_gap = (80 * lanes + 2) / 3 - 64;
    stream_phase_reads(4000, 0);
    check_counters();

    // Overflow from empty buffers with ready held low. A lane buffer holds exactly two SF 9 symbols, and the
    // arbiter reads only the few beats in flight before it stops, so each lane sends its first two symbols and
    // drops every later one. The last lane starts after the others have filled the stream and skid registers, so
    // none of its words is read and its second symbol takes the last free word.
    ready_burst_period = 0;
    block_gap = 0;
    ready_hold_low = 1;
    late_beam = 0;
    for (int b = 0; b < BEAMS; b++) begin
      if (model.scheduler.beam_lane(b) == lanes - 1) late_beam = b;
    end
    for (int b = 0; b < BEAMS; b++) source_on[b] = b != late_beam;
    core_cycles(200);
    source_on[late_beam] = 1;
    stalls_reads_until(core_cycle_now() + 3000);
    sources_stop();
    core_cycles(200);
    for (int l = 0; l < lanes; l++) begin
      if (model.lane[l].expected.size() < 3) begin
        fail($sformatf("lane %0d completed %0d symbols while sym_ready was held low", l, model.lane[l].expected.size()));
      end
      while (model.lane[l].expected.size() > 2) begin
        void'(model.lane[l].expected.pop_back());
        symbols_dropped[l]++;
      end
    end
    ready_hold_low = 0;
    drain();
    check_counters();

    // traffic after the overflow
    stream_phase_reads(1200, 0);
    check_counters();
    $display("stream stalls: %0d exact reads, %0d with a beat held in the cycle before, %0d clears against a held beat",
             stall_reads, stall_reads_held, stall_clears);
    if (stall_reads_held < 10 || stall_clears < 6) fail("too few STREAM_STALLS reads against a held beat");
    clear_counters();
    check_counters();
  endtask

  // One-sample blocks of the active tag at the full clk_chan rate. The lane takes a start of block at most every
  // third cycle, so the tag queue fills and samples are lost. Each block that enters is cut by the next, so every
  // sample shows either in BEAM_OVERFLOW or in PARTIAL_SYMBOLS, and the saved phase tells how many entered.
  task automatic overflow_burst(int beam, int tag, int other);
    localparam int BURST = 40;
    int lane = model.scheduler.beam_lane(beam);
    int one_i [];
    int one_q [];
    int phase;
    int entered;
    context_t expected;
    context_t value;
    logic [31:0] partial_before;
    logic [31:0] partial_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    bit error;
    send_block(beam, tag, lane);
    phase = model.lane[lane].phase;
    core_cycles(30);
    ahb_read(16'h0080 + 16'(4 * lane), partial_before);
    ahb_read(16'h0040 + 16'(4 * beam), overflow_before);
    one_i = new[1];
    one_q = new[1];
    @(posedge clk_chan);
    for (int n = 0; n < BURST; n++) begin
      one_i[0] = random_sample();
      one_q[0] = random_sample();
      drive_block(beam, tag, one_i, one_q, 0);
    end
    idle_chan(beam, 24);
    send_block(beam, other, lane);
    core_cycles(30);
    ahb_read(16'h0080 + 16'(4 * lane), partial_after);
    ahb_read(16'h0040 + 16'(4 * beam), overflow_after);
    entered = partial_after - partial_before;
    if (entered <= 0 || entered >= BURST || overflow_after - overflow_before != BURST - entered) begin
      fail($sformatf("beam %0d: %0d one-sample blocks, %0d cut in PARTIAL_SYMBOLS[%0d] and %0d in BEAM_OVERFLOW", beam,
                     BURST, entered, lane, overflow_after - overflow_before));
    end
    model.lane[lane].partial_symbols += entered;
    overflow_count[beam] += overflow_after - overflow_before;
    expected = model.bank[tag];
    for (int n = 0; n < entered; n++) phase = next_phase(phase, 0, 6, expected.freq_offset);
    expected.phase = phase[15:2];
    context_read(tag, value, error);
    if (error || value !== expected) begin
      fail($sformatf("beam %0d: context %0d reads %h after %0d one-sample blocks, expected %h", beam, tag, value, entered,
                     expected));
    end
    model.bank[tag] = expected;
  endtask

  task automatic overflow_bursts(int first_tag);
    logic [7:0] masks [$] = '{8'h07, 8'h38, 8'hC0};
    bit error;
    for (int b = 0; b < BEAMS; b++) begin
      context_write(first_tag + 2 * b, random_context(0), error);
      context_write(first_tag + 2 * b + 1, random_context(0), error);
    end
    load_plan(masks);
    for (int dwell = 0; dwell < 3; dwell++) begin
      int lit [$];
      hop_soon();
      for (int b = 0; b < BEAMS; b++) begin
        if (masks[dwell][b]) lit.push_back(b);
      end
      while (lit.size() < 3) lit.push_back(-1);
      fork
        if (lit[0] >= 0) overflow_burst(lit[0], first_tag + 2 * lit[0], first_tag + 2 * lit[0] + 1);
        if (lit[1] >= 0) overflow_burst(lit[1], first_tag + 2 * lit[1], first_tag + 2 * lit[1] + 1);
        if (lit[2] >= 0) overflow_burst(lit[2], first_tag + 2 * lit[2], first_tag + 2 * lit[2] + 1);
      join
    end
  endtask

  // restores whose timing offset within SF is exactly 8, with bits above SF set, which restore ignores
  task automatic offset_eight(int first_tag);
    bit error;
    for (int b = 0; b < lanes; b++) begin
      context_t value = random_context(b % 4);
      int length = 1 << (6 + b % 4);
      value.timing_offset = 9'h1FF & ~9'(length - 1) | 9'd8;
      context_write(first_tag + b, value, error);
      context_write(first_tag + 8 + b, random_context(0), error);
    end
    fork
      offset_eight_beam(0, first_tag);
      offset_eight_beam(1, first_tag);
      offset_eight_beam(2, first_tag);
      offset_eight_beam(3, first_tag);
      offset_eight_beam(4, first_tag);
    join
  endtask

  task automatic offset_eight_beam(int beam, int first_tag);
    if (beam < lanes) begin
      for (int n = 0; n < (2 << (beam % 4)); n++) send_block(beam, first_tag + beam, model.scheduler.beam_lane(beam));
      send_block(beam, first_tag + 8 + beam, model.scheduler.beam_lane(beam));
    end
  endtask

  // back-to-back packets at each SF with 66-cycle blocks, then interleaved packets
  task automatic test_packets();
    logic [7:0] masks [$];
    context_t value;
    bit error;
    int rounds [4] = '{24, 12, 6, 4};
    start_bench();
    block_gap = 2;
    packet_symbols_max = 1;
    masks.push_back(beam_window(0));
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    for (int rate = 0; rate < 4; rate++) begin
      for (int b = 0; b < lanes; b++) setup_pool(b, 128 * rate + 32 * b, 5, rate, rate);
      wait_hops_done();
      for (int b = 0; b < lanes; b++) source_on[b] = 1;
      core_cycles(rounds[rate] * 66 * (1 << rate));
      sources_stop();
      drain();
    end
    check_counters();

    // interleaved tags on one beam at SF 7 and SF 8, and a packet restored mid-symbol
    for (int rate = 1; rate < 3; rate++) begin
      value = random_context(rate);
      context_write(60 + rate, value, error);
      value = random_context(rate);
      context_write(70 + rate, value, error);
      for (int n = 0; n < 6 * (1 << rate); n++) begin
        send_block(0, ((n & 1) == 1) ? 60 + rate : 70 + rate, 0);
      end
      for (int n = 0; n < 3 * (1 << rate); n++) send_block(0, 60 + rate, 0);
    end
    value = random_context(2);
    value.timing_offset = 9'd100;
    context_write(80, value, error);
    context_write(81, random_context(0), error);
    for (int n = 0; n < 9; n++) send_block(0, 80, 0);
    send_block(0, 81, 0);
    offset_eight(90);
    drain();
    check_counters();
    overflow_bursts(200);
    drain();
    check_counters();
    clear_counters();
    check_counters();
  endtask

  // outputs near the clamp for a requantizer setting and the phase run of a fresh context
  function automatic void clamp_block(context_t value, output int sample_i [], output int sample_q []);
    int phase = {value.phase, 2'b00};
    int position = value.timing_offset;
    real targets [8] = '{127.0, 127.5, 128.0, -128.0, -128.5, -129.0, 0.5, -0.5};
    sample_i = new[BLOCK_SAMPLES];
    sample_q = new[BLOCK_SAMPLES];
    for (int s = 0; s < BLOCK_SAMPLES; s++) begin
      int cosine;
      int sine;
      real wanted;
      longint best = 0;
      longint best_error = -1;
      local_oscillator((phase >> 6) & 10'h3FF, cosine, sine);
      wanted = (value.scale == 0) ? 0.0 : targets[$urandom_range(7)] * (2.0 ** value.shift) / real'(value.scale);
      if ($urandom_range(3) == 0 || wanted > 5.0e5 || wanted < -5.0e5) begin
        sample_i[s] = random_sample();
        sample_q[s] = random_sample();
      end else begin
        for (int q = -40; q <= 40; q++) begin
          int i_value = int'((wanted + real'(q * sine)) / real'(cosine == 0 ? 1 : cosine));
          longint mix;
          longint distance;
          if (i_value > 511) i_value = 511;
          if (i_value < -512) i_value = -512;
          mix = longint'(i_value) * cosine - longint'(q) * sine;
          distance = (real'(mix) > wanted) ? longint'(real'(mix) - wanted) : longint'(wanted - real'(mix));
          if (best_error < 0 || distance < best_error) begin
            best_error = distance;
            sample_i[s] = i_value;
            sample_q[s] = q;
          end
        end
      end
      phase = next_phase(phase, position, 6 + value.rate_index, value.freq_offset);
      position = (position + 1) & 63;
    end
  endfunction

  task automatic requantizer_beam(int beam, int tag_count);
    int lane = model.scheduler.beam_lane(beam);
    int tags [$];
    for (int tag = beam; tag < tag_count && beam < lanes; tag += lanes) tags.push_back(tag);
    foreach (tags[j]) begin
      int sample_i [];
      int sample_q [];
      clamp_block(model.bank[tags[j]], sample_i, sample_q);
      @(posedge clk_chan);
      drive_block(beam, tags[j], sample_i, sample_q, 0);
      model.block(lane, tags[j], sample_i, sample_q);
      idle_chan(beam, 2);
    end
  endtask

  // requantizer settings through the whole path
  task automatic test_requantizer();
    logic [7:0] masks [$];
    int scales [5] = '{0, 1, 16'h0FFF, 16'h1000, 16'hFFFF};
    int tag = 0;
    bit error;
    start_bench();
    for (int n = 0; n < 5; n++) begin
      for (int shift = 0; shift < 32; shift++) begin
        context_t value = random_context(0);
        value.scale = 16'(scales[n]);
        value.shift = 5'(shift);
        context_write(tag, value, error);
        tag++;
      end
    end
    masks.push_back(beam_window(0));
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    wait_hops_done();
    fork
      requantizer_beam(0, tag);
      requantizer_beam(1, tag);
      requantizer_beam(2, tag);
      requantizer_beam(3, tag);
      requantizer_beam(4, tag);
    join
    drain();
    check_counters();
  endtask

  // minimum reset lengths
  function automatic real chan_reset_ns();
    return 4.0 * chan_period + 12.0 * core_period;
  endfunction

  function automatic real core_reset_ns();
    return 4.0 * core_period + 4.0 * chan_period + 4.0 * ahb_period;
  endfunction

  function automatic real ahb_reset_ns();
    return 4.0 * ahb_period + 4.0 * core_period;
  endfunction

  always @(negedge hclk) begin
    if (hresetn === 1'b0 && check_stream_idle && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("AHB slave not idle with OKAY during hresetn");
    end
  end

  task automatic core_reset_begin();
    rst_core_n = 0;
    core_in_reset = 1;
    core_reset_epoch++;
  endtask

  // the bench forgets the lanes and the plan when rst_core_n ends
  task automatic core_reset_end();
    rst_core_n = 1;
    @(posedge clk_core);
    core_in_reset = 0;
    model.reset_core();
    table_restart();
    planned_any = 0;
    hops_accepted = 0;
    hops_ignored = 0;
    for (int l = 0; l < lanes; l++) begin
      symbols_received[l] = 0;
      symbols_dropped[l] = 0;
    end
    for (int b = 0; b < BEAMS; b++) overflow_count[b] = 0;
    symbol_cycle.delete();
    symbol_lane.delete();
  endtask

  task automatic chan_reset_pulse(real length);
    rst_chan_n = 0;
    chan_in_reset = 1;
    chan_reset_epoch++;
    #(length);
    rst_chan_n = 1;
    chan_in_reset = 0;
  endtask

  // hresetn released at a rising hclk edge; the caller holds the bus
  task automatic ahb_reset_pulse(real length);
    real start = $realtime;
    hresetn = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while ($realtime < start + length) @(posedge hclk);
    after_ahb_edge();
    hresetn = 1'b1;
  endtask

  task automatic traffic_setup(int first_tag);
    logic [7:0] masks [$];
    for (int b = 0; b < BEAMS; b++) begin
      setup_pool(b, first_tag + 8 * b, 6, 0, 0);
      junk_when_dark[b] = 1;
    end
    packet_symbols_max = 1;
    masks.push_back(beam_window(0));
    load_plan(masks);
    plan_even_hops(1, 10, 20);
    wait_hops_done();
  endtask

  // a cut in every lit beam: P complete, T cut by the reset, N after it
  task automatic chan_reset_cut(int first_tag, int sample_offset);
    context_t original [3];
    int found;
    bit error;
    for (int b = 0; b < 3; b++) begin
      context_write(first_tag + b, random_context(0), error);
      context_write(first_tag + 8 + b, random_context(0), error);
      context_write(first_tag + 24 + b, random_context(0), error);
      original[b] = model.bank[first_tag + 8 + b];
    end
    fork
      send_block(0, first_tag + 0, model.scheduler.beam_lane(0));
      send_block(1, first_tag + 1, model.scheduler.beam_lane(1));
      send_block(2, first_tag + 2, model.scheduler.beam_lane(2));
    join
    core_cycles(12);
    fork
      send_block(0, first_tag + 8, NO_LANE);
      send_block(1, first_tag + 9, NO_LANE);
      send_block(2, first_tag + 10, NO_LANE);
      begin
        repeat (sample_offset + 3) @(posedge clk_chan);
        #(0.4 * chan_period);
        chan_reset_pulse(chan_reset_ns());
      end
    join
    core_cycles(20);
    fork
      send_block(0, first_tag + 24, model.scheduler.beam_lane(0));
      send_block(1, first_tag + 25, model.scheduler.beam_lane(1));
      send_block(2, first_tag + 26, model.scheduler.beam_lane(2));
    join
    core_cycles(30);
    for (int b = 0; b < 3; b++) resolve_cut(first_tag + 8 + b, original[b], model.scheduler.beam_lane(b), 64, found);
  endtask

  // with the FIFOs empty, beam 0 presents a lone start of block at the second clk_chan edge after rst_chan_n rises,
  // which is not taken, and beam 1 a whole block from the third, which is
  task automatic chan_reset_edges(int first_tag);
    int early_i [];
    int early_q [];
    int first_i [];
    int first_q [];
    context_t value;
    context_t original;
    bit error;
    bit partial;
    for (int b = 0; b < 2; b++) begin
      context_write(first_tag + b, random_context(0), error);
      context_write(first_tag + 8 + b, random_context(0), error);
    end
    original = model.bank[first_tag + 1];
    random_block(early_i, early_q);
    random_block(first_i, first_q);
    early_i = new[1] (early_i);
    early_q = new[1] (early_q);
    @(posedge clk_chan);
    #(0.4 * chan_period);
    chan_reset_pulse(chan_reset_ns());
    fork
      begin
        @(posedge clk_chan);
        drive_block(0, first_tag, early_i, early_q, 0);
      end
      begin
        repeat (2) @(posedge clk_chan);
        drive_block(1, first_tag + 1, first_i, first_q, 0);
        model.block(model.scheduler.beam_lane(1), first_tag + 1, first_i, first_q);
      end
    join
    fork
      send_block(0, first_tag + 8, model.scheduler.beam_lane(0));
      send_block(1, first_tag + 9, model.scheduler.beam_lane(1));
    join
    core_cycles(30);
    context_read(first_tag, value, error);
    if (error || value !== model.bank[first_tag]) fail("a start of block at the second clk_chan edge after rst_chan_n was taken");
    context_read(first_tag + 1, value, error);
    if (error || value !== model.bank[first_tag + 1]) begin
      fail($sformatf("the block from the third clk_chan edge after rst_chan_n: context reads %h, expected %h", value,
                     model.bank[first_tag + 1]));
      for (int k = 0; k <= 64; k++) begin
        if (after_cut(original, k, partial) == value) $display("its context matches %0d samples taken and cut", k);
      end
    end
  endtask

  // each reset alone in mid-traffic, and the first accepted edges after each
  task automatic test_resets();
    logic [31:0] rdata;
    bit error;
    bit write_error;
    logic [7:0] masks [$];
    start_bench();
    traffic_setup(0);
    all_sources_on();
    core_cycles(600);

    // hresetn alone: a write, then a read, in the first hclk cycle after it
    for (int n = 0; n < 2; n++) begin
      wait (!ahb_busy);
      ahb_busy = 1;
      @(posedge hclk);
      #(0.2 * ahb_period);
      ahb_reset_pulse(ahb_reset_ns());
      if (n == 0) begin
        ahb_issue(1, 16'h0124, 32'h0000_0011, 3'd2, rdata, error);
        if (error) fail("write in the first hclk cycle after hresetn answered ERROR");
        void'(model.scheduler.write_plan(9, 32'h11));
        void'(planner.write_plan(9, 32'h11));
      end else begin
        ahb_issue(0, 16'h0000, 32'h0, 3'd2, rdata, error);
        if (error || rdata !== id_value()) fail($sformatf("read in the first hclk cycle after hresetn: %h", rdata));
      end
      ahb_busy = 0;
      ahb_expect(16'h0124, 32'h11, "PLAN[9] written in the first cycle after hresetn");
      core_cycles(300);
    end

    // rst_chan_n alone, cutting blocks; then samples at the second and third edge after it
    sources_stop();
    drain();
    check_counters();
    chan_reset_edges(340);
    drain();
    check_counters();
    chan_reset_cut(300, 20);
    drain();
    check_counters();

    // rst_core_n alone in mid-traffic, with a beat held as it falls
    all_sources_on();
    core_cycles(500);
    ready_hold_low = 1;
    core_cycles(20);
    if (held_through(held_last) == held_through(held_last - 1)) fail("no beat held as rst_core_n falls");
    core_reset_begin();
    core_cycles(12);
    ahb_read(16'h0000, rdata, 1);
    core_cycles(30);
    core_reset_end();
    stalls_after_core_reset();
    check_revision("after rst_core_n");
    ready_hold_low = 0;
    sources_stop();
    core_cycles(20);
    check_counters();
    for (int d = 0; d < 32; d++) ahb_expect(16'h0180 + 16'(4 * d), 0, "ACTIVE_PLAN after rst_core_n");
    ahb_expect(16'h0124, 32'h0, "PLAN[9] after rst_core_n");

    // hop strobe at the second and the third rising edge after rst_core_n
    for (int edge_count = 2; edge_count <= 3; edge_count++) begin
      core_reset_begin();
      #(core_reset_ns());
      @(posedge clk_core);
      #(0.3 * core_period);
      rst_core_n = 1;
      repeat (edge_count - 1) @(posedge clk_core);
      after_core_edge();
      hop_strobe = 1'b1;
      @(posedge clk_core);
      after_core_edge();
      hop_strobe = 1'b0;
      core_in_reset = 0;
      model.reset_core();
      table_restart();
      planned_any = 0;
      hops_accepted = (edge_count == 3);
      hops_ignored = 0;
      if (edge_count == 3) void'(model.hop());
      core_cycles(20);
      for (int l = 0; l < lanes; l++) symbols_received[l] = 0;
      check_counters();
    end

    // an AHB write at the first hclk edge after rst_core_n
    core_reset_begin();
    #(core_reset_ns());
    wait (!ahb_busy);
    ahb_busy = 1;
    rst_core_n = 1;
    @(posedge hclk);
    ahb_issue(1, 16'h0104, 32'h0000_0003, 3'd2, rdata, write_error);
    ahb_busy = 0;
    core_in_reset = 0;
    model.reset_core();
    table_restart();
    planned_any = 0;
    hops_accepted = 0;
    if (!write_error) begin
      void'(model.scheduler.write_plan(1, 32'h3));
      void'(planner.write_plan(1, 32'h3));
    end
    ahb_expect(16'h0104, write_error ? 32'h0 : 32'h3, "PLAN[1] written at the first edge after rst_core_n");

    // traffic again
    traffic_setup(64);
    all_sources_on();
    core_cycles(1200);
    sources_stop();
    drain();
    check_counters();
  endtask

  // The first access after rst_core_n is taken at the fourth hclk edge after edge R, the first one always served.
  // The sink still holds sym_ready low, so a stall after the reset would count.
  task automatic stalls_after_core_reset();
    logic [31:0] rdata;
    bit error;
    int low;
    int high;
    wait (!ahb_busy);
    ahb_busy = 1;
    @(posedge clk_core);
    repeat (3) @(posedge hclk);
    ahb_issue(0, 16'h001C, 32'h0, 3'd2, rdata, error);
    ahb_busy = 0;
    stalls_expected(access_issue_cycle, access_done_cycle, low, high);
    if (error || $isunknown(rdata) || rdata < low || rdata > high) begin
      fail($sformatf("STREAM_STALLS reads %h, response %0d, as the first access after rst_core_n, expected %0d to %0d",
                     rdata, error, low, high));
    end
  endtask

  // resets swept over a bridge handshake and a FIFO write-to-read, and all together at minimum length
  task automatic test_reset_sweep();
    logic [31:0] rdata;
    bit error;
    start_bench();
    traffic_setup(0);
    all_sources_on();
    core_cycles(300);

    // hresetn at each cycle of a write's handshake
    for (int j = 0; j < 12; j++) begin
      logic [31:0] old_value;
      logic [31:0] value = 32'(8'h10 + j);
      // at most three beams lit, so the write after the reset is legal at every lane count
      logic [31:0] fresh = 32'(8'h20 + j % 4);
      old_value = {24'h0, model.scheduler.plan[1 - model.scheduler.active_bank][j]};
      wait (!ahb_busy);
      ahb_busy = 1;
      @(posedge hclk);
      after_ahb_edge();
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 16'h0100 + 16'(4 * j);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      after_ahb_edge();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = value;
      repeat (j) @(posedge hclk);
      #(0.1 * ahb_period);
      ahb_reset_pulse(ahb_reset_ns());
      ahb_issue(1, 16'h0140 + 16'(4 * j), fresh, 3'd2, rdata, error);
      if (error) fail($sformatf("write in the first cycle after hresetn (handshake cycle %0d) answered ERROR", j));
      ahb_busy = 0;
      void'(model.scheduler.write_plan(16 + j, fresh));
      void'(planner.write_plan(16 + j, fresh));
      ahb_read(16'h0100 + 16'(4 * j), rdata);
      if (rdata !== value && rdata !== old_value) fail($sformatf("PLAN[%0d] reads %h after a reset inside its write", j, rdata));
      void'(model.scheduler.write_plan(j, rdata));
      void'(planner.write_plan(j, rdata));
      ahb_expect(16'h0140 + 16'(4 * j), fresh, "PLAN written in the first cycle after hresetn");
    end
    sources_stop();
    drain();
    check_counters();

    // rst_chan_n at each clk_chan cycle of a block's first samples
    for (int j = 0; j < 8; j++) chan_reset_cut(256 + 28 * j, j);
    drain();
    check_counters();

    // rst_core_n at each hclk cycle of a read's handshake: the read ends, with either answer
    for (int j = 0; j < 8; j++) begin
      fork
        begin
          ahb_transfer(0, 16'h0000, 32'h0, 3'd2, rdata, error);
          if (!error && rdata !== id_value()) fail($sformatf("ID reads %h across rst_core_n", rdata));
        end
        begin
          @(posedge hclk);
          repeat (j) @(posedge hclk);
          #(0.6 * ahb_period);
          core_reset_begin();
          #(core_reset_ns());
          core_reset_end();
        end
      join
      core_cycles(10);
    end
    check_counters();

    // all three at minimum length, together, in mid-traffic
    traffic_setup(200);
    all_sources_on();
    core_cycles(400);
    wait (!ahb_busy);
    ahb_busy = 1;
    core_reset_begin();
    fork
      chan_reset_pulse(chan_reset_ns());
      ahb_reset_pulse(ahb_reset_ns());
      #(core_reset_ns());
    join
    ahb_busy = 0;
    sources_stop();
    core_reset_end();
    core_cycles(10);
    check_counters();
    traffic_setup(260);
    all_sources_on();
    core_cycles(1000);
    sources_stop();
    drain();
    check_counters();
  endtask

  // minimum-length resets together from a random start state
  task automatic test_reset_random();
    rst_core_n = 0;
    rst_chan_n = 0;
    hresetn = 0;
    fork
      begin
        #(chan_reset_ns());
        rst_chan_n = 1;
        chan_in_reset = 0;
      end
      begin
        while ($realtime < ahb_reset_ns()) @(posedge hclk);
        after_ahb_edge();
        hresetn = 1'b1;
      end
      begin
        #(core_reset_ns());
        core_reset_end();
      end
    join
    check_stream_idle = 1;
    core_cycles(4);
    discover_lanes();
    check_counters();
    traffic_setup(0);
    all_sources_on();
    core_cycles(1500);
    sources_stop();
    drain();
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "capacity": test_capacity();
      "hops": test_hops();
      "cuts": test_cuts();
      "ahb": test_ahb();
      "contexts": test_contexts();
      "stream": test_stream();
      "packets": test_packets();
      "requantizer": test_requantizer();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // about two and a half times each run's length
  function automatic real test_time_limit(string name);
    case (name)
      "workload": return 500.0e3;
      "capacity": return 300.0e3;
      "hops": return 850.0e3;
      "cuts": return 875.0e3;
      "ahb": return 500.0e3;
      "contexts": return 650.0e3;
      "stream": return 600.0e3;
      "packets": return 700.0e3;
      "requantizer": return 400.0e3;
      "resets": return 500.0e3;
      "reset_sweep": return 650.0e3;
      "reset_random": return 200.0e3;
      default: return 100.0e3;
    endcase
  endfunction

  task automatic report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
  endtask

  initial begin
    wait (clocks_running);
    #(test_time_limit(test_name));
    fail("watchdog: the test did not finish in time");
    report();
    $finish;
  end

  // main
  initial begin
    real period_arg;
    errors = 0;
    lockstep_starts = 0;
    for (int b = 0; b < BEAMS; b++) overflow_count[b] = 0;
    clocks_running = 0;
    ahb_busy = 0;
    core_reset_epoch = 0;
    chan_reset_epoch = 0;
    hops_accepted = 0;
    hops_ignored = 0;
    planned_any = 0;
    planned_last_accept = 0;
    check_stream_idle = 0;
    previous_stall = 0;
    for (int l = 0; l < lanes; l++) begin
      receiving[l] = 0;
      symbols_received[l] = 0;
      symbols_dropped[l] = 0;
    end
    rst_core_n = 0;
    rst_chan_n = 0;
    hresetn = 0;
    core_in_reset = 1;
    chan_in_reset = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_period = 12.0;
    if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
    chan_period = core_period * 12.5 / 12.0;
    ahb_period = core_period * 25.0 / 12.0;
    chan_phase = 1.7;
    if (test_name == "capacity" || test_name == "packets") chan_period = core_period;
    lanes = 4;
    model = new(lanes);
    default_traffic_settings();
    table_restart();
    if (check_requantizer_examples() != 0) fail("model: requantizer examples of Arithmetic, section 6.1.4");
    clocks_running = 1;
    $display("test %s: clk_core %.3f ns, clk_chan %.3f ns, hclk %.3f ns", test_name, core_period, chan_period, ahb_period);
    run_test(test_name);
    report();
    $finish;
  end

endmodule
