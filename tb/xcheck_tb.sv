`timescale 1ns/1ps

module xcheck_tb;

  localparam int TAG = 5;
  localparam int BEAM = 0;
  localparam int BLOCKS = 2;
  localparam int AHB_TIMEOUT = 200;
  localparam int DRAIN_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_chan = 1'b0;
  logic hclk = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_chan_n = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0] beam_valid = '0;
  logic [7:0] beam_sob = '0;
  logic [71:0] beam_tag = '0;
  logic [79:0] beam_i = '0;
  logic [79:0] beam_q = '0;

  logic [63:0] sym_data;
  logic sym_valid;
  logic sym_first;
  logic sym_last;
  logic [2:0] sym_lane;
  logic [8:0] sym_tag;
  logic [7:0] sym_index;
  logic sym_ready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic hop_strobe = 1'b0;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // single slave on the bus, so its own ready is the bus ready
  wire ahb_hready = ahb_hreadyout;

  always #6.0 clk_core = ~clk_core;
  always #6.25 clk_chan = ~clk_chan;
  always #12.5 hclk = ~hclk;

  muscatine_bhs dut (.*);

  // unknown control outputs, counted from the release of every reset
  bit checking = 0;
  int samples_core = 0;
  int samples_ahb = 0;
  int unknown_valid = 0;
  int unknown_first = 0;
  int unknown_last = 0;
  int unknown_scan_out = 0;
  int unknown_info = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;
  int beats = 0;
  int symbols = 0;
  int ahb_errors = 0;
  int ahb_timeouts = 0;
  logic [19:0] last_info = 'x;

  function automatic void note_first(string name, int count);
    if (count == 1) begin
      $display("xcheck: %s unknown at %0t", name, $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples_core++;
      if ($isunknown(sym_valid)) begin
        unknown_valid++;
        note_first("sym_valid", unknown_valid);
      end
      if ($isunknown(sym_first)) begin
        unknown_first++;
        note_first("sym_first", unknown_first);
      end
      if ($isunknown(sym_last)) begin
        unknown_last++;
        note_first("sym_last", unknown_last);
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        note_first("scan_out", unknown_scan_out);
      end
      if (sym_valid === 1'b1 && $isunknown({sym_lane, sym_tag, sym_index})) begin
        unknown_info++;
        note_first("sym_lane, sym_tag or sym_index with sym_valid", unknown_info);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      samples_ahb++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown_hreadyout++;
        note_first("ahb_hreadyout", unknown_hreadyout);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown_hresp++;
        note_first("ahb_hresp", unknown_hresp);
      end
    end
  end

  // beats taken by the sink
  always @(posedge clk_core) begin
    if (checking && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      beats++;
      if (sym_last === 1'b1) begin
        symbols++;
        last_info = {sym_lane, sym_tag, sym_index};
      end
    end
  end

  // the sink stalls now and then
  always @(posedge clk_core) begin
    sym_ready <= #1 ($urandom_range(7) != 0);
  end

  // one AHB-Lite transfer, address phase then data phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    rdata = ahb_hrdata;
    if (waited >= AHB_TIMEOUT) begin
      ahb_timeouts++;
    end else if (ahb_hresp !== 1'b0) begin
      ahb_errors++;
    end
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, wdata, unused);
  endtask

  task automatic ahb_read(logic [15:0] address);
    logic [31:0] rdata;
    ahb_transfer(1'b0, address, '0, rdata);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // one 64-sample block on a beam port, one sample a clk_chan cycle
  task automatic beam_block(int beam, int tag);
    for (int n = 0; n < 64; n++) begin
      @(posedge clk_chan);
      #1;
      beam_valid[beam] = 1'b1;
      beam_sob[beam] = (n == 0);
      beam_tag[9*beam +: 9] = (n == 0) ? 9'(tag) : 9'bx;
      beam_i[10*beam +: 10] = 10'($urandom_range(1023));
      beam_q[10*beam +: 10] = 10'($urandom_range(1023));
    end
    @(posedge clk_chan);
    #1;
    beam_valid[beam] = 1'b0;
    beam_sob[beam] = 1'b0;
  endtask

  // rate index 0 (64-sample symbols), scale 0x0100, shift 8
  localparam logic [63:0] CONTEXT = (64'h0100 << 35) | (64'd8 << 51);

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // every domain in reset together, longer than the longest minimum length
    repeat (8) @(posedge hclk);
    #1;
    rst_chan_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    checking = 1;

    // idle
    core_cycles(100);
    ahb_read(16'h0000);
    ahb_read(16'h0008);
    core_cycles(20);

    // a packet context, a one-dwell plan and a hop that lights the beam
    ahb_write(16'h1000 + 16'(8 * TAG), CONTEXT[31:0]);
    ahb_write(16'h1000 + 16'(8 * TAG) + 16'h4, CONTEXT[63:32]);
    ahb_write(16'h0100, 32'(1 << BEAM));
    ahb_write(16'h000C, 32'd1);
    ahb_write(16'h0004, 32'd1);
    @(posedge clk_core);
    #1;
    hop_strobe = 1'b1;
    core_cycles(2);
    #1;
    hop_strobe = 1'b0;
    core_cycles(4);

    // traffic: two blocks of the packet, then idle while the symbols drain
    repeat (BLOCKS) begin
      beam_block(BEAM, TAG);
      @(posedge clk_chan);
    end
    core_cycles(DRAIN_CYCLES);
    ahb_read(16'h00C0);

    // each reset alone, at its minimum length, with the others running
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_chan);
    repeat (4) @(posedge hclk);
    #1;
    rst_core_n = 1'b1;
    core_cycles(20);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk_core);
    #1;
    hresetn = 1'b1;
    core_cycles(20);
    @(posedge clk_chan);
    #1;
    rst_chan_n = 1'b0;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_chan);
    #1;
    rst_chan_n = 1'b1;
    core_cycles(20);
    ahb_read(16'h0008);

    checking = 0;
    $display("xcheck: %0d clk_core samples, %0d hclk samples after reset", samples_core, samples_ahb);
    $display("xcheck: sym_valid unknown %0d", unknown_valid);
    $display("xcheck: sym_first unknown %0d", unknown_first);
    $display("xcheck: sym_last unknown %0d", unknown_last);
    $display("xcheck: sym_lane, sym_tag, sym_index unknown while valid %0d", unknown_info);
    $display("xcheck: ahb_hreadyout unknown %0d", unknown_hreadyout);
    $display("xcheck: ahb_hresp unknown %0d", unknown_hresp);
    $display("xcheck: scan_out unknown %0d", unknown_scan_out);
    $display("xcheck: %0d beats, %0d symbols, %0d AHB errors, %0d AHB time-outs", beats, symbols, ahb_errors,
             ahb_timeouts);
    $display("xcheck: last symbol on lane %0d, tag %0d, index %0d", last_info[19:17], last_info[16:8], last_info[7:0]);

    // without symbols on the stream the check of sym_lane, sym_tag and sym_index never ran
    if (unknown_valid + unknown_first + unknown_last + unknown_info + unknown_hreadyout + unknown_hresp +
        unknown_scan_out != 0) begin
      $display("xcheck: FAIL, unknown control outputs after reset");
      $error("unknown control outputs after reset");
    end else if (symbols < BLOCKS || ahb_errors != 0 || ahb_timeouts != 0) begin
      $display("xcheck: FAIL, the traffic did not complete");
      $error("the traffic did not complete");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
