`timescale 1ns/1ps

module bhs_sram_wrapper_tb #(
  parameter int WORDS = 256
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // port 1 runs on the free clock, port 0 on a copy that the bench stops at times, as a lane clock is
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_enable = 1'b0;
  logic port0_run = 1'b1;
  logic clk0;

  always #6 core_clk = ~core_clk;

  bhs_clock_gate u_port0_clock (
    .clk(core_clk),
    .enable(port0_run),
    .test_enable(1'b0),
    .gated_clk(clk0)
  );

  logic cs0 = 1'b0;
  logic we0 = 1'b0;
  logic [ADDRESS_BITS-1:0] addr0 = '0;
  logic [31:0] wdata0 = '0;
  logic [31:0] rdata0;
  logic cs1 = 1'b0;
  logic [ADDRESS_BITS-1:0] addr1 = '0;
  logic [31:0] rdata1;

  if (WORDS == 256) begin : g_sram
    bhs_sram_256x32 dut (
      .rst_n(rst_n),
      .test_enable(test_enable),
      .clk0(clk0),
      .cs0(cs0),
      .we0(we0),
      .addr0(addr0),
      .wdata0(wdata0),
      .rdata0(rdata0),
      .clk1(core_clk),
      .cs1(cs1),
      .addr1(addr1),
      .rdata1(rdata1)
    );
  end else begin : g_sram
    bhs_sram_512x32 dut (
      .rst_n(rst_n),
      .test_enable(test_enable),
      .clk0(clk0),
      .cs0(cs0),
      .we0(we0),
      .addr0(addr0),
      .wdata0(wdata0),
      .rdata0(rdata0),
      .clk1(core_clk),
      .cs1(cs1),
      .addr1(addr1),
      .rdata1(rdata1)
    );
  end

  // traffic settings of the current phase
  int access_rate = 50;
  int write_share = 50;
  int stop_rate = 0;
  int same_address_share = 50;
  bit traffic = 1'b0;

  // reference contents
  logic [31:0] reference [WORDS];
  bit written [WORDS];
  logic [ADDRESS_BITS-1:0] last_written = '0;
  int errors = 0;

  task automatic fail(string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  // port 0 traffic, on its own clock, cleared by the reset as the user logic is
  always @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      cs0 <= 1'b0;
      we0 <= 1'b0;
    end else begin
      cs0 <= traffic && ($urandom % 100) < access_rate;
      we0 <= ($urandom % 100) < write_share;
      addr0 <= ADDRESS_BITS'($urandom);
      wdata0 <= $urandom;
    end
  end

  // port 1 reads, often of the word that port 0 wrote last, but never of the word that port 0 writes on the same edge
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs1 <= 1'b0;
    end else begin
      logic [ADDRESS_BITS-1:0] address;
      address = ($urandom % 100) < same_address_share ? last_written : ADDRESS_BITS'($urandom);
      cs1 <= traffic && ($urandom % 100) < access_rate;
      addr1 <= address;
    end
  end

  // The port 0 clock runs on for the edge after an access, as the symbol writer keeps its lane clock.
  // Otherwise it stops at random.
  bit cs0_taken;

  always @(posedge clk0) cs0_taken <= cs0;

  always @(posedge core_clk) begin
    port0_run <= !(($urandom % 100) < stop_rate) || cs0 || cs0_taken;
  end

  // A port 1 read must not meet a port 0 write of its word on one edge, which the macro leaves undefined. The
  // test is made a little after the falling edge, once the fill has set its address.
  always @(negedge core_clk) begin
    #1;
    if (cs1 && cs0 && we0 && addr1 == addr0) begin
      addr1 = addr1 + 1'b1;
    end
  end

  // gate edges, judged at the falling edge after each edge of the port's clock
  bit opened [2];
  bit access [2];
  bit access_before [2];
  bit scan_edge [2];
  bit reset_edge [2];
  bit first_after_reset [2];
  realtime edge_time [2];
  realtime reset_fall;
  int access_edges [2];
  int after_access_edges [2];
  int deselect_edges [2];
  int scan_edges [2];
  int idle_edges [2];

  initial begin
    reset_fall = 0.0;
    for (int p = 0; p < 2; p++) begin
      opened[p] = 1'b0;
      access_before[p] = 1'b0;
      first_after_reset[p] = 1'b0;
      access_edges[p] = 0;
      after_access_edges[p] = 0;
      deselect_edges[p] = 0;
      scan_edges[p] = 0;
      idle_edges[p] = 0;
    end
  end

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    first_after_reset[0] = 1'b1;
    first_after_reset[1] = 1'b1;
  end

  always @(posedge g_sram.dut.port0_clk) opened[0] = 1'b1;
  always @(posedge g_sram.dut.port1_clk) opened[1] = 1'b1;

  task automatic take_edge(int p, bit selected);
    edge_time[p] = $realtime;
    access[p] = selected;
    scan_edge[p] = test_enable;
    reset_edge[p] = !rst_n;
  endtask

  always @(posedge clk0) take_edge(0, cs0);
  always @(posedge core_clk) take_edge(1, cs1);

  task automatic judge_edge(int p);
    bit wanted;
    bit deselect;
    string reason;
    if (!reset_edge[p]) begin
      deselect = first_after_reset[p] && edge_time[p] > reset_fall;
      wanted = 1'b1;
      if (access[p]) begin
        access_edges[p]++;
        reason = "an access edge";
      end else if (access_before[p]) begin
        after_access_edges[p]++;
        reason = "the edge after an access";
      end else if (deselect) begin
        deselect_edges[p]++;
        reason = "the first edge after reset";
      end else if (scan_edge[p]) begin
        scan_edges[p]++;
        reason = "an edge with test_enable high";
      end else begin
        idle_edges[p]++;
        wanted = 1'b0;
        reason = "an idle edge";
      end
      if (opened[p] && !wanted) fail($sformatf("port %0d gate open on %s", p, reason));
      if (!opened[p] && wanted) fail($sformatf("port %0d gate closed on %s", p, reason));
      if (deselect) first_after_reset[p] = 1'b0;
    end
    access_before[p] = access[p];
    opened[p] = 1'b0;
  endtask

  always @(negedge clk0) judge_edge(0);
  always @(negedge core_clk) judge_edge(1);

  // reference writes and reads; read data follow the falling edge after the access edge
  int reads_checked [2];

  initial begin
    reads_checked[0] = 0;
    reads_checked[1] = 0;
    for (int a = 0; a < WORDS; a++) written[a] = 1'b0;
  end

  task automatic check_read(int p, logic [ADDRESS_BITS-1:0] address, logic [31:0] expected, bit known);
    if (p == 0) @(negedge clk0);
    else @(negedge core_clk);
    #1;
    if (known) begin
      reads_checked[p]++;
      if ((p == 0 ? rdata0 : rdata1) !== expected) begin
        fail($sformatf("port %0d read of word %0d gave %h, expected %h", p, address, p == 0 ? rdata0 : rdata1,
                       expected));
      end
    end
  endtask

  always @(posedge clk0) begin
    if (rst_n && cs0 && we0) begin
      reference[addr0] = wdata0;
      written[addr0] = 1'b1;
      last_written = addr0;
    end else if (rst_n && cs0) begin
      fork
        check_read(0, addr0, reference[addr0], written[addr0]);
      join_none
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && cs1) begin
      fork
        check_read(1, addr1, reference[addr1], written[addr1]);
      join_none
    end
  end

  // stimulus
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the wrapper takes the synchronized reset, which falls at any time and rises just after a clock edge
  task automatic reset_pulse(int length);
    #(real'(500 + $urandom % 11000) / 1000.0);
    rst_n = 1'b0;
    cycles(length);
    #1 rst_n = 1'b1;
  endtask

  task automatic phase(int count, int rate, int share, int stops);
    access_rate = rate;
    write_share = share;
    stop_rate = stops;
    traffic = 1'b1;
    cycles(count);
  endtask

  initial begin
    // reset from a random start state
    #3 rst_n = 1'b0;
    cycles(4);
    #1 rst_n = 1'b1;
    cycles(4);

    // fill every word, then mixed traffic with the port 0 clock free and stopping
    access_rate = 100;
    write_share = 100;
    stop_rate = 0;
    traffic = 1'b1;
    for (int a = 0; a < WORDS; a++) begin
      @(negedge clk0);
      addr0 = ADDRESS_BITS'(a);
    end
    for (int k = 0; k < 40; k++) begin
      phase(200 + $urandom % 200, 5 + $urandom % 96, $urandom % 101, k % 2 == 1 ? 20 + $urandom % 60 : 0);
    end

    // resets in mid-traffic, at several lengths
    for (int k = 0; k < 60; k++) begin
      phase(20 + $urandom % 60, 30 + $urandom % 71, 50, (k % 3) * 30);
      reset_pulse(1 + $urandom % 4);
    end
    phase(200, 50, 50, 30);

    // test_enable opens both gates on every edge, idle or not
    for (int k = 0; k < 10; k++) begin
      @(posedge core_clk);
      #1 test_enable = 1'b1;
      phase(20 + $urandom % 30, k % 2 == 1 ? 0 : 40, 50, 40);
      #1 test_enable = 1'b0;
      phase(20, 40, 50, 40);
    end

    traffic = 1'b0;
    cycles(20);
    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d access edges, %0d edges after one, %0d first edges after reset, %0d scan edges", p,
               access_edges[p], after_access_edges[p], deselect_edges[p], scan_edges[p]);
      $display("port %0d: %0d idle edges, %0d reads checked", p, idle_edges[p], reads_checked[p]);
      if (access_edges[p] == 0 || after_access_edges[p] == 0 || deselect_edges[p] < 50 || scan_edges[p] == 0
          || idle_edges[p] == 0 || reads_checked[p] == 0) begin
        fail($sformatf("port %0d: a kind of edge was never judged", p));
      end
    end
    if (errors == 0) begin
      $display("PASS bhs_sram_wrapper_tb %0d words", WORDS);
    end else begin
      $display("FAIL bhs_sram_wrapper_tb %0d words: %0d errors", WORDS, errors);
    end
    $finish;
  end

endmodule
