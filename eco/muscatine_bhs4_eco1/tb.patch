--- a/tb/muscatine_bhs_tb.sv
+++ b/tb/muscatine_bhs_tb.sv
@@ -8,6 +8,7 @@
   localparam int MAX_HOPS = 1024;
   localparam int JUNK_TAG = 9'h1FF;
   localparam int NO_LANE = -1;
+  localparam logic [7:0] MAP_REVISION = 8'd1;
 
   // ports
   logic clk_core;
@@ -458,6 +459,8 @@
   int ready_burst_period;
   int ready_burst_low;
   bit ready_hold_low;
+  longint ready_low_first = -1;
+  longint ready_low_last = -2;
 
   initial begin
     sym_ready = 0;
@@ -467,6 +470,8 @@
       after_core_edge();
       if (ready_hold_low) begin
         sym_ready = 1'b0;
+      end else if (core_cycle_now() + 1 >= ready_low_first && core_cycle_now() + 1 <= ready_low_last) begin
+        sym_ready = 1'b0;
       end else if (ready_burst_period > 0 && (core_cycle_now() % ready_burst_period) < ready_burst_low) begin
         sym_ready = 1'b0;
       end else if (ready_low_percent > 0) begin
@@ -545,6 +550,42 @@
     end
   end
 
+  // held_total[c] counts the pin cycles up to c with a beat held. STREAM_STALLS counts them from the last clear or
+  // reset, whose first counted cycle lies between held_from_first and held_from_last.
+  int held_total [longint];
+  longint held_last;
+  longint held_from_first;
+  longint held_from_last;
+
+  always @(negedge clk_core) begin
+    longint cycle;
+    bit held;
+    cycle = core_cycle_now() + 1;
+    held = rst_core_n === 1'b1 && sym_valid === 1'b1 && sym_ready === 1'b0;
+    held_total[cycle] = (held_total.exists(cycle - 1) ? held_total[cycle - 1] : 0) + int'(held);
+    held_last = cycle;
+    if (rst_core_n !== 1'b1) begin
+      held_from_first = cycle + 1;
+      held_from_last = cycle + 1;
+    end
+  end
+
+  function automatic int held_through(longint cycle);
+    if (cycle > held_last) fail($sformatf("pin cycle %0d asked for before it was seen", cycle));
+    return held_total.exists(cycle) ? held_total[cycle] : 0;
+  endfunction
+
+  // A read executed in cycle w returns the stalls of pin cycles up to w-2, and a clear in cycle w counts them from
+  // w on. A read known only within a window of cycles gets a range.
+  function automatic void stalls_expected(longint read_first, longint read_last, output int low, output int high);
+    low = held_through(read_first - 2) - held_through(held_from_last - 1);
+    high = held_through(read_last - 2) - held_through(held_from_first - 1);
+    if (low < 0) low = 0;
+    if (high < 0) high = 0;
+    if (low > 16'hFFFF) low = 16'hFFFF;
+    if (high > 16'hFFFF) high = 16'hFFFF;
+  endfunction
+
   function automatic void take_beat(int lane, logic first, logic last, logic [8:0] tag, logic [7:0] index, logic [63:0] data);
     bhs_symbol symbol;
     if (lane >= lanes) begin
@@ -590,11 +631,16 @@
     ahb_hwdata = '0;
   end
 
+  // clk_core cycles at the issue and the answer of the latest transfer
+  longint access_issue_cycle;
+  longint access_done_cycle;
+
   // called just after a rising hclk edge; the address phase is driven at once
   task automatic ahb_issue(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
     int wait_cycles = 0;
     bit error_first = 0;
+    access_issue_cycle = core_cycle_now();
     after_ahb_edge();
     ahb_hsel = 1'b1;
     ahb_htrans = 2'b10;
@@ -626,6 +672,7 @@
     if ($isunknown({ahb_hresp, ahb_hreadyout})) fail("AHB response unknown");
     if (error && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", address));
     if (!error && write == 0 && $isunknown(ahb_hrdata)) fail($sformatf("AHB read of %h unknown", address));
+    access_done_cycle = core_cycle_now();
     @(posedge hclk);
   endtask
 
@@ -638,9 +685,13 @@
   int requests_done;
   logic [31:0] answer_rdata [int];
   bit answer_error [int];
+  longint answer_first [int];
+  longint answer_last [int];
 
-  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
-                              output logic [31:0] rdata, output bit error);
+  // first and last are the clk_core cycles between which the access executes
+  task automatic ahb_transfer_timed(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
+                                    output logic [31:0] rdata, output bit error, output longint first,
+                                    output longint last);
     int ticket = requests_issued;
     requests_issued++;
     request_write.push_back(write);
@@ -650,8 +701,19 @@
     wait (requests_done > ticket);
     rdata = answer_rdata[ticket];
     error = answer_error[ticket];
+    first = answer_first[ticket];
+    last = answer_last[ticket];
     answer_rdata.delete(ticket);
     answer_error.delete(ticket);
+    answer_first.delete(ticket);
+    answer_last.delete(ticket);
+  endtask
+
+  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
+                              output logic [31:0] rdata, output bit error);
+    longint first;
+    longint last;
+    ahb_transfer_timed(write, address, wdata, size, rdata, error, first, last);
   endtask
 
   initial begin
@@ -671,6 +733,8 @@
       void'(request_size.pop_front());
       answer_rdata[requests_done] = rdata;
       answer_error[requests_done] = error;
+      answer_first[requests_done] = access_issue_cycle;
+      answer_last[requests_done] = access_done_cycle;
       requests_done++;
       ahb_busy = 0;
     end
@@ -697,6 +761,43 @@
     if (rdata !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, rdata, expected));
   endtask
 
+  task automatic stalls_expect(string what);
+    logic [31:0] rdata;
+    bit error;
+    longint first;
+    longint last;
+    int low;
+    int high;
+    ahb_transfer_timed(0, 16'h001C, 32'h0, 3'd2, rdata, error, first, last);
+    stalls_expected(first, last, low, high);
+    if (error || $isunknown(rdata) || rdata < low || rdata > high) begin
+      fail($sformatf("STREAM_STALLS (001c) reads %h %s, expected %0d to %0d", rdata, what, low, high));
+    end
+  endtask
+
+  task automatic stalls_clear();
+    logic [31:0] rdata;
+    bit error;
+    longint first;
+    longint last;
+    ahb_transfer_timed(1, 16'h001C, $urandom, 3'd2, rdata, error, first, last);
+    if (error) fail("STREAM_STALLS clear answered ERROR");
+    held_from_first = first;
+    held_from_last = last;
+  endtask
+
+  function automatic logic [31:0] status_value();
+    return {MAP_REVISION, 24'h0} | model.scheduler.status();
+  endfunction
+
+  task automatic check_revision(string when);
+    logic [31:0] rdata;
+    ahb_read(16'h0008, rdata);
+    if (rdata[31:24] !== MAP_REVISION) begin
+      fail($sformatf("register map revision STATUS[31:24] reads %h %s, expected %h", rdata[31:24], when, MAP_REVISION));
+    end
+  endtask
+
   function automatic logic [15:0] context_address(int tag, int word);
     return 16'h1000 + 16'(tag * 8 + word * 4);
   endfunction
@@ -836,9 +937,10 @@
     values.push_back(model.scheduler.lane_map());
     names.push_back("LANE_MAP");
     addresses.push_back(16'h0008);
-    values.push_back(model.scheduler.status());
+    values.push_back(status_value());
     names.push_back("STATUS");
     foreach (addresses[n]) ahb_expect(addresses[n], values[n], names[n]);
+    stalls_expect("with the other counters");
   endtask
 
   task automatic clear_counters();
@@ -860,6 +962,7 @@
     ahb_write(16'h0018, 0);
     hops_accepted = 0;
     hops_ignored = 0;
+    stalls_clear();
   endtask
 
   // waits until every expected symbol has left, then a quiet stretch
@@ -1740,7 +1843,7 @@
   // registers, responses and the plan
   task automatic test_ahb();
     logic [7:0] masks [32];
-    logic [15:0] unmapped [$] = '{16'h001C, 16'h0020, 16'h003C, 16'h0060 + 16'(4 * lanes), 16'h0080 + 16'(4 * lanes),
+    logic [15:0] unmapped [$] = '{16'h0020, 16'h003C, 16'h0060 + 16'(4 * lanes), 16'h0080 + 16'(4 * lanes),
                                   16'h00A0 + 16'(4 * lanes), 16'h00C0 + 16'(4 * lanes), 16'h00E0, 16'h00FC, 16'h0200,
                                   16'h0800, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
     start_bench();
@@ -1795,11 +1898,11 @@
     plan_length_write(5);
     ahb_expect(16'h000C, 5, "PLAN_LENGTH");
     ahb_write(16'h0004, 32'h0);
-    ahb_expect(16'h0008, 32'h0, "STATUS after a COMMIT write of 0");
+    ahb_expect(16'h0008, {MAP_REVISION, 24'h0}, "STATUS after a COMMIT write of 0");
 
     // commit, then plan writes before the strobe
     plan_commit();
-    ahb_expect(16'h0008, model.scheduler.status(), "STATUS with a commit pending");
+    ahb_expect(16'h0008, status_value(), "STATUS with a commit pending");
     plan_write(1, 8'h00);
     plan_write(7, 8'h01);
     plan_length_write(2);
@@ -1812,7 +1915,7 @@
     for (int h = 0; h < 8; h++) begin
       plan_even_hops(1, 10, MIN_DWELL);
       wait_hops_done();
-      ahb_expect(16'h0008, model.scheduler.status(), "STATUS");
+      ahb_expect(16'h0008, status_value(), "STATUS");
       ahb_expect(16'h0010, model.scheduler.lane_map(), "LANE_MAP");
       if (h == 0) begin
         for (int d = 0; d < 32; d++) begin
@@ -2047,11 +2150,144 @@
     check_counters();
   endtask
 
-  task automatic run_stream_phase(int cycles);
+  // Accesses issued at one hclk edge of the 25-cycle clock pattern execute a fixed number of cycles after the
+  // latest clk_core edge. A STATUS read against a hop at each offset finds that number, as HOP_COUNT does in the
+  // clear against a hop. The dwell index changes at edge H+1, so a read executed in cycle w shows the hop when
+  // H <= w-2. HOP_COUNT is not used here, because it shows a hop two cycles later than that edge gives.
+  longint access_offset;
+  int stall_reads;
+  int stall_reads_held;
+  int stall_clears;
+
+  function automatic real pattern_edge_ns(real earliest_ns);
+    real repeat_ns = 25.0 * core_period;
+    return hclk_first_ns + repeat_ns * $ceil((earliest_ns - hclk_first_ns) / repeat_ns);
+  endfunction
+
+  function automatic longint cycle_at_ns(real t);
+    return longint'($floor(t / core_period + 0.5));
+  endfunction
+
+  // the caller holds the bus
+  task automatic pattern_access(bit write, logic [15:0] address, logic [31:0] wdata, real issue_ns,
+                                output logic [31:0] rdata, output bit error);
+    if ($realtime > issue_ns + 0.001) fail($sformatf("access to %h issued after its hclk edge", address));
+    while ($realtime < issue_ns - 0.001) @(posedge hclk);
+    ahb_issue(write, address, wdata, 3'd2, rdata, error);
+  endtask
+
+  // the plan must change the dwell index at every hop
+  task automatic find_access_offset();
+    localparam int SPAN = 16;
+    bit read_old [SPAN];
+    int read_old_from = -1;
+    for (int d = 0; d < SPAN; d++) begin
+      logic [31:0] rdata;
+      bit error;
+      logic [31:0] status_before = status_value();
+      logic [31:0] status_after;
+      real issue_ns;
+      longint issue_cycle;
+      wait (!ahb_busy);
+      ahb_busy = 1;
+      issue_ns = pattern_edge_ns($realtime + 4.0 * core_period);
+      issue_cycle = cycle_at_ns(issue_ns);
+      while (issue_cycle + d < capture_from(0)) begin
+        issue_ns += 25.0 * core_period;
+        issue_cycle += 25;
+      end
+      plan_strobes('{issue_cycle + d});
+      pattern_access(0, 16'h0008, 32'h0, issue_ns, rdata, error);
+      ahb_busy = 0;
+      wait_hops_done();
+      status_after = status_value();
+      if (status_after[12:8] == status_before[12:8]) fail("a hop left the dwell index as it was");
+      if (error || (rdata !== status_before && rdata !== status_after)) begin
+        fail($sformatf("STATUS reads %h against a hop, expected %h or %h", rdata, status_before, status_after));
+      end
+      read_old[d] = (rdata === status_before);
+    end
+    for (int d = SPAN - 1; d >= 0; d--) begin
+      if (read_old[d]) read_old_from = d;
+    end
+    for (int d = 0; d < SPAN; d++) begin
+      if (read_old_from < 0 || read_old[d] != (d >= read_old_from)) fail($sformatf("reads against hops: %p", read_old));
+    end
+    if (read_old_from < 1) fail($sformatf("STATUS shows a hop from offset %0d", read_old_from));
+    access_offset = read_old_from + 1;
+    $display("register access: executes %0d cycles after the clk_core edge before its hclk edge", access_offset);
+  endtask
+
+  task automatic stalls_read_exact(string what);
+    logic [31:0] rdata;
+    bit error;
+    real issue_ns;
+    longint execute;
+    int low;
+    int high;
+    wait (!ahb_busy);
+    ahb_busy = 1;
+    issue_ns = pattern_edge_ns($realtime + ahb_period);
+    execute = cycle_at_ns(issue_ns) + access_offset;
+    pattern_access(0, 16'h001C, 32'h0, issue_ns, rdata, error);
+    ahb_busy = 0;
+    stalls_expected(execute, execute, low, high);
+    if (low != high) fail("STREAM_STALLS cleared in a cycle that the bench does not know");
+    if (error || rdata !== 32'(low)) begin
+      fail($sformatf("STREAM_STALLS read in cycle %0d %s: %h, expected %0d (pin cycles %0d to %0d)", execute, what,
+                     rdata, low, held_from_last, execute - 2));
+    end
+    stall_reads++;
+    if (held_through(execute - 1) != held_through(execute - 2)) stall_reads_held++;
+  endtask
+
+  // The sink holds the stream from twelve cycles before the clear's cycle w up to w + last_offset. The clear loses
+  // the stall of w-1 and counts the stalls from w on, so a beat held in w-1 and w alone reads 1 afterwards.
+  task automatic stalls_clear_held(int last_offset);
+    logic [31:0] rdata;
+    bit error;
+    real issue_ns;
+    longint execute;
+    wait (!ahb_busy);
+    ahb_busy = 1;
+    issue_ns = pattern_edge_ns($realtime + 20.0 * core_period);
+    execute = cycle_at_ns(issue_ns) + access_offset;
+    ready_low_first = execute - 12;
+    ready_low_last = execute + last_offset;
+    pattern_access(1, 16'h001C, $urandom, issue_ns, rdata, error);
+    ahb_busy = 0;
+    if (error) fail("STREAM_STALLS clear answered ERROR");
+    held_from_first = execute;
+    held_from_last = execute;
+    while (held_last < execute + last_offset) @(negedge clk_core);
+    if (held_through(execute + last_offset) - held_through(execute - 2) != last_offset + 2) begin
+      fail($sformatf("no beat held from pin cycle %0d to %0d around the clear", execute - 1, execute + last_offset));
+    end
+    stall_clears++;
+    stalls_read_exact($sformatf("after a clear in cycle %0d with a beat held up to cycle %0d", execute,
+                                execute + last_offset));
+  endtask
+
+  // a stream phase with STREAM_STALLS read at random pattern edges, after clears against a held beat if asked
+  task automatic stream_phase_reads(int cycles, bit clears);
+    longint end_cycle = core_cycle_now() + cycles;
     all_sources_on();
-    core_cycles(cycles);
+    if (clears) begin
+      core_cycles(900);
+      for (int n = 0; n < 6; n++) stalls_clear_held(n % 3 - 1);
+    end
+    stalls_reads_until(end_cycle);
     sources_stop();
     drain();
+    stalls_read_exact("after the stream drained");
+  endtask
+
+  task automatic stalls_reads_until(longint end_cycle);
+    while (core_cycle_now() + 80 < end_cycle) begin
+      core_cycles($urandom_range(40));
+      stalls_read_exact("under traffic");
+    end
+    while (core_cycle_now() < end_cycle) @(posedge clk_core);
   endtask
 
   // every lane at SF 9 under sym_ready patterns, then an overflow
@@ -2059,24 +2295,29 @@
     logic [7:0] masks [$];
     int late_beam;
     start_bench();
+    check_revision("after reset");
     for (int b = 0; b < lanes; b++) setup_pool(b, 32 * b, 4, 3, 3);
     packet_symbols_max = 2;
+
+    // two equal dwells, so that a hop changes the dwell index and no lane
+    masks.push_back(beam_window(0));
     masks.push_back(beam_window(0));
     load_plan(masks);
     plan_even_hops(1, 10, 20);
     wait_hops_done();
-    run_stream_phase(2400);
+    find_access_offset();
+    stream_phase_reads(2400, 1);
     ready_burst_period = 2;
     ready_burst_low = 1;
     block_gap = 70;
-    run_stream_phase(3000);
+    stream_phase_reads(3000, 0);
     // The sink takes beats in 800 of every 1400 cycles, close to the stream load of three lanes at a gap of 16.
     // The gap grows with the lane count to keep that load, because a larger load fills the lane buffers, and
     // symbols are then dropped as the specification requires.
     ready_burst_period = 1400;
     ready_burst_low = 600;
     block_gap = (80 * lanes + 2) / 3 - 64;
-    run_stream_phase(4000);
+    stream_phase_reads(4000, 0);
     check_counters();
 
     // Overflow from empty buffers with ready held low. A lane buffer holds exactly two SF 9 symbols, and the
@@ -2093,7 +2334,7 @@
     for (int b = 0; b < BEAMS; b++) source_on[b] = b != late_beam;
     core_cycles(200);
     source_on[late_beam] = 1;
-    core_cycles(3000);
+    stalls_reads_until(core_cycle_now() + 3000);
     sources_stop();
     core_cycles(200);
     for (int l = 0; l < lanes; l++) begin
@@ -2110,8 +2351,11 @@
     check_counters();
 
     // traffic after the overflow
-    run_stream_phase(1200);
+    stream_phase_reads(1200, 0);
     check_counters();
+    $display("stream stalls: %0d exact reads, %0d with a beat held in the cycle before, %0d clears against a held beat",
+             stall_reads, stall_reads_held, stall_clears);
+    if (stall_reads_held < 10 || stall_clears < 6) fail("too few STREAM_STALLS reads against a held beat");
     clear_counters();
     check_counters();
   endtask
@@ -2560,14 +2804,20 @@
     drain();
     check_counters();
 
-    // rst_core_n alone in mid-traffic
+    // rst_core_n alone in mid-traffic, with a beat held as it falls
     all_sources_on();
     core_cycles(500);
+    ready_hold_low = 1;
+    core_cycles(20);
+    if (held_through(held_last) == held_through(held_last - 1)) fail("no beat held as rst_core_n falls");
     core_reset_begin();
     core_cycles(12);
     ahb_read(16'h0000, rdata, 1);
     core_cycles(30);
     core_reset_end();
+    stalls_after_core_reset();
+    check_revision("after rst_core_n");
+    ready_hold_low = 0;
     sources_stop();
     core_cycles(20);
     check_counters();
@@ -2628,6 +2878,26 @@
     check_counters();
   endtask
 
+  // The first access after rst_core_n is taken at the fourth hclk edge after edge R, the first one always served.
+  // The sink still holds sym_ready low, so a stall after the reset would count.
+  task automatic stalls_after_core_reset();
+    logic [31:0] rdata;
+    bit error;
+    int low;
+    int high;
+    wait (!ahb_busy);
+    ahb_busy = 1;
+    @(posedge clk_core);
+    repeat (3) @(posedge hclk);
+    ahb_issue(0, 16'h001C, 32'h0, 3'd2, rdata, error);
+    ahb_busy = 0;
+    stalls_expected(access_issue_cycle, access_done_cycle, low, high);
+    if (error || $isunknown(rdata) || rdata < low || rdata > high) begin
+      fail($sformatf("STREAM_STALLS reads %h, response %0d, as the first access after rst_core_n, expected %0d to %0d",
+                     rdata, error, low, high));
+    end
+  endtask
+
   // resets swept over a bridge handshake and a FIFO write-to-read, and all together at minimum length
   task automatic test_reset_sweep();
     logic [31:0] rdata;
