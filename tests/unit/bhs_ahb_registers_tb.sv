`timescale 1ns/1ps

module bhs_ahb_registers_tb #(
  parameter int LANES = 4
);

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b1;
  logic rst_core_pin_n = 1'b1;
  logic core_rst_n;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic bus_start;
  logic bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic bus_error;
  logic [31:0] bus_rdata;
  logic reg_request;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;

  logic ctx_request;
  logic ctx_write;
  logic [11:0] ctx_address;
  logic [31:0] ctx_wdata;
  logic ctx_done = 1'b0;
  logic ctx_error = 1'b0;
  logic [31:0] ctx_rdata = '0;

  logic [4:0] plan_address;
  logic plan_write;
  logic [7:0] plan_wdata;
  logic length_write;
  logic [5:0] length_wdata;
  logic commit_request;
  logic [7:0] plan_inactive_data;
  logic [7:0] plan_active_data;
  logic [5:0] inactive_length;
  logic commit_pending;
  logic active_bank;
  logic [4:0] dwell_index;
  logic [7:0] lit_mask;

  logic hop_strobe = 1'b0;
  logic [LANES-1:0] lane_busy = '0;
  logic [LANES-1:0] lane_lit;
  logic [LANES-1:0][2:0] lane_beam;
  logic [LANES-1:0] hop_switch;
  logic [LANES-1:0] lane_clock_enable;
  logic scheduler_event_hop;
  logic scheduler_event_hop_ignored;
  logic event_hop;
  logic event_hop_ignored;
  logic [7:0][1:0] overflow_increment;
  logic [LANES-1:0] event_block_dropped;
  logic [LANES-1:0] event_partial_symbol;
  logic [LANES-1:0] event_symbol_dropped;
  logic [LANES-1:0] event_symbol_sent;
  logic event_stream_stall;

  bhs_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(rst_core_pin_n),
    .scan_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  bhs_ahb_slave u_slave (
    .ahb_clk(hclk),
    .ahb_rst_n(hresetn),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .bus_start(bus_start),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  bhs_ahb_bridge u_bridge (
    .ahb_clk(hclk),
    .ahb_rst_n(hresetn),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_start(bus_start),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  bhs_control_registers #(.LANES(LANES)) u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .ctx_request(ctx_request),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_wdata(ctx_wdata),
    .ctx_done(ctx_done),
    .ctx_error(ctx_error),
    .ctx_rdata(ctx_rdata),
    .plan_address(plan_address),
    .plan_write(plan_write),
    .plan_wdata(plan_wdata),
    .length_write(length_write),
    .length_wdata(length_wdata),
    .commit_request(commit_request),
    .plan_inactive_data(plan_inactive_data),
    .plan_active_data(plan_active_data),
    .inactive_length(inactive_length),
    .commit_pending(commit_pending),
    .active_bank(active_bank),
    .dwell_index(dwell_index),
    .lit_mask(lit_mask),
    .lane_lit(lane_lit),
    .lane_beam(lane_beam),
    .event_hop(event_hop),
    .event_hop_ignored(event_hop_ignored),
    .overflow_increment(overflow_increment),
    .event_block_dropped(event_block_dropped),
    .event_partial_symbol(event_partial_symbol),
    .event_symbol_dropped(event_symbol_dropped),
    .event_symbol_sent(event_symbol_sent),
    .event_stream_stall(event_stream_stall)
  );

  bhs_hop_scheduler #(.LANES(LANES)) u_scheduler (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hop_strobe(hop_strobe),
    .lane_busy(lane_busy),
    .lane_lit(lane_lit),
    .lane_beam(lane_beam),
    .hop_switch(hop_switch),
    .lane_clock_enable(lane_clock_enable),
    .event_hop(scheduler_event_hop),
    .event_hop_ignored(scheduler_event_hop_ignored),
    .plan_address(plan_address),
    .plan_write(plan_write),
    .plan_wdata(plan_wdata),
    .length_write(length_write),
    .length_wdata(length_wdata),
    .commit_request(commit_request),
    .plan_inactive_data(plan_inactive_data),
    .plan_active_data(plan_active_data),
    .inactive_length(inactive_length),
    .commit_pending(commit_pending),
    .active_bank(active_bank),
    .dwell_index(dwell_index),
    .lit_mask(lit_mask)
  );

  real core_start;

  initial begin
    forever begin
      #12.5 hclk = ~hclk;
    end
  end

  initial begin
    core_start = real'($urandom % 12000) / 1000.0;
    #(core_start);
    forever begin
      #6.0 core_clk = ~core_clk;
    end
  end

  // context engine stand-in: answers after 2 to 9 cycles, entry 0x55 of either bank is held by a lane
  logic [31:0] context_memory [logic [11:0]];
  int context_countdown = 0;
  int context_accesses = 0;

  always @(posedge core_clk) begin
    ctx_done <= 1'b0;
    if (ctx_request) begin
      context_countdown = 2 + $urandom % 8;
      context_accesses++;
    end else if (context_countdown > 0) begin
      context_countdown--;
      if (context_countdown == 0) begin
        ctx_done <= 1'b1;
        ctx_error <= ctx_address[10:3] == 8'h55;
        if (ctx_address[10:3] != 8'h55 && ctx_write) begin
          context_memory[ctx_address] = ctx_wdata;
        end
        ctx_rdata <= context_memory.exists(ctx_address) ? context_memory[ctx_address] : 32'hdead0000;
      end
    end
  end

  localparam realtime CORE_RESET_MIN = 4 * 12.0 + 4 * 12.5 + 4 * 25.0;

  int errors = 0;

  task automatic fail(string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  // one transfer; the master drives just after the rising edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int cycles);
    bit ready;
    bit first_error;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
    end while (!ready);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'hffff;
    hwdata = data;
    cycles = 0;
    first_error = 1'b0;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      error = hresp;
      read_data = hrdata;
      if (!ready && hresp) begin
        first_error = 1'b1;
      end
      if (ready && !hresp && first_error) begin
        fail("ERROR response ended with OKAY");
      end
      cycles++;
      @(posedge hclk);
      if (cycles > 400) begin
        fail("transfer never ended");
        ready = 1'b1;
      end
    end while (!ready);
    if (error && !first_error) begin
      fail("one-cycle ERROR response");
    end
    hwdata = 32'hx;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    bit error;
    int cycles;
    transfer(1'b1, address, 3'd2, data, read_data, error, cycles);
    if (error != expect_error) begin
      fail($sformatf("write %h = %h: response %0d, expected %0d", address, data, error, expect_error));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] read_data;
    bit error;
    int cycles;
    transfer(1'b0, address, 3'd2, 32'd0, read_data, error, cycles);
    if (error != expect_error) begin
      fail($sformatf("read %h: response %0d, expected %0d", address, error, expect_error));
    end else if (!error && read_data !== expected) begin
      fail($sformatf("read %h: %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] read_data);
    bit error;
    int cycles;
    transfer(1'b0, address, 3'd2, 32'd0, read_data, error, cycles);
    if (error) begin
      fail($sformatf("read %h: ERROR", address));
    end
  endtask

  // hop strobe and its timing: gates at edge H+1, lanes at edge H+2, hop_switch in the cycle after
  logic [LANES-1:0] model_lit = '0;
  logic [LANES-1:0][2:0] model_beam = '0;

  task automatic model_allocate(logic [7:0] mask);
    logic [LANES-1:0] keep;
    logic [7:0] carried;
    carried = '0;
    for (int l = 0; l < LANES; l++) begin
      keep[l] = model_lit[l] && mask[model_beam[l]];
      if (keep[l]) begin
        carried[model_beam[l]] = 1'b1;
      end
    end
    model_lit = keep;
    for (int b = 0; b < 8; b++) begin
      if (mask[b] && !carried[b]) begin
        for (int l = 0; l < LANES; l++) begin
          if (!model_lit[l]) begin
            model_lit[l] = 1'b1;
            model_beam[l] = 3'(b);
            break;
          end
        end
      end
    end
  endtask

  task automatic hop(logic [7:0] expected_mask, bit expect_taken);
    logic [LANES-1:0] old_lit;
    logic [LANES-1:0][2:0] old_beam;
    logic [LANES-1:0] switched;
    old_lit = model_lit;
    old_beam = model_beam;
    if (expect_taken) begin
      model_allocate(expected_mask);
    end
    for (int l = 0; l < LANES; l++) begin
      switched[l] = (model_lit[l] != old_lit[l]) || (model_lit[l] && model_beam[l] != old_beam[l]);
    end
    @(posedge core_clk);
    #1;
    hop_strobe = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    if (lane_lit !== old_lit) begin
      fail("lanes changed before edge H+2");
    end
    @(negedge core_clk);
    if (expect_taken && lane_clock_enable !== (old_lit | model_lit)) begin
      fail($sformatf("clock enables %b after edge H+1, expected %b", lane_clock_enable, old_lit | model_lit));
    end
    if (lane_lit !== old_lit) begin
      fail("lanes changed before edge H+2");
    end
    @(negedge core_clk);
    if (lane_lit !== model_lit || (lane_beam & {LANES{3'b111}}) !== (model_beam & {LANES{3'b111}})) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_lit[l] !== model_lit[l] || (model_lit[l] && lane_beam[l] !== model_beam[l])) begin
          fail($sformatf("lane %0d lit %b beam %0d after edge H+2, expected lit %b beam %0d", l, lane_lit[l],
                         lane_beam[l], model_lit[l], model_beam[l]));
        end
      end
    end
    if (hop_switch !== (expect_taken ? switched : '0)) begin
      fail($sformatf("hop_switch %b, expected %b", hop_switch, switched));
    end
    @(negedge core_clk);
    if (hop_switch !== '0) begin
      fail("hop_switch longer than one cycle");
    end
    hop_strobe = 1'b0;
  endtask

  // a STATUS read whose access executes in cycle H+offset of an accepted hop
  int status_reads [3] = '{default: 0};

  task automatic status_against_hop(int offset, logic [7:0] mask, logic [31:0] old_status, logic [31:0] new_status);
    logic [31:0] read_data;
    bit error;
    int cycles;
    int hop_cycle;
    int access_cycle;
    logic [31:0] expected;

    wait_core(140);
    model_allocate(mask);
    hop_cycle = -1;
    access_cycle = -1;
    fork
      transfer(1'b0, 16'h0008, 3'd2, 32'd0, read_data, error, cycles);

      // The request is taken at the first clk_core edge after it rises and executes two cycles later. A strobe
      // raised at once is registered at that same edge, so the read falls in cycle H+2, and each cycle of delay
      // moves it one cycle nearer to H.
      begin
        @(posedge u_bridge.request);
        repeat (2 - offset) begin
          @(posedge core_clk);
          #1;
        end
        hop_strobe = 1'b1;
      end

      // cycles of the hop and the access
      for (int cycle = 0; cycle < 400 && (hop_cycle < 0 || access_cycle < 0); cycle++) begin
        @(negedge core_clk);
        if (scheduler_event_hop) begin
          hop_cycle = cycle - 1;
        end
        if (reg_request && reg_address == 16'h0008) begin
          access_cycle = cycle;
        end
      end
    join
    @(posedge core_clk);
    #1;
    hop_strobe = 1'b0;

    expected = access_cycle > hop_cycle ? new_status : old_status;
    if (error || hop_cycle < 0 || access_cycle - hop_cycle != offset) begin
      fail($sformatf("STATUS read for cycle H+%0d: response %0d, hop in cycle %0d, access in cycle %0d", offset, error,
                     hop_cycle, access_cycle));
    end else if (read_data !== expected) begin
      fail($sformatf("STATUS read in cycle H+%0d: %h, expected %h", offset, read_data, expected));
    end else begin
      status_reads[offset]++;
    end
  endtask

  int hop_events = 0;

  always @(posedge core_clk) begin
    if (scheduler_event_hop === 1'b1) begin
      hop_events++;
    end
  end

  // a one-cycle strobe presented at the k-th clk_core edge after rst_core_n rises
  task automatic strobe_after_reset(int edge_number, bit expect_hop);
    int events_before;
    rst_core_pin_n = 1'b0;
    #(CORE_RESET_MIN + real'($urandom % 12000) / 1000.0);
    rst_core_pin_n = 1'b1;
    repeat (edge_number - 1) @(posedge core_clk);
    #1;
    hop_strobe = 1'b1;
    @(posedge core_clk);
    #1;
    hop_strobe = 1'b0;
    events_before = hop_events;
    repeat (10) @(posedge core_clk);
    if ((hop_events != events_before) != expect_hop) begin
      fail($sformatf("strobe at edge %0d after rst_core_n: hop %0d, expected %0d", edge_number, hop_events != events_before,
                     expect_hop));
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_lane_map();
    logic [31:0] expected;
    expected = '0;
    for (int l = 0; l < LANES; l++) begin
      expected[4*l +: 4] = {model_lit[l], model_lit[l] ? model_beam[l] : lane_beam[l]};
    end
    read_expect(16'h0010, expected, 1'b0);
  endtask

  // counters in address order, each driven at the unit's event inputs, and STREAM_STALLS last
  localparam int COUNTERS = 11 + 4 * LANES;
  localparam int STALL_COUNTER = COUNTERS - 1;
  localparam int BEAM_STEP [8] = '{1, 2, 3, 2, 3, 3, 1, 3};
  localparam int BEAM_SHORTFALL [8] = '{1, 2, 3, 1, 2, 1, 1, 1};

  function automatic logic [15:0] counter_address(int k);
    if (k == STALL_COUNTER) begin
      return 16'h001c;
    end
    if (k < 2) begin
      return 16'h0014 + 16'(4 * k);
    end
    if (k < 10) begin
      return 16'h0040 + 16'(4 * (k - 2));
    end
    return 16'h0060 + 16'(32 * ((k - 10) / LANES)) + 16'(4 * ((k - 10) % LANES));
  endfunction

  function automatic int counter_index(logic [15:0] address);
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_address(k) == address) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic string counter_name(int k);
    string kinds [4] = '{"BLOCKS_DROPPED", "PARTIAL_SYMBOLS", "SYMBOLS_DROPPED", "SYMBOLS_SENT"};
    if (k == STALL_COUNTER) begin
      return "STREAM_STALLS";
    end
    if (k == 0) begin
      return "HOP_COUNT";
    end
    if (k == 1) begin
      return "HOPS_IGNORED";
    end
    if (k < 10) begin
      return $sformatf("BEAM_OVERFLOW[%0d]", k - 2);
    end
    return $sformatf("%s[%0d]", kinds[(k - 10) / LANES], (k - 10) % LANES);
  endfunction

  // largest increment per cycle, several samples only for the beam counters
  function automatic int counter_step(int k);
    return k >= 2 && k < 10 ? BEAM_STEP[k - 2] : 1;
  endfunction

  // the last value below 0xFFFF before the crossing event, so the crossing lands exactly or overshoots by 1 or 2
  function automatic logic [15:0] counter_below(int k);
    return 16'hffff - 16'(k >= 2 && k < 10 ? BEAM_SHORTFALL[k - 2] : 1);
  endfunction

  // event drive, the scheduler's hop events pass unless overridden
  logic event_override = 1'b0;
  logic [1:0] event_drive [COUNTERS] = '{default: '0};

  always_comb begin
    event_hop = event_override ? event_drive[0][0] : scheduler_event_hop;
    event_hop_ignored = event_override ? event_drive[1][0] : scheduler_event_hop_ignored;
    for (int b = 0; b < 8; b++) begin
      overflow_increment[b] = event_drive[2 + b];
    end
    for (int l = 0; l < LANES; l++) begin
      event_block_dropped[l] = event_drive[10 + l][0];
      event_partial_symbol[l] = event_drive[10 + LANES + l][0];
      event_symbol_dropped[l] = event_drive[10 + 2 * LANES + l][0];
      event_symbol_sent[l] = event_drive[10 + 3 * LANES + l][0];
    end
    event_stream_stall = event_drive[STALL_COUNTER][0];
  end

  function automatic int unit_increment(int k);
    if (k == STALL_COUNTER) begin
      return int'(event_stream_stall);
    end
    if (k == 0) begin
      return int'(event_hop);
    end
    if (k == 1) begin
      return int'(event_hop_ignored);
    end
    if (k < 10) begin
      return int'(overflow_increment[k - 2]);
    end
    case ((k - 10) / LANES)
      0: return int'(event_block_dropped[(k - 10) % LANES]);
      1: return int'(event_partial_symbol[(k - 10) % LANES]);
      2: return int'(event_symbol_dropped[(k - 10) % LANES]);
      default: return int'(event_symbol_sent[(k - 10) % LANES]);
    endcase
  endfunction

  // counter model, updated at the access's execution cycle as the unit sees it
  logic [15:0] model_count [COUNTERS];
  logic [15:0] model_read = '0;
  int model_target;
  int clears_with_event = 0;
  int reads_with_event = 0;
  int saturated_count = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        model_count[k] = '0;
      end
    end else begin
      model_target = reg_request ? counter_index(reg_address) : -1;
      if (model_target >= 0 && !reg_write) begin
        model_read = model_count[model_target];
        if (unit_increment(model_target) != 0) begin
          reads_with_event++;
        end
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (k == model_target && reg_write) begin
          if (unit_increment(k) != 0 && model_count[k] == 16'hffff) begin
            clears_with_event++;
          end
          model_count[k] = '0;
        end else begin
          model_count[k] = model_count[k] + 16'(unit_increment(k)) < model_count[k] ? 16'hffff :
                           model_count[k] + 16'(unit_increment(k));
        end
      end
    end
  end

  logic [15:0] counter_expected [COUNTERS];
  int event_amount [COUNTERS];

  // a read checked against the expected value and the model
  task automatic read_counter(int k, bit exact);
    logic [31:0] read_data;
    bit error;
    int cycles;
    transfer(1'b0, counter_address(k), 3'd2, 32'd0, read_data, error, cycles);
    if (error || read_data[31:16] !== 16'd0 || read_data[15:0] !== model_read) begin
      fail($sformatf("%s read %h, response %0d, model %h", counter_name(k), read_data, error, model_read));
    end else if (exact && read_data[15:0] !== counter_expected[k]) begin
      fail($sformatf("%s read %h, expected %h", counter_name(k), read_data, counter_expected[k]));
    end
  endtask

  task automatic read_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, 1'b1);
    end
  endtask

  // every counter k takes event_amount[k] at up to its step a cycle, all at once
  task automatic drive_events();
    bit busy;
    @(posedge core_clk);
    #1;
    do begin
      busy = 1'b0;
      for (int k = 0; k < COUNTERS; k++) begin
        event_drive[k] = 2'(event_amount[k] < counter_step(k) ? event_amount[k] : counter_step(k));
        event_amount[k] -= int'(event_drive[k]);
        busy |= event_drive[k] != 2'd0;
      end
      @(posedge core_clk);
      #1;
    end while (busy);
  endtask

  // one event of full step in the cycle in which the next access to counter k executes
  task automatic event_at_access(int k);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(reg_request && reg_address == counter_address(k)) && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("%s access never reached the registers", counter_name(k)));
    end
    event_drive[k] = 2'(counter_step(k));
    @(posedge core_clk);
    #1;
    event_drive[k] = 2'd0;
  endtask

  // saturation of every counter of one parity while the others hold their values
  task automatic saturate_group(int parity);
    logic [31:0] read_data;
    bit error;
    int cycles;

    for (int k = 0; k < COUNTERS; k++) begin
      event_amount[k] = k % 2 == parity ? int'(counter_below(k)) - int'(counter_expected[k]) : 0;
    end
    drive_events();
    for (int k = parity; k < COUNTERS; k += 2) begin
      counter_expected[k] = counter_below(k);
    end
    read_counters();

    // the crossing event in the cycle of a read, which returns the count before it
    for (int k = parity; k < COUNTERS; k += 2) begin
      fork
        event_at_access(k);
        read_counter(k, 1'b1);
      join
      counter_expected[k] = 16'hffff;
      read_counter(k, 1'b1);
      saturated_count++;
    end

    for (int k = 0; k < COUNTERS; k++) begin
      event_amount[k] = k % 2 == parity ? 4096 * counter_step(k) : 0;
    end
    drive_events();
    read_counters();
  endtask

  // a dwell with as many beams as the lanes allow, up to four
  localparam logic [7:0] WIDE_DWELL = LANES >= 4 ? 8'ha5 : 8'h25;

  logic [31:0] value;
  bit error;
  int cycles;
  int round_trip_min = 1000;
  int round_trip_max = 0;
  bit inflight_done;
  logic [31:0] previous;

  localparam realtime AHB_RESET_MIN = 4 * 25.0 + 4 * 12.0;

  logic [15:0] abandoned_address;
  logic [31:0] abandoned_data;
  logic [2:0] abandoned_size;
  logic [31:0] fresh;
  int abandoned_waiting = 0;
  int abandoned_in_flight = 0;

  initial begin
    // power-up with both resets; hresetn released just after an hclk edge, with a write waiting
    #0.5;
    hresetn = 1'b0;
    rst_core_pin_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_core_pin_n = 1'b1;
    wait_core(20);
    if ($isunknown({hreadyout, hresp, hrdata, lane_lit, lane_beam, hop_switch, lane_clock_enable, ctx_request, u_bridge.request,
                    u_bridge.core_state})) begin
      fail("unknown control state after reset");
    end

    // first transfer after hresetn: the address phase is on the bus as the reset ends
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = 16'h0104;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge hclk);
    if (!hreadyout) begin
      fail("HREADYOUT low in the cycle after hresetn");
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0024;
    @(negedge hclk);
    if (hreadyout) begin
      fail("first transfer after hresetn was not taken");
    end
    while (!hreadyout) begin
      @(negedge hclk);
    end
    if (hresp) begin
      fail("first transfer after hresetn answered ERROR");
    end
    @(posedge hclk);
    read_expect(16'h0104, 32'h24, 1'b0);

    // identification and round trip
    for (int k = 0; k < 20; k++) begin
      transfer(1'b0, 16'h0000, 3'd2, 32'd0, value, error, cycles);
      if (error || value != {24'h424853, 8'(LANES)}) begin
        fail($sformatf("ID read %h", value));
      end
      round_trip_min = cycles < round_trip_min ? cycles : round_trip_min;
      round_trip_max = cycles > round_trip_max ? cycles : round_trip_max;
    end
    $display("register read: %0d to %0d hclk cycles of data phase", round_trip_min, round_trip_max);

    // IDLE and BUSY get zero-wait OKAY
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = 16'h0000;
    for (int k = 0; k < 6; k++) begin
      htrans = k % 2 == 0 ? 2'b00 : 2'b01;
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail("IDLE or BUSY not answered with zero-wait OKAY");
      end
      @(posedge hclk);
      #1;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    if (!hreadyout || hresp) begin
      fail("IDLE or BUSY not answered with zero-wait OKAY");
    end

    // ERROR cases
    transfer(1'b0, 16'h0000, 3'd1, 32'd0, value, error, cycles);
    if (!error) begin
      fail("halfword read not refused");
    end
    transfer(1'b1, 16'h0100, 3'd0, 32'd1, value, error, cycles);
    if (!error) begin
      fail("byte write not refused");
    end
    read_expect(16'h0002, 32'd0, 1'b1);
    read_expect(16'h0020, 32'd0, 1'b1);
    read_expect(16'h0060 + 16'(4 * LANES), 32'd0, 1'b1);
    read_expect(16'h00c0 + 16'(4 * LANES), 32'd0, 1'b1);
    read_expect(16'h00e0, 32'd0, 1'b1);
    read_expect(16'h0200, 32'd0, 1'b1);
    read_expect(16'h2000, 32'd0, 1'b1);
    read_expect(16'hf000, 32'd0, 1'b1);
    write_expect(16'h0000, 32'd0, 1'b1);
    write_expect(16'h0008, 32'd0, 1'b1);
    write_expect(16'h0010, 32'd0, 1'b1);
    write_expect(16'h0180, 32'd0, 1'b1);
    read_expect(16'h0004, 32'd0, 1'b1);
    write_expect(16'h0004, 32'd1, 1'b1);
    write_expect(16'h0100, 32'h3f, 1'b1);
    write_expect(16'h017c, 32'((1 << (LANES + 1)) - 1), 1'b1);
    write_expect(16'h017c, 32'((1 << LANES) - 1), 1'b0);
    read_expect(16'h017c, 32'((1 << LANES) - 1), 1'b0);
    write_expect(16'h000c, 32'd0, 1'b1);
    write_expect(16'h000c, 32'd33, 1'b1);
    read_expect(16'h000c, 32'd0, 1'b0);
    read_expect(16'h0100, 32'd0, 1'b0);

    // plan, commit and hops
    write_expect(16'h0100, 32'h0a, 1'b0);
    write_expect(16'h0104, 32'h18, 1'b0);
    write_expect(16'h0108, 32'(WIDE_DWELL), 1'b0);
    write_expect(16'h010c, 32'hc4, 1'b0);
    write_expect(16'h000c, 32'd4, 1'b0);
    read_expect(16'h0104, 32'h18, 1'b0);
    read_expect(16'h0184, 32'h00, 1'b0);
    write_expect(16'h0004, 32'd0, 1'b0);
    read_expect(16'h0008, 32'h0100_0000, 1'b0);
    write_expect(16'h0004, 32'd1, 1'b0);
    read_expect(16'h0008, 32'h0100_0001, 1'b0);
    write_expect(16'h0004, 32'd1, 1'b0);
    write_expect(16'h0108, 32'h01, 1'b1);
    write_expect(16'h000c, 32'd2, 1'b1);
    read_expect(16'h0108, 32'(WIDE_DWELL), 1'b0);
    read_expect(16'h000c, 32'd4, 1'b0);

    hop(8'h0a, 1'b1);
    wait_core(100);
    hop(8'h0, 1'b0);
    read_expect(16'h0008, {8'h01, 8'h0a, 3'd0, 5'd0, 6'd0, 1'b1, 1'b0}, 1'b0);
    check_lane_map();
    read_expect(16'h0184, 32'h18, 1'b0);
    read_expect(16'h000c, 32'd0, 1'b0);
    write_expect(16'h0100, 32'h80, 1'b0);
    read_expect(16'h0018, 32'd1, 1'b0);
    read_expect(16'h0014, 32'd1, 1'b0);
    wait_core(140);
    hop(8'h18, 1'b1);
    check_lane_map();
    wait_core(140);
    hop(WIDE_DWELL, 1'b1);
    check_lane_map();
    read_expect(16'h0008, {8'h01, WIDE_DWELL, 3'd0, 5'd2, 6'd0, 1'b1, 1'b0}, 1'b0);
    wait_core(140);
    hop(8'hc4, 1'b1);
    check_lane_map();
    wait_core(140);
    hop(8'h0a, 1'b1);
    check_lane_map();
    read_expect(16'h0014, 32'd5, 1'b0);
    write_expect(16'h0014, 32'd0, 1'b0);
    read_expect(16'h0014, 32'd0, 1'b0);

    // STATUS against hops between dwells whose masks differ, the first hop taking the commit
    write_expect(16'h0100, 32'h03, 1'b0);
    write_expect(16'h0104, 32'h0c, 1'b0);
    write_expect(16'h000c, 32'd2, 1'b0);
    write_expect(16'h0004, 32'd1, 1'b0);
    read_expect(16'h0008, 32'h010a_0003, 1'b0);
    status_against_hop(1, 8'h03, 32'h010a_0003, 32'h0103_0000);
    for (int offset = 0; offset < 3; offset++) begin
      status_against_hop(offset, 8'h0c, 32'h0103_0000, 32'h010c_0100);
      status_against_hop(offset, 8'h03, 32'h010c_0100, 32'h0103_0000);
    end
    check_lane_map();
    $display("status against hops: %0d reads in cycle H, %0d in cycle H+1, %0d in cycle H+2 as expected", status_reads[0],
             status_reads[1], status_reads[2]);

    // counters: start from zero with the events taken over
    event_override = 1'b1;
    for (int k = 0; k < COUNTERS; k++) begin
      write_expect(counter_address(k), 32'hffff_ffff, 1'b0);
      counter_expected[k] = '0;
    end
    read_counters();

    // each counter at its own value below saturation
    for (int k = 0; k < COUNTERS; k++) begin
      event_amount[k] = 32'hfff0 - 4 * k;
    end
    drive_events();
    for (int k = 0; k < COUNTERS; k++) begin
      counter_expected[k] = 16'(32'hfff0 - 4 * k);
    end
    read_counters();

    // saturation, the even counters first so that every neighbour is still counting
    saturate_group(0);
    saturate_group(1);

    // reads do not clear, with every event present
    for (int k = 0; k < COUNTERS; k++) begin
      event_drive[k] = 2'(counter_step(k));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, 1'b1);
      read_counter(k, 1'b1);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      event_drive[k] = 2'd0;
    end

    // clear at saturation with an event in the same cycle, which is lost
    for (int k = 0; k < COUNTERS; k++) begin
      fork
        event_at_access(k);
        write_expect(counter_address(k), k % 3 == 0 ? 32'd0 : k % 3 == 1 ? 32'h0000_ffff : $urandom, 1'b0);
      join
      counter_expected[k] = '0;
      read_counter(k, 1'b1);
      if (k + 1 < COUNTERS) begin
        read_counter(k + 1, 1'b1);
      end
    end
    read_counters();

    // saturate again, then clear with the events running before, at and after the clear
    for (int k = 0; k < COUNTERS; k++) begin
      event_amount[k] = 32'h10000 + 16 * counter_step(k);
      counter_expected[k] = 16'hffff;
    end
    drive_events();
    read_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      event_drive[k] = 2'(counter_step(k));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      write_expect(counter_address(k), 32'h8000_0001, 1'b0);
      read_counter(k, 1'b0);
      if (model_read == 16'd0 || model_read >= 16'h1000) begin
        fail($sformatf("%s read %h after a clear with events running", counter_name(k), model_read));
      end
      if (k + 1 < COUNTERS) begin
        read_counter(k + 1, 1'b1);
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      event_drive[k] = 2'd0;
    end

    $display("counters: %0d of %0d saturated, %0d clears at 0xFFFF against an event, %0d reads against an event",
             saturated_count, COUNTERS, clears_with_event, reads_with_event);
    if (saturated_count != COUNTERS || clears_with_event < 2 * COUNTERS || reads_with_event < 3 * COUNTERS) begin
      fail("counter cases not all reached");
    end
    for (int k = 0; k < COUNTERS; k++) begin
      write_expect(counter_address(k), 32'd0, 1'b0);
      counter_expected[k] = '0;
    end
    read_counters();
    event_override = 1'b0;

    // context accesses pass through
    write_expect(16'h1808, 32'h1234_5678, 1'b0);
    write_expect(16'h180c, 32'h9abc_def0, 1'b0);
    read_expect(16'h1808, 32'h1234_5678, 1'b0);
    read_expect(16'h180c, 32'h9abc_def0, 1'b0);
    read_expect(16'h12a8, 32'd0, 1'b1);
    write_expect(16'h1aac, 32'd1, 1'b1);

    // hresetn at each cycle of a transfer, released with the next transfer waiting
    write_expect(16'h011c, 32'h43, 1'b0);
    read_value(16'h0118, previous);
    for (int offset = 0; offset < 12; offset++) begin
      fork
        transfer(1'b1, 16'h0118, 3'd2, 32'(offset), value, error, cycles);
      join_none
      repeat (offset + 1) @(posedge hclk);
      #2;
      hresetn = 1'b0;
      disable fork;
      hsel = 1'b1;
      haddr = 16'h011c;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      repeat (offset % 2 == 0 ? 1 : 4) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      cycles = 0;
      while (!hreadyout && cycles < 400) begin
        @(negedge hclk);
        cycles++;
      end
      if (hresp || hrdata != 32'h43) begin
        fail($sformatf("read after hresetn at offset %0d: resp %0d data %h", offset, hresp, hrdata));
      end
      @(posedge hclk);
      read_value(16'h0118, value);
      if (value != 32'(offset) && value != previous) begin
        fail($sformatf("abandoned write at offset %0d left %h", offset, value));
      end
      previous = value;
    end

    // hresetn inside a transfer that would be answered ERROR, by the core, the context engine or the
    // decode, and a write at the first edge after the release, which must get its own answer
    read_value(16'h0114, previous);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        abandoned_size = kind == 2 ? 3'd1 : 3'd2;
        abandoned_address = kind == 1 ? 16'h12a8 : 16'h0114;
        abandoned_data = kind == 1 ? 32'h0055_aa00 : 32'((1 << (LANES + 1)) - 1);
        fresh = 32'h40 | 32'(offset % 4);
        fork
          transfer(1'b1, abandoned_address, abandoned_size, abandoned_data, value, error, cycles);
        join_none
        repeat (offset / 2 + 1) @(posedge hclk);
        #2;
        if (!hreadyout) begin
          abandoned_waiting++;
        end
        hresetn = 1'b0;
        disable fork;
        hsel = 1'b1;
        haddr = 16'h0110;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;

        // odd offsets hold the reset for its minimum length, even ones for a single edge
        if (offset % 2 == 1) begin
          #(AHB_RESET_MIN);
        end
        @(posedge hclk);
        #1;
        if (u_bridge.request) begin
          abandoned_in_flight++;
        end
        hresetn = 1'b1;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 16'hffff;
        hwdata = fresh;
        @(negedge hclk);
        if (hreadyout) begin
          fail($sformatf("write after hresetn (kind %0d, offset %0d) was not taken", kind, offset));
        end
        cycles = 0;
        while (!hreadyout && cycles < 400) begin
          @(negedge hclk);
          cycles++;
        end
        if (hresp) begin
          fail($sformatf("write after hresetn (kind %0d, offset %0d) answered ERROR", kind, offset));
        end
        @(posedge hclk);
        #1;
        hwdata = 32'hx;
        read_expect(16'h0110, fresh, 1'b0);
        read_expect(16'h0114, previous, 1'b0);
      end
    end
    $display("hresetn in wait states: %0d, released with the access in flight: %0d", abandoned_waiting, abandoned_in_flight);
    if (abandoned_waiting == 0 || abandoned_in_flight == 0) begin
      fail($sformatf("no reset in wait states (%0d) or released with the access in flight (%0d)", abandoned_waiting,
                     abandoned_in_flight));
    end

    // rst_core_n at each cycle of a transfer: the transfer ends, later ones see the reset values
    for (int offset = 0; offset < 14; offset++) begin
      write_expect(16'h000c, 32'd5, 1'b0);
      inflight_done = 1'b0;
      fork
        begin
          transfer(1'b0, 16'h000c, 3'd2, 32'd0, value, error, cycles);
          if (!error && value != 32'd5) begin
            fail($sformatf("read in flight at core reset offset %0d returned %h", offset, value));
          end
          inflight_done = 1'b1;
        end
      join_none
      repeat (offset) @(posedge hclk);
      #(real'($urandom % 25000) / 1000.0);
      rst_core_pin_n = 1'b0;
      #(CORE_RESET_MIN);
      rst_core_pin_n = 1'b1;
      wait (inflight_done);
      repeat (4) @(posedge hclk);
      if (offset % 2 == 0) begin
        read_expect(16'h000c, 32'd0, 1'b0);
      end else begin
        read_expect(16'h0000, {24'h424853, 8'(LANES)}, 1'b0);
      end
    end

    // transfers while the core is in reset
    rst_core_pin_n = 1'b0;
    repeat (4) @(posedge hclk);
    for (int k = 0; k < 4; k++) begin
      read_expect(16'h0000, 32'd0, 1'b1);
      write_expect(16'h0100, 32'd1, 1'b1);
    end
    rst_core_pin_n = 1'b1;
    repeat (4) @(posedge hclk);
    read_expect(16'h0000, {24'h424853, 8'(LANES)}, 1'b0);
    read_expect(16'h0100, 32'd0, 1'b0);

    // hop strobe at the edge events_before the first accepted one, and at it
    strobe_after_reset(2, 1'b0);
    strobe_after_reset(3, 1'b1);
    strobe_after_reset(2, 1'b0);
    strobe_after_reset(3, 1'b1);

    if (context_accesses == 0) begin
      fail("no context access reached the engine");
    end
    if (errors == 0) begin
      $display("PASS bhs_ahb_registers_tb");
    end else begin
      $display("FAIL bhs_ahb_registers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
