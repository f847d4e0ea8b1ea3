module bhs_lane #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sw_valid,
  input  logic sw_sob,
  input  logic [8:0] sw_tag,
  input  logic [9:0] sw_i,
  input  logic [9:0] sw_q,
  output logic sw_pop,
  input  logic hop_switch,
  input  logic lane_lit,
  output logic lane_busy,
  output logic restore_request,
  output logic [8:0] restore_tag,
  output logic restore_cancel,
  output logic active_valid,
  output logic [8:0] active_tag,
  output logic save_valid,
  output logic [8:0] save_tag,
  output logic [63:0] save_data,
  input  logic restore_drop,
  input  logic restore_grant,
  input  logic shadow_load,
  input  logic [63:0] shadow_data,
  input  logic save_done,
  output logic out_valid,
  output logic [15:0] out_sample,
  output logic [8:0] out_position,
  output logic [1:0] out_rate,
  output logic [8:0] out_tag,
  output logic [7:0] out_index,
  output logic out_abort,
  input  logic writer_busy,
  output logic event_block_dropped,
  output logic event_partial_symbol
);

  localparam int DELAY = bhs_pkg::lane_delay(LANES);
  localparam int NCO_STAGE = DELAY - 1;
  localparam int LOOKAHEAD_STAGE = DELAY - 2;
  localparam int DATAPATH_STAGES = 7;
  localparam int MIXER_STAGE = 2;
  localparam int REQUANTIZER_STAGE = 4;

  typedef struct packed {
    logic valid;
    logic live;
    logic cut;
    logic [8:0] position;
    logic [1:0] rate;
    logic [8:0] tag;
    logic [7:0] index;
  } frame_t;

  bhs_pkg::context_t shadow;
  bhs_pkg::context_t leaving;

  // read side
  logic [1:0] idle_count;
  logic seek;
  logic next_valid;
  logic [8:0] next_tag;
  logic previous_next_valid;
  logic [8:0] previous_next_tag;
  logic read_epoch;
  logic [6:0] block_count;
  logic block_open;
  logic previous_block_open;
  logic [6:0] previous_block_count;
  logic block_cut;
  logic can_read;
  logic sob_ready;
  logic read_sob;
  logic read_continue;
  logic read_restore;
  logic accept_sample;

  // restore progress
  logic request_q;
  logic granted_q;
  logic shadow_valid;
  logic [8:0] restore_tag_q;
  logic [63:0] shadow_data_q;
  logic outstanding;
  logic capture_shadow;
  logic kill_pending;
  logic late_drop;
  logic boundary_next;
  logic activate;

  // delay line, stage 0 is the read register and the last stage feeds the NCO
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_epoch;
  logic [DELAY-1:0] delay_marker;
  logic [DELAY-1:0] delay_cut;
  logic [9:0] delay_i [DELAY];
  logic [9:0] delay_q [DELAY];

  // active context
  logic active_valid_q;
  logic [8:0] active_tag_q;
  logic active_epoch;
  logic [1:0] rate;
  logic [9:0] freq_offset;
  logic [15:0] scale;
  logic [4:0] shift;
  logic [7:0] symbol_count;
  logic [8:0] position;
  logic symbol_live;
  logic [8:0] position_mask;
  logic [8:0] restore_mask;
  logic sample_at_nco;
  logic symbol_end;

  // save
  logic save_busy;
  logic hop_save_pending;
  logic hop_armed;
  logic [DELAY-1:0] active_in_line;
  logic marker_now;
  logic realign;
  logic timing_reset;
  logic hop_leave;
  logic leave_now;
  logic partial_now;

  // nco and datapath
  logic [9:0] lo_address;
  logic [13:0] saved_phase;
  logic [9:0] lo_cos;
  logic [9:0] lo_sin;
  logic [20:0] mix_i;
  logic [20:0] mix_q;
  logic [7:0] result_i;
  logic [7:0] result_q;
  frame_t frame_start;
  frame_t frame [1:DATAPATH_STAGES];
  logic [15:0] scale_pipe [1:REQUANTIZER_STAGE];
  logic [4:0] shift_pipe [1:REQUANTIZER_STAGE];
  logic [9:0] sample_i_pipe [1:MIXER_STAGE];
  logic [9:0] sample_q_pipe [1:MIXER_STAGE];
  logic pipe_busy;

  assign shadow = bhs_pkg::context_t'(shadow_data_q);

  // read control
  assign outstanding = request_q || granted_q || shadow_valid;
  assign can_read = lane_lit && !hop_switch;
  assign sob_ready = idle_count == 2'd2 && !outstanding && !save_busy && !hop_save_pending;
  assign sw_pop = can_read && sw_valid && (!sw_sob || sob_ready);
  assign read_sob = sw_pop && sw_sob;
  assign read_continue = read_sob && next_valid && sw_tag == next_tag;
  assign read_restore = read_sob && !read_continue;
  assign accept_sample = read_sob || (sw_pop && !seek && !kill_pending);

  // a start of block before the 64th sample of the current block cuts it
  assign block_cut = block_open && block_count < 7'd64;

  // block start reaches the nco next cycle
  assign boundary_next = delay_valid[LOOKAHEAD_STAGE] && delay_epoch[LOOKAHEAD_STAGE] != active_epoch;
  assign activate = boundary_next && shadow_valid && !hop_switch && !(active_valid_q && save_busy);
  assign late_drop = boundary_next && !activate && !hop_switch && !restore_drop;
  assign realign = delay_valid[LOOKAHEAD_STAGE] && delay_cut[LOOKAHEAD_STAGE] && !boundary_next && active_valid_q;
  assign kill_pending = outstanding && (hop_switch || restore_drop || late_drop);
  assign restore_cancel = outstanding && (hop_switch || late_drop);
  assign capture_shadow = shadow_load && granted_q && !restore_cancel;

  // leaving context
  // at a hop the context leaves as soon as its last sample read has passed the nco; the marker
  // that the switch sends down the delay line arrives at the latest
  always_comb begin
    for (int k = 0; k < DELAY; k++) begin
      active_in_line[k] = delay_valid[k] && delay_epoch[k] == active_epoch;
    end
  end

  assign marker_now = delay_marker[NCO_STAGE];
  assign hop_leave = (marker_now || hop_save_pending || (hop_armed && !(|active_in_line))) && active_valid_q;
  assign leave_now = (activate && active_valid_q) || (hop_leave && !save_busy);
  assign timing_reset = hop_leave || (delay_valid[LOOKAHEAD_STAGE] && delay_cut[LOOKAHEAD_STAGE]);
  assign partial_now = (leave_now || realign) && position != 9'd0;

  assign leaving.phase = saved_phase;
  assign leaving.rate_index = rate;
  assign leaving.freq_offset = freq_offset;
  assign leaving.timing_offset = timing_reset ? 9'd0 : position;
  assign leaving.scale = scale;
  assign leaving.shift = shift;
  assign leaving.symbol_count = symbol_count;

  assign save_valid = leave_now;
  assign save_tag = active_tag_q;
  assign save_data = leaving;

  assign restore_request = request_q;
  assign restore_tag = restore_tag_q;
  assign active_valid = active_valid_q;
  assign active_tag = active_tag_q;

  assign event_block_dropped = kill_pending;
  assign event_partial_symbol = partial_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 2'd2;
      seek <= 1'b1;
      next_valid <= 1'b0;
      next_tag <= '0;
      previous_next_valid <= 1'b0;
      previous_next_tag <= '0;
      read_epoch <= 1'b0;
      block_count <= '0;
      block_open <= 1'b0;
      previous_block_count <= '0;
      previous_block_open <= 1'b0;
    end else begin
      if (sw_pop) begin
        idle_count <= 2'd0;
      end else if (idle_count != 2'd2) begin
        idle_count <= idle_count + 2'd1;
      end

      if (read_restore) begin
        read_epoch <= !read_epoch;
        next_valid <= 1'b1;
        next_tag <= sw_tag;
        previous_next_valid <= next_valid;
        previous_next_tag <= next_tag;
      end else if (kill_pending) begin
        read_epoch <= !read_epoch;
        next_valid <= previous_next_valid && !hop_switch;
        next_tag <= previous_next_tag;
      end

      if (hop_switch) begin
        next_valid <= 1'b0;
        previous_next_valid <= 1'b0;
      end

      if (read_sob) begin
        seek <= 1'b0;
      end else if (hop_switch || kill_pending) begin
        seek <= 1'b1;
      end

      // samples of the current block, back to the dropped block's predecessor on a kill
      if (read_restore) begin
        previous_block_count <= block_count;
        previous_block_open <= block_open;
      end
      if (read_sob) begin
        block_count <= 7'd1;
        block_open <= 1'b1;
      end else if (kill_pending) begin
        block_count <= previous_block_count;
        block_open <= previous_block_open && !hop_switch;
      end else if (hop_switch) begin
        block_open <= 1'b0;
      end else if (accept_sample && block_count != 7'd64) begin
        block_count <= block_count + 7'd1;
      end
    end
  end

  // restore progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      granted_q <= 1'b0;
      shadow_valid <= 1'b0;
      restore_tag_q <= '0;
    end else begin
      if (read_restore) begin
        request_q <= 1'b1;
        restore_tag_q <= sw_tag;
      end else if (restore_grant || restore_drop || restore_cancel) begin
        request_q <= 1'b0;
      end

      if (restore_cancel) begin
        granted_q <= 1'b0;
      end else if (restore_grant && request_q) begin
        granted_q <= 1'b1;
      end else if (capture_shadow) begin
        granted_q <= 1'b0;
      end

      if (restore_cancel || activate) begin
        shadow_valid <= 1'b0;
      end else if (capture_shadow) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  // shadow register, fed from the bank in half a cycle
  always_ff @(posedge clk) begin
    if (capture_shadow) begin
      shadow_data_q <= shadow_data;
    end
  end

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_epoch <= '0;
      delay_marker <= '0;
      delay_cut <= '0;
    end else begin
      delay_valid[0] <= accept_sample;
      delay_epoch[0] <= read_restore ? !read_epoch : read_epoch;
      delay_marker[0] <= hop_switch;
      delay_cut[0] <= read_sob && block_cut;
      for (int k = 1; k < DELAY; k++) begin
        delay_valid[k] <= delay_valid[k-1] && !(kill_pending && delay_epoch[k-1] == read_epoch);
        delay_epoch[k] <= delay_epoch[k-1];
        delay_marker[k] <= delay_marker[k-1];
        delay_cut[k] <= delay_cut[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_i[0] <= sw_i;
    delay_q[0] <= sw_q;
    for (int k = 1; k < DELAY; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  // active context and symbol framing
  assign position_mask = 9'h1ff >> (2'd3 - rate);
  assign restore_mask = 9'h1ff >> (2'd3 - shadow.rate_index);
  assign sample_at_nco = delay_valid[NCO_STAGE] && active_valid_q;
  assign symbol_end = sample_at_nco && position == position_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid_q <= 1'b0;
      active_tag_q <= '0;
      active_epoch <= 1'b0;
      rate <= '0;
      freq_offset <= '0;
      scale <= '0;
      shift <= '0;
      symbol_count <= '0;
      position <= '0;
      symbol_live <= 1'b0;
    end else if (activate) begin
      active_valid_q <= 1'b1;
      active_tag_q <= restore_tag_q;
      active_epoch <= !active_epoch;
      rate <= shadow.rate_index;
      freq_offset <= shadow.freq_offset;
      scale <= shadow.scale;
      shift <= shadow.shift;
      symbol_count <= shadow.symbol_count;
      position <= shadow.timing_offset & restore_mask;
      symbol_live <= (shadow.timing_offset & restore_mask) == 9'd0;
    end else if (leave_now) begin
      active_valid_q <= 1'b0;
    end else if (realign) begin
      position <= '0;
      symbol_live <= 1'b1;
    end else if (sample_at_nco) begin
      position <= (position + 9'd1) & position_mask;
      if (symbol_end) begin
        symbol_live <= 1'b1;
        if (symbol_live) begin
          symbol_count <= symbol_count + 8'd1;
        end
      end
    end
  end

  // save handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_busy <= 1'b0;
      hop_save_pending <= 1'b0;
      hop_armed <= 1'b0;
    end else begin
      if (leave_now || !active_valid_q) begin
        hop_armed <= 1'b0;
      end else if (hop_switch) begin
        hop_armed <= 1'b1;
      end

      if (leave_now) begin
        save_busy <= 1'b1;
      end else if (save_done) begin
        save_busy <= 1'b0;
      end

      if (leave_now || !active_valid_q) begin
        hop_save_pending <= 1'b0;
      end else if (marker_now) begin
        hop_save_pending <= 1'b1;
      end
    end
  end

  // phase and rate accumulator
  bhs_chirp_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .restore(activate),
    .restore_phase(shadow.phase),
    .restore_position(shadow.timing_offset & restore_mask),
    .restore_rate(shadow.rate_index),
    .restore_offset(shadow.freq_offset),
    .symbol_start(realign),
    .advance(sample_at_nco),
    .rate(rate),
    .freq_offset(freq_offset),
    .lo_address(lo_address),
    .saved_phase(saved_phase)
  );

  // local oscillator
  bhs_sine_table u_sine_table (
    .clk(clk),
    .address(lo_address),
    .cosine(lo_cos),
    .sine(lo_sin)
  );

  // fields that travel with each sample
  assign frame_start.valid = sample_at_nco;
  assign frame_start.live = symbol_live;
  assign frame_start.cut = partial_now;
  assign frame_start.position = position;
  assign frame_start.rate = rate;
  assign frame_start.tag = active_tag_q;
  assign frame_start.index = symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DATAPATH_STAGES; s++) begin
        frame[s] <= '0;
      end
    end else begin
      frame[1] <= frame_start;
      for (int s = 2; s <= DATAPATH_STAGES; s++) begin
        frame[s] <= frame[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_i_pipe[1] <= delay_i[NCO_STAGE];
    sample_q_pipe[1] <= delay_q[NCO_STAGE];
    sample_i_pipe[2] <= sample_i_pipe[1];
    sample_q_pipe[2] <= sample_q_pipe[1];
    scale_pipe[1] <= scale;
    shift_pipe[1] <= shift;
    for (int s = 2; s <= REQUANTIZER_STAGE; s++) begin
      scale_pipe[s] <= scale_pipe[s-1];
      shift_pipe[s] <= shift_pipe[s-1];
    end
  end

  // dechirp
  bhs_complex_mixer u_mixer (
    .clk(clk),
    .sample_i(sample_i_pipe[MIXER_STAGE]),
    .sample_q(sample_q_pipe[MIXER_STAGE]),
    .lo_cos(lo_cos),
    .lo_sin(lo_sin),
    .mix_i(mix_i),
    .mix_q(mix_q)
  );

  bhs_requantizer u_requantizer_i (
    .clk(clk),
    .value(mix_i),
    .scale(scale_pipe[REQUANTIZER_STAGE]),
    .shift(shift_pipe[REQUANTIZER_STAGE]),
    .result(result_i)
  );

  bhs_requantizer u_requantizer_q (
    .clk(clk),
    .value(mix_q),
    .scale(scale_pipe[REQUANTIZER_STAGE]),
    .shift(shift_pipe[REQUANTIZER_STAGE]),
    .result(result_q)
  );

  // to the symbol writer
  assign out_valid = frame[DATAPATH_STAGES].valid && frame[DATAPATH_STAGES].live;
  assign out_sample = {result_q, result_i};
  assign out_position = frame[DATAPATH_STAGES].position;
  assign out_rate = frame[DATAPATH_STAGES].rate;
  assign out_tag = frame[DATAPATH_STAGES].tag;
  assign out_index = frame[DATAPATH_STAGES].index;
  assign out_abort = frame[DATAPATH_STAGES].cut;

  // clock stays on until every stage and the writer are empty
  always_comb begin
    pipe_busy = |delay_valid || |delay_marker;
    for (int s = 1; s <= DATAPATH_STAGES; s++) begin
      if (frame[s].valid || frame[s].cut) begin
        pipe_busy = 1'b1;
      end
    end
  end

  assign lane_busy = active_valid_q || save_busy || hop_save_pending || outstanding || pipe_busy || writer_busy;

endmodule
