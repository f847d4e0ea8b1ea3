`timescale 1ns/1ps

package bhs_clock_gate_watch;

  localparam int CORE = 0;
  localparam int CHAN = 1;

  // reset history of each domain, taken at its port
  bit acted [2];
  bit fell [2];
  bit rise_on_edge [2];
  int resets [2];
  int rises [2];
  int edges_after_rise [2];
  realtime acted_time [2];
  realtime rise_time [2];
  realtime edge_after_rise [2][4];

  // beam port pins taken at the last two clk_chan edges
  logic [7:0] valid_taken [2];
  logic [7:0] sob_taken [2];
  realtime taken_time [2];

  // chip select of every SRAM port, by wrapper and port
  int port_number [string];
  bit port_selected [$];

  // last word written in each storage queue
  int last_word [string];
  realtime last_write [string];
  int core_resets_at_write [string];
  int chan_resets_at_write [string];

  // totals for the report
  int gates [3];
  int access_edges;
  int edges_after_access;
  int deselect_edges;
  int words_written;
  bit reported;

  function automatic string domain_name(int domain);
    return domain == CHAN ? "chan" : "core";
  endfunction

  // An edge at time t is held when the domain's last reset had acted before t and its port had not yet risen, or
  // when t is one of the first `edges` edges of the domain's clock after the rise. A rise on a clock edge may be
  // taken at that edge, so it releases one edge earlier.
  function automatic bit held(int domain, realtime t, int edges);
    if (resets[domain] == 0 || t <= acted_time[domain]) return 1'b0;
    if (rise_time[domain] < acted_time[domain] || t <= rise_time[domain]) return 1'b1;
    edges -= int'(rise_on_edge[domain]);
    if (edges <= 0) return 1'b0;
    return edges_after_rise[domain] < edges || t <= edge_after_rise[domain][edges];
  endfunction

  function automatic int find_last(string text, string part);
    for (int k = text.len() - part.len(); k >= 0; k--) begin
      if (text.substr(k, k + part.len() - 1) == part) return k;
    end
    return -1;
  endfunction

  function automatic int index_after(string text, int start);
    int value = 0;
    for (int k = start; k < text.len() && text[k] >= "0" && text[k] <= "9"; k++) begin
      value = 10 * value + int'(text[k] - "0");
    end
    return value;
  endfunction

  // Writes of one queue go round its words in order, because the write pointer steps by one. A word skipped was
  // therefore shut on its write. A beam fifo's pointer returns to word 0 only when both domains have been in
  // reset, and a descriptor queue's tail at every core reset.
  function automatic string word_written(string queue, int word, int words, bit chan_side);
    string complaint = "";
    words_written++;
    if (last_word.exists(queue)) begin
      int next = (last_word[queue] + 1) % words;
      bit cleared = core_resets_at_write[queue] != resets[CORE]
                    && (!chan_side || chan_resets_at_write[queue] != resets[CHAN]);
      if (last_write[queue] == $realtime) begin
        complaint = $sformatf("words %0d and %0d written on one edge", last_word[queue], word);
      end else if (word != next && !(cleared && word == 0)) begin
        complaint = $sformatf("word %0d written after word %0d, so word %0d was shut on a write", word,
                              last_word[queue], next);
      end
    end
    last_word[queue] = word;
    last_write[queue] = $realtime;
    core_resets_at_write[queue] = resets[CORE];
    chan_resets_at_write[queue] = resets[CHAN];
    return complaint;
  endfunction

endpackage

// The simulator resets a flop at the negative edge of its reset, or at its next clock edge where a run starts
// with the reset low. A reset is therefore judged from the first clock edge after its negative edge, but not at
// an edge in the same time step, and from the third edge when no negative edge was seen.
module bhs_reset_watch #(
  parameter int DOMAIN = 0
) (
  input  logic clk,
  input  logic rst_n
);

  import bhs_clock_gate_watch::*;

  int edges_in_reset;
  realtime last_edge;

  initial begin
    edges_in_reset = 0;
    last_edge = -1.0;
    acted[DOMAIN] = 1'b0;
    fell[DOMAIN] = 1'b0;
    resets[DOMAIN] = 0;
    rises[DOMAIN] = 0;
    rise_on_edge[DOMAIN] = 1'b0;
    edges_after_rise[DOMAIN] = 0;
    acted_time[DOMAIN] = 0.0;
    rise_time[DOMAIN] = -1.0;
  end

  // a run that starts with the reset low counts as one with no negative edge
  always @(negedge rst_n) if ($realtime > 0) begin
    acted[DOMAIN] = 1'b1;
    fell[DOMAIN] = 1'b1;
    resets[DOMAIN]++;
    acted_time[DOMAIN] = $realtime;
  end

  always @(posedge rst_n) begin
    if (acted[DOMAIN]) begin
      rises[DOMAIN]++;
      edges_after_rise[DOMAIN] = 0;
      rise_time[DOMAIN] = $realtime;
      rise_on_edge[DOMAIN] = last_edge == $realtime;
    end
    acted[DOMAIN] = 1'b0;
  end

  // the first three edges after the rise, which the reset synchronizer and the pin registers still hold
  always @(posedge clk) begin
    last_edge = $realtime;
    if (rises[DOMAIN] > 0 && $realtime == rise_time[DOMAIN]) rise_on_edge[DOMAIN] = 1'b1;
    if (rst_n === 1'b1 && rises[DOMAIN] > 0 && edges_after_rise[DOMAIN] < 3 && $realtime > rise_time[DOMAIN]) begin
      edges_after_rise[DOMAIN]++;
      edge_after_rise[DOMAIN][edges_after_rise[DOMAIN]] = $realtime;
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_in_reset++;
      if (edges_in_reset == 3 && !acted[DOMAIN]) begin
        acted[DOMAIN] = 1'b1;
        fell[DOMAIN] = 1'b0;
        resets[DOMAIN]++;
        acted_time[DOMAIN] = $realtime;
      end
    end else begin
      edges_in_reset = 0;
    end
  end

endmodule

module bhs_beam_watch (
  input  logic clk,
  input  logic [7:0] beam_valid,
  input  logic [7:0] beam_sob
);

  import bhs_clock_gate_watch::*;

  initial begin
    taken_time[0] = -1.0;
    taken_time[1] = -1.0;
  end

  always @(posedge clk) begin
    valid_taken[1] = valid_taken[0];
    sob_taken[1] = sob_taken[0];
    taken_time[1] = taken_time[0];
    valid_taken[0] = beam_valid;
    sob_taken[0] = beam_sob;
    taken_time[0] = $realtime;
  end

endmodule

// chip selects of both ports of a macro, published under the path of its wrapper
module bhs_sram_port_watch (
  input  logic csb0,
  input  logic csb1
);

  import bhs_clock_gate_watch::*;

  string wrapper;
  int number = -1;

  initial begin
    string name;
    name = $sformatf("%m");
    wrapper = name.substr(0, find_last(name, ".u_macro") - 1);
    number = port_selected.size();
    port_number[{wrapper, " port 0"}] = number;
    port_number[{wrapper, " port 1"}] = number + 1;
    port_selected.push_back(csb0 === 1'b0);
    port_selected.push_back(csb1 === 1'b0);
  end

  always @(csb0) if (number >= 0) port_selected[number] = csb0 === 1'b0;
  always @(csb1) if (number >= 0) port_selected[number + 1] = csb1 === 1'b0;

endmodule

module bhs_clock_gate_checks (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic gated_clk
);

  import bhs_clock_gate_watch::*;

  localparam int LANE_GATE = 0;
  localparam int PORT_GATE = 1;
  localparam int WORD_GATE = 2;

  string name;
  string owner;
  int kind;
  int domain;
  int port;
  int port_index;
  int word;
  int words;
  int beam;

  // gate kind from the instance path, which the flattened design keeps for cells
  initial begin
    int port_at;
    int sample_at;
    int tag_at;
    int entry_at;
    name = $sformatf("%m");
    port_index = -1;
    domain = CORE;
    port_at = find_last(name, ".u_port0_gate");
    if (port_at < 0) port_at = find_last(name, ".u_port1_gate");
    sample_at = find_last(name, ".g_sample_word[");
    tag_at = find_last(name, ".g_tag_word[");
    entry_at = find_last(name, ".g_entry[");
    if (port_at >= 0) begin
      kind = PORT_GATE;
      owner = name.substr(0, port_at - 1);
      port = index_after(name, port_at + 7);
    end else if (sample_at >= 0) begin
      kind = WORD_GATE;
      domain = CHAN;
      beam = index_after(name, find_last(name, "g_beam[") + 7);
      owner = {name.substr(0, sample_at - 1), " sample"};
      word = index_after(name, sample_at + 15);
      words = 16;
    end else if (tag_at >= 0) begin
      kind = WORD_GATE;
      domain = CHAN;
      beam = index_after(name, find_last(name, "g_beam[") + 7);
      owner = {name.substr(0, tag_at - 1), " tag"};
      word = index_after(name, tag_at + 12);
      words = 4;
    end else if (entry_at >= 0 && find_last(name, ".u_entry_gate.u_gate") >= 0) begin
      kind = WORD_GATE;
      owner = name.substr(0, entry_at - 1);
      word = index_after(name, entry_at + 9);
      words = 16;
    end else if (find_last(name, ".u_clock_gate.u_gate") >= 0) begin
      kind = LANE_GATE;
    end else begin
      kind = LANE_GATE;
      $error("clock gate checks: %m: a gate of no known kind");
    end
    gates[kind]++;
  end

  // The enable of a lane gate and of a storage word's gate comes from registers of the gate's own domain, and that
  // domain's reset clears them. A word gate of a beam fifo stays closed up to the third clk_chan edge after
  // rst_chan_n rises, where the pin register first takes the beam port. A port gate is open in reset, for the edge
  // after it.
  always @(posedge clk) begin
    if (kind != PORT_GATE && held(domain, $realtime, domain == CHAN ? 3 : 0) && enable !== 1'b0) begin
      $error("clock gate checks: %m: clock gate enabled while the %s domain is in reset", domain_name(domain));
    end
  end

  // every edge is judged at the falling edge after it, when the reset watches have settled
  realtime edge_time;
  bit opened;
  bit access;
  bit access_before;
  bit scan_open;
  int served_rise;
  int held_reset;
  bit excuse_next;

  initial begin
    opened = 1'b0;
    access = 1'b0;
    access_before = 1'b0;
    served_rise = 0;
    held_reset = -1;
    excuse_next = 1'b0;
  end

  always @(posedge gated_clk) opened = 1'b1;

  always @(posedge clk) begin
    edge_time = $realtime;
    scan_open = test_enable === 1'b1;
    if (kind == PORT_GATE) begin
      if (port_index < 0) begin
        if (port_number.exists($sformatf("%s port %0d", owner, port))) begin
          port_index = port_number[$sformatf("%s port %0d", owner, port)];
        end else begin
          $error("clock gate checks: %m: no macro found behind this port gate");
        end
      end
      access = port_index >= 0 && port_selected[port_index];
    end
  end

  // The port is in its access from the edge that takes it to the next edge of its own clock, so the gate passes
  // both. After the core reset ends the port also gets one edge with its chip select off. A port whose clock did
  // not run in a reset that started with the run may have missed that reset, so its first edge is not judged.
  // Where the reset rose on a clock edge the synchronizer may have released one edge early, and the edge after
  // the first one is not judged either.
  always @(negedge clk) begin
    if (kind == PORT_GATE && rises[CORE] > 0) begin
      int release_edge;
      release_edge = 2 - int'(rise_on_edge[CORE]);
      if (held(CORE, edge_time, 2) || edge_time == acted_time[CORE]) begin
        held_reset = resets[CORE];
      end else if (!scan_open) begin
        bit deselect;
        bit excused;
        deselect = served_rise != rises[CORE] && edges_after_rise[CORE] >= release_edge
                   && edge_time > edge_after_rise[CORE][release_edge];
        excused = excuse_next;
        excuse_next = 1'b0;
        if (deselect) begin
          served_rise = rises[CORE];
          excuse_next = rise_on_edge[CORE] && edges_after_rise[CORE] >= 2 && edge_time <= edge_after_rise[CORE][2];
          if (!fell[CORE] && held_reset != resets[CORE]) begin
            deselect = 1'b0;
            excused = 1'b1;
          end
        end
        if (access) begin
          access_edges++;
          if (!opened) $error("clock gate checks: %m: port gate closed on an access edge");
        end else if (access_before) begin
          edges_after_access++;
          if (!opened) $error("clock gate checks: %m: port gate closed on the edge after an access");
        end else if (deselect) begin
          deselect_edges++;
          if (!opened) $error("clock gate checks: %m: port gate closed on the first edge after the core reset");
        end else if (opened && !excused) begin
          $error("clock gate checks: %m: port gate open on an edge with no access");
        end
      end
      access_before = access;
    end

    // A beam fifo writes the sample that its pin register took at the edge before, so a word is written only after
    // a valid sample at the beam port, and a tag word only after a start of block there and with its sample.
    if (kind == WORD_GATE && opened && rises[domain] > 0 && !scan_open && domain == CHAN) begin
      int previous;
      previous = taken_time[0] == edge_time ? 1 : 0;
      if (taken_time[previous] >= 0.0 && valid_taken[previous][beam] !== 1'b1) begin
        $error("clock gate checks: %m: word %0d written with no sample taken at the beam port", word);
      end
      if (words == 4) begin
        string sample_queue;
        sample_queue = {owner.substr(0, owner.len() - 5), " sample"};
        if (taken_time[previous] >= 0.0 && sob_taken[previous][beam] !== 1'b1) begin
          $error("clock gate checks: %m: tag word %0d written with no start of block at the beam port", word);
        end
        if (!last_write.exists(sample_queue) || last_write[sample_queue] != edge_time) begin
          $error("clock gate checks: %m: tag word %0d written with no sample", word);
        end
      end
    end
    opened = 1'b0;
  end

  always @(posedge gated_clk) begin
    if (kind == WORD_GATE && rises[domain] > 0 && test_enable !== 1'b1) begin
      string complaint;
      complaint = word_written(owner, word, words, domain == CHAN);
      if (complaint != "") $error("clock gate checks: %m: %s", complaint);
    end
  end

  // the totals go to the log only on request, since a run must end on its verdict
  final begin
    if ($test$plusargs("gate_report") && !reported) begin
      reported = 1'b1;
      $display("clock gate checks: %0d lane, %0d port and %0d storage word gates", gates[LANE_GATE], gates[PORT_GATE],
               gates[WORD_GATE]);
      $display("clock gate checks: ports open on %0d access edges, %0d edges after one and %0d first edges after reset",
               access_edges, edges_after_access, deselect_edges);
      $display("clock gate checks: %0d word writes in order", words_written);
    end
  end

endmodule

// The mutant runs simulate the design flattened, where only the ports and the cells keep their names, so the
// checks take each reset at its port, tell the gates apart by their instance paths and find a port's chip select
// at its macro. They call $error rather than assert, because the sign-off bench is built without assertions.
bind muscatine_bhs bhs_reset_watch #(
  .DOMAIN(bhs_clock_gate_watch::CORE)
) u_core_reset_watch (
  .clk(clk_core),
  .rst_n(rst_core_n)
);

bind muscatine_bhs bhs_reset_watch #(
  .DOMAIN(bhs_clock_gate_watch::CHAN)
) u_chan_reset_watch (
  .clk(clk_chan),
  .rst_n(rst_chan_n)
);

bind muscatine_bhs bhs_beam_watch u_beam_watch (
  .clk(clk_chan),
  .beam_valid(beam_valid),
  .beam_sob(beam_sob)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 bhs_sram_port_watch u_port_watch (
  .csb0(csb0),
  .csb1(csb1)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 bhs_sram_port_watch u_port_watch (
  .csb0(csb0),
  .csb1(csb1)
);

bind sky130_fd_sc_hd__sdlclkp_4 bhs_clock_gate_checks u_clock_gate_checks (
  .clk(CLK),
  .enable(GATE),
  .test_enable(SCE),
  .gated_clk(GCLK)
);
