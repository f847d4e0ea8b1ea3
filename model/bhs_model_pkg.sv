`timescale 1ns/1ps

package bhs_model_pkg;

  localparam int BEAMS = 8;
  localparam int BLOCK_SAMPLES = 64;
  localparam int MIN_DWELL = 132;
  localparam int PLAN_DWELLS = 32;
  localparam int TAGS = 512;

  typedef struct packed {
    logic [7:0] symbol_count;
    logic [4:0] shift;
    logic [15:0] scale;
    logic [8:0] timing_offset;
    logic [9:0] freq_offset;
    logic [1:0] rate_index;
    logic [13:0] phase;
  } context_t;

  // quarter-wave table
  int quarter_wave [256];
  bit quarter_wave_built = 0;

  function automatic void build_quarter_wave();
    real pi = 3.14159265358979323846;
    real value;
    for (int k = 0; k < 256; k++) begin
      value = 511.0 * $sin(2.0 * pi * (real'(k) + 0.5) / 1024.0);
      quarter_wave[k] = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    end
    quarter_wave_built = 1;
  endfunction

  function automatic int table_entry(int k);
    if (!quarter_wave_built) build_quarter_wave();
    return quarter_wave[k];
  endfunction

  // sine and cosine of a 10-bit LO address
  function automatic void local_oscillator(input int address, output int cosine, output int sine);
    int quadrant = (address >> 8) & 3;
    int k = address & 255;
    case (quadrant)
      0: begin sine = table_entry(k); cosine = table_entry(255 - k); end
      1: begin sine = table_entry(255 - k); cosine = -table_entry(k); end
      2: begin sine = -table_entry(k); cosine = -table_entry(255 - k); end
      default: begin sine = -table_entry(255 - k); cosine = table_entry(k); end
    endcase
  endfunction

  // downchirp frequency at symbol position n
  function automatic int chirp_frequency(int position, int spreading_factor);
    return (32'h8000 - (position << (16 - spreading_factor))) & 32'hFFFF;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int masked = value & ((1 << bits) - 1);
    return (masked >= (1 << (bits - 1))) ? masked - (1 << bits) : masked;
  endfunction

  function automatic int next_phase(int phase, int position, int spreading_factor, int freq_offset);
    return (phase + chirp_frequency(position, spreading_factor) + sign_extend(freq_offset, 10)) & 32'hFFFF;
  endfunction

  // Arithmetic, section 6.1.4, without ReLU
  function automatic int requantize(longint accumulator, int scale, int shift);
    longint value = accumulator * longint'(scale & 32'hFFFF);
    if (shift != 0) value = (value + (longint'(1) << (shift - 1))) >>> shift;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return int'(value);
  endfunction

  // one output sample {Q[7:0], I[7:0]}
  function automatic logic [15:0] dechirp_sample(int sample_i, int sample_q, int phase, int scale, int shift);
    int cosine;
    int sine;
    longint mix_i;
    longint mix_q;
    int out_i;
    int out_q;
    local_oscillator((phase >> 6) & 10'h3FF, cosine, sine);
    mix_i = longint'(sample_i) * cosine - longint'(sample_q) * sine;
    mix_q = longint'(sample_i) * sine + longint'(sample_q) * cosine;
    out_i = requantize(mix_i, scale, shift);
    out_q = requantize(mix_q, scale, shift);
    return {out_q[7:0], out_i[7:0]};
  endfunction

  function automatic int count_ones(logic [7:0] mask);
    int ones = 0;
    for (int b = 0; b < 8; b++) ones += mask[b];
    return ones;
  endfunction

  class bhs_symbol;
    int lane;
    int tag;
    int index;
    int spreading_factor;
    logic [15:0] samples[$];
  endclass

  class bhs_lane_model;
    int lane;
    bit active;
    int tag;
    int phase;
    int rate_index;
    int freq_offset;
    int position;
    int scale;
    int shift;
    int symbol_count;
    bit assembling;
    bhs_symbol current;
    bhs_symbol expected[$];
    int partial_symbols;
    int blocks_dropped;

    function new(int lane_number);
      lane = lane_number;
      clear();
    endfunction

    function void clear();
      active = 0;
      tag = 0;
      assembling = 0;
      partial_symbols = 0;
      blocks_dropped = 0;
      expected.delete();
    endfunction

    function int symbol_length();
      return 1 << (6 + rate_index);
    endfunction

    function void load(int new_tag, context_t saved);
      active = 1;
      tag = new_tag;
      phase = {saved.phase, 2'b00};
      rate_index = saved.rate_index;
      freq_offset = saved.freq_offset;
      position = saved.timing_offset & (symbol_length() - 1);
      scale = saved.scale;
      shift = saved.shift;
      symbol_count = saved.symbol_count;
      assembling = 0;
    endfunction

    // a context leaving the lane: a hop saves offset 0, another tag keeps the position
    function context_t unload(bit at_hop);
      context_t saved;
      if (position != 0) partial_symbols++;
      saved.phase = phase[15:2];
      saved.rate_index = rate_index;
      saved.freq_offset = freq_offset;
      saved.timing_offset = at_hop ? 0 : position;
      saved.scale = scale;
      saved.shift = shift;
      saved.symbol_count = symbol_count;
      active = 0;
      assembling = 0;
      return saved;
    endfunction

    function void process(int sample_i, int sample_q);
      logic [15:0] result = dechirp_sample(sample_i, sample_q, phase, scale, shift);
      if (position == 0) begin
        assembling = 1;
        current = new();
        current.lane = lane;
        current.tag = tag;
        current.index = symbol_count;
        current.spreading_factor = 6 + rate_index;
      end
      if (assembling) current.samples.push_back(result);
      phase = next_phase(phase, position, 6 + rate_index, freq_offset);
      position++;
      if (position == symbol_length()) begin
        position = 0;
        if (assembling) begin
          expected.push_back(current);
          symbol_count = (symbol_count + 1) & 255;
        end
        assembling = 0;
      end
    endfunction
  endclass

  class bhs_scheduler_model;
    int lanes;
    logic [7:0] plan [2][PLAN_DWELLS];
    int plan_length [2];
    int active_bank;
    bit commit_pending;
    int dwell_index;
    logic [7:0] lit_mask;
    int lane_beam [8];
    bit lane_lit [8];

    function new(int lane_count);
      lanes = lane_count;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 2; b++) begin
        plan_length[b] = 0;
        for (int d = 0; d < PLAN_DWELLS; d++) plan[b][d] = '0;
      end
      for (int l = 0; l < 8; l++) begin
        lane_beam[l] = 0;
        lane_lit[l] = 0;
      end
      active_bank = 0;
      commit_pending = 0;
      dwell_index = 0;
      lit_mask = '0;
    endfunction

    function bhs_scheduler_model copy();
      bhs_scheduler_model twin = new(lanes);
      twin.plan = plan;
      twin.plan_length = plan_length;
      twin.active_bank = active_bank;
      twin.commit_pending = commit_pending;
      twin.dwell_index = dwell_index;
      twin.lit_mask = lit_mask;
      twin.lane_beam = lane_beam;
      twin.lane_lit = lane_lit;
      return twin;
    endfunction

    // plan access by AHB; each returns 1 for OKAY
    function bit write_plan(int dwell, logic [31:0] value);
      if (commit_pending || count_ones(value[7:0]) > lanes) return 0;
      plan[1 - active_bank][dwell] = value[7:0];
      return 1;
    endfunction

    function bit write_plan_length(logic [31:0] value);
      if (commit_pending || value == 0 || value > 32) return 0;
      plan_length[1 - active_bank] = value;
      return 1;
    endfunction

    function bit commit();
      if (plan_length[1 - active_bank] == 0) return 0;
      commit_pending = 1;
      return 1;
    endfunction

    // accepted hop: next dwell and lane allocation; returns the lanes whose beam changed
    function logic [7:0] hop();
      logic [7:0] next_mask;
      logic [7:0] changed = '0;
      logic [7:0] placed = '0;
      if (commit_pending) begin
        active_bank = 1 - active_bank;
        dwell_index = 0;
        commit_pending = 0;
      end else if (plan_length[active_bank] != 0) begin
        dwell_index = (dwell_index + 1) % plan_length[active_bank];
      end
      next_mask = (plan_length[active_bank] == 0) ? 8'h00 : plan[active_bank][dwell_index];
      for (int l = 0; l < lanes; l++) begin
        if (lane_lit[l] && next_mask[lane_beam[l]]) begin
          placed[lane_beam[l]] = 1;
        end else if (lane_lit[l]) begin
          lane_lit[l] = 0;
          changed[l] = 1;
        end
      end
      for (int b = 0; b < BEAMS; b++) begin
        if (next_mask[b] && !placed[b]) begin
          for (int l = 0; l < lanes; l++) begin
            if (!lane_lit[l] && !placed[b]) begin
              lane_lit[l] = 1;
              lane_beam[l] = b;
              changed[l] = 1;
              placed[b] = 1;
            end
          end
        end
      end
      lit_mask = next_mask;
      return changed;
    endfunction

    function int beam_lane(int beam);
      for (int l = 0; l < lanes; l++) begin
        if (lane_lit[l] && lane_beam[l] == beam) return l;
      end
      return -1;
    endfunction

    function logic [31:0] lane_map();
      logic [31:0] map = '0;
      for (int l = 0; l < lanes; l++) begin
        map[4 * l +: 3] = lane_beam[l][2:0];
        map[4 * l + 3] = lane_lit[l];
      end
      return map;
    endfunction

    function logic [31:0] status();
      logic [31:0] value = '0;
      value[0] = commit_pending;
      value[1] = active_bank[0];
      value[12:8] = dwell_index[4:0];
      value[23:16] = lit_mask;
      return value;
    endfunction
  endclass

  class bhs_model;
    int lanes;
    context_t bank [TAGS];
    bhs_lane_model lane [];
    bhs_scheduler_model scheduler;

    function new(int lane_count);
      lanes = lane_count;
      lane = new[lanes];
      for (int l = 0; l < lanes; l++) lane[l] = new(l);
      for (int t = 0; t < TAGS; t++) bank[t] = '0;
      scheduler = new(lanes);
    endfunction

    // the core reset loses lane contexts and the plan; the banks keep their contents
    function void reset_core();
      for (int l = 0; l < lanes; l++) lane[l].clear();
      scheduler.reset();
    endfunction

    function bit tag_held(int tag, int except_lane);
      for (int l = 0; l < lanes; l++) begin
        if (l != except_lane && lane[l].active && lane[l].tag == tag) return 1;
      end
      return 0;
    endfunction

    // a whole block of one tag on one lane
    function void block(int lane_number, int tag, int sample_i [], int sample_q []);
      bhs_lane_model target = lane[lane_number];
      if (!(target.active && target.tag == tag)) begin
        if (tag_held(tag, lane_number)) begin
          target.blocks_dropped++;
          return;
        end
        if (target.active) bank[target.tag] = target.unload(0);
        target.load(tag, bank[tag]);
      end
      for (int s = 0; s < sample_i.size(); s++) target.process(sample_i[s], sample_q[s]);
    endfunction

    // a lane whose beam changes at a hop saves its context with offset 0
    function void leave(int lane_number);
      if (lane[lane_number].active) begin
        bank[lane[lane_number].tag] = lane[lane_number].unload(1);
      end
    endfunction

    function logic [7:0] hop();
      logic [7:0] changed = scheduler.hop();
      for (int l = 0; l < lanes; l++) begin
        if (changed[l]) leave(l);
      end
      return changed;
    endfunction
  endclass

  // Arithmetic, section 6.1.4, examples; returns the number of mismatches
  function automatic int check_requantizer_examples();
    int failures = 0;
    if (requantize(1000, 1, 4) != 63) failures++;
    if (requantize(-1000, 1, 4) != -62) failures++;
    if (requantize(5, 1, 1) != 3) failures++;
    if (requantize(-5, 1, 1) != -2) failures++;
    if (requantize(1000, 1, 3) != 125) failures++;
    if (requantize(300, 3, 2) != 127) failures++;
    if (requantize(40000, 1, 0) != 127) failures++;
    if (requantize(-40000, 1, 0) != -128) failures++;
    if (table_entry(0) != 2 || table_entry(255) != 511) failures++;
    return failures;
  endfunction

endpackage
