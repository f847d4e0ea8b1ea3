`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 50.0;

  logic clk_scan = 1'b0;
  logic reset_pins = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [63:0] sym_data;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [2:0] sym_lane;
  logic [8:0] sym_tag;
  logic [7:0] sym_index;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // shift mode: every clock mux passes clk_scan and every flop takes its scan input
  muscatine_bhs dut (
    .clk_core(1'b0),
    .clk_chan(1'b0),
    .hclk(1'b0),
    .clk_scan(clk_scan),
    .rst_core_n(reset_pins),
    .rst_chan_n(reset_pins),
    .hresetn(reset_pins),
    .beam_valid(8'd0),
    .beam_sob(8'd0),
    .beam_tag(72'd0),
    .beam_i(80'd0),
    .beam_q(80'd0),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_lane(sym_lane),
    .sym_tag(sym_tag),
    .sym_index(sym_index),
    .sym_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .hop_strobe(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .scan_mode(1'b1)
  );

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // chain lengths and clocks that the layout reports, one line a chain: chain N length L clock C
  int listed_length [CHAINS];
  string listed_clock [CHAINS];

  function automatic bit read_chain_file(string path);
    int channel;
    string line;
    int chain;
    int length;
    string clock;
    for (int i = 0; i < CHAINS; i++) begin
      listed_length[i] = -1;
      listed_clock[i] = "none";
    end
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $display("scan_shift: cannot read the chain file %s", path);
      return 0;
    end
    while ($fgets(line, channel) > 0) begin
      if ($sscanf(line, "chain %d length %d clock %s", chain, length, clock) == 3 && chain >= 0 && chain < CHAINS) begin
        listed_length[chain] = length;
        listed_clock[chain] = clock;
      end
    end
    $fclose(channel);
    return 1;
  endfunction

  // scan_in changes and scan_out is sampled at the falling edge, so a bit driven at step n
  // is seen at step n + L after a chain of L flops
  task automatic shift(logic [7:0] bits, output logic [7:0] seen);
    @(negedge clk_scan);
    seen = scan_out;
    scan_in = bits;
  endtask

  int measured [CHAINS];
  int extra_ones [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];

  function automatic logic pattern_bit(int n);
    return (n % 4) >= 2;
  endfunction

  initial begin
    string path;
    int limit;
    int longest;
    int failures;
    logic [7:0] seen;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/muscatine_bhs/pnr/scan_chains.txt";
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 16384;
    end

    // shift mode must hold every reset released, so the chains shift the same with the reset pins low
    if ($test$plusargs("resets_low")) begin
      reset_pins = 1'b0;
      $display("scan_shift: reset pins held low");
    end
    failures = 0;
    if (!read_chain_file(path)) begin
      failures++;
    end

    // flush every chain with zeros
    repeat (limit) shift(8'h00, seen);

    // a single one into each chain, chain i's in cycle i, so that two crossed chains of equal length differ
    for (int i = 0; i < CHAINS; i++) begin
      measured[i] = -1;
      extra_ones[i] = 0;
      unknown[i] = 0;
      mismatches[i] = 0;
    end
    for (int n = 0; n < limit + CHAINS; n++) begin
      logic [7:0] bits;
      bit waiting;
      for (int i = 0; i < CHAINS; i++) begin
        bits[i] = (n == i);
      end
      shift(bits, seen);
      waiting = 0;
      for (int i = 0; i < CHAINS; i++) begin
        if ($isunknown(seen[i])) begin
          unknown[i]++;
        end else if (seen[i] && measured[i] < 0) begin
          measured[i] = n - i;
        end else if (seen[i]) begin
          extra_ones[i]++;
        end
        waiting |= measured[i] < 0;
      end
      if (!waiting && n > CHAINS) begin
        break;
      end
    end

    // 0011 repeated, each chain in its own phase, compared at the far end after the measured length
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = measured[i] > longest ? measured[i] : longest;
    end
    for (int n = 0; n < longest + 16; n++) begin
      logic [7:0] bits;
      for (int i = 0; i < CHAINS; i++) begin
        bits[i] = pattern_bit(n + i);
      end
      shift(bits, seen);
      for (int i = 0; i < CHAINS; i++) begin
        int driven;
        logic expected;
        driven = n - measured[i];
        expected = (measured[i] < 0 || driven < 0) ? 1'b0 : pattern_bit(driven + i);
        if (seen[i] !== expected) begin
          mismatches[i]++;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      bit good;
      good = measured[i] > 0 && measured[i] == listed_length[i] && extra_ones[i] == 0 && unknown[i] == 0 &&
             mismatches[i] == 0;
      $display("scan_shift: chain %0d clock %s length %0d, listed %0d, unknown %0d, extra ones %0d, pattern errors %0d, %s",
               i, listed_clock[i], measured[i], listed_length[i], unknown[i], extra_ones[i], mismatches[i],
               good ? "ok" : "FAIL");
      failures += !good;
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
