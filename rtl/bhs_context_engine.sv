module bhs_context_engine #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [LANES-1:0] restore_request,
  input  logic [LANES-1:0][8:0] restore_tag,
  input  logic [LANES-1:0] restore_cancel,
  input  logic [LANES-1:0] active_valid,
  input  logic [LANES-1:0][8:0] active_tag,
  input  logic [LANES-1:0] save_valid,
  input  logic [LANES-1:0][8:0] save_tag,
  input  logic [LANES-1:0][63:0] save_data,
  output logic [LANES-1:0] restore_drop,
  output logic [LANES-1:0] restore_grant,
  output logic [LANES-1:0] shadow_load,
  output logic [LANES-1:0][63:0] shadow_data,
  output logic [LANES-1:0] save_done,
  input  logic ctx_request,
  input  logic ctx_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ctx_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ctx_wdata,
  output logic ctx_done,
  output logic ctx_error,
  output logic [31:0] ctx_rdata
);

  localparam int BANKS = 2;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CHECK,
    ACCESS_ISSUED,
    ACCESS_READING
  } access_state_t;

  // save registers
  logic [LANES-1:0] save_held;
  logic [LANES-1:0][8:0] save_held_tag;
  logic [LANES-1:0][63:0] save_held_data;

  // restores between grant and activation
  logic [LANES-1:0] hold_valid;
  logic [LANES-1:0][8:0] hold_tag;
  logic [LANES-1:0] grant_q;
  logic [LANES-1:0] load_q;
  logic [LANES-1:0] drop_q;
  logic [LANES-1:0] request_seen;
  logic [LANES-1:0] bank_select_q;

  // per-bank ports
  logic [BANKS-1:0] port0_select_q;
  logic [BANKS-1:0] port0_write_q;
  logic [BANKS-1:0][7:0] port0_address_q;
  logic [BANKS-1:0][63:0] port0_wdata_q;
  logic [BANKS-1:0][63:0] port0_rdata;
  logic [BANKS-1:0] port1_select_q;
  logic [BANKS-1:0][7:0] port1_address_q;
  logic [BANKS-1:0][63:0] port1_rdata;

  // context access
  access_state_t access_state;
  logic access_write;
  logic access_word;
  logic [8:0] access_tag;
  logic [31:0] access_wdata;
  logic [31:0] staging_low;

  // ownership checks
  logic [LANES-1:0] restore_eligible;
  logic [LANES-1:0] restore_held_elsewhere;
  logic [LANES-1:0] restore_wait;
  logic [LANES-1:0] restore_candidate;
  logic [LANES-1:0] restore_granted;
  logic [LANES-1:0] save_issued;
  logic [BANKS-1:0] save_pending;
  logic [BANKS-1:0][LANES-1:0] restore_bank_candidate;
  logic [BANKS-1:0][LANES-1:0] restore_pick;
  logic [BANKS-1:0] restore_found;
  logic [BANKS-1:0][7:0] restore_address;
  logic [BANKS-1:0][LANES-1:0] save_bank_candidate;
  logic [BANKS-1:0][LANES-1:0] save_pick;
  logic [BANKS-1:0] save_found;
  logic [BANKS-1:0][7:0] save_address;
  logic [BANKS-1:0][63:0] save_wdata;
  logic access_held;
  logic access_bank_free;
  logic access_issue;
  logic [LANES-1:0] hold_release;

  function automatic logic [LANES-1:0] first_of(input logic [LANES-1:0] requests);
    logic [LANES-1:0] taken;
    taken = '0;
    for (int l = 0; l < LANES; l++) begin
      taken[l] = requests[l] && (l == 0 || !(|(requests & ((LANES'(1) << l) - LANES'(1)))));
    end
    return taken;
  endfunction

  // an older request, or one of a lower lane raised in the same cycle, holds the tag
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      restore_eligible[l] = restore_request[l] && !restore_cancel[l] && !hold_valid[l] && !drop_q[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      restore_held_elsewhere[l] = 1'b0;
      restore_wait[l] = active_valid[l] && active_tag[l] == restore_tag[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          if (active_valid[m] && active_tag[m] == restore_tag[l]) begin
            restore_held_elsewhere[l] = 1'b1;
          end
          if (hold_valid[m] && hold_tag[m] == restore_tag[l]) begin
            restore_held_elsewhere[l] = 1'b1;
          end
          if (restore_eligible[m] && restore_tag[m] == restore_tag[l] && (request_seen[m] || (!request_seen[l] && m < l))) begin
            restore_held_elsewhere[l] = 1'b1;
          end
        end
        if (save_held[m] && save_held_tag[m] == restore_tag[l]) begin
          restore_wait[l] = 1'b1;
        end
      end
      restore_candidate[l] = restore_eligible[l] && !restore_held_elsewhere[l] && !restore_wait[l];
    end
  end

  // restores on port 1, lowest lane first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        restore_bank_candidate[b][l] = restore_candidate[l] && restore_tag[l][8] == b[0];
      end
      restore_pick[b] = first_of(restore_bank_candidate[b]);
      restore_found[b] = |restore_pick[b];
    end
    restore_granted = restore_pick[0] | restore_pick[1];
  end

  // saves on port 0, lowest lane first and ahead of context access
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        save_bank_candidate[b][l] = save_held[l] && save_held_tag[l][8] == b[0];
      end
      save_pick[b] = first_of(save_bank_candidate[b]);
      save_found[b] = |save_pick[b];
      save_pending[b] = |save_bank_candidate[b];
    end
    save_issued = save_pick[0] | save_pick[1];
  end

  // winners as and-or selects
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      restore_address[b] = '0;
      save_address[b] = '0;
      save_wdata[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (restore_pick[b][l]) begin
          restore_address[b] = restore_address[b] | restore_tag[l][7:0];
        end
        if (save_pick[b][l]) begin
          save_address[b] = save_address[b] | save_held_tag[l][7:0];
          save_wdata[b] = save_wdata[b] | save_held_data[l];
        end
      end
    end
  end

  // a queued request counts as held here, unlike for restores
  always_comb begin
    access_held = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      if (active_valid[m] && active_tag[m] == access_tag) begin
        access_held = 1'b1;
      end
      if (restore_request[m] && restore_tag[m] == access_tag) begin
        access_held = 1'b1;
      end
      if (hold_valid[m] && hold_tag[m] == access_tag) begin
        access_held = 1'b1;
      end
      if (save_held[m] && save_held_tag[m] == access_tag) begin
        access_held = 1'b1;
      end
    end
  end

  assign access_bank_free = !save_pending[access_tag[8]];
  assign access_issue = access_state == ACCESS_CHECK && (access_write ? access_word : 1'b1) && access_bank_free && !access_held;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hold_release[l] = hold_valid[l] && !grant_q[l] && !load_q[l] && active_valid[l] && active_tag[l] == hold_tag[l];
    end
  end

  // save registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_held <= '0;
      save_held_tag <= '0;
      save_done <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (save_valid[l]) begin
          save_held[l] <= 1'b1;
          save_held_tag[l] <= save_tag[l];
        end else if (save_issued[l]) begin
          save_held[l] <= 1'b0;
        end
      end
      save_done <= save_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (save_valid[l]) begin
        save_held_data[l] <= save_data[l];
      end
    end
  end

  // restore tracking per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_tag <= '0;
      grant_q <= '0;
      load_q <= '0;
      drop_q <= '0;
      request_seen <= '0;
      bank_select_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (restore_granted[l]) begin
          hold_valid[l] <= 1'b1;
        end else if (restore_cancel[l] || hold_release[l]) begin
          hold_valid[l] <= 1'b0;
        end

        // the tag follows the request until the grant freezes it, which keeps the grant off the enable
        if (!hold_valid[l]) begin
          hold_tag[l] <= restore_tag[l];
          bank_select_q[l] <= restore_tag[l][8];
        end
        grant_q[l] <= restore_granted[l];
        load_q[l] <= grant_q[l] && !restore_cancel[l];
        drop_q[l] <= restore_eligible[l] && restore_held_elsewhere[l];
        request_seen[l] <= restore_request[l];
      end
    end
  end

  assign restore_grant = grant_q;
  assign shadow_load = load_q;
  assign restore_drop = drop_q;

  // lane-to-bank crossbar: macro read data reach the shadow register in half a cycle, so nothing but this mux may sit here
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      shadow_data[l] = bank_select_q[l] ? port1_rdata[1] : port1_rdata[0];
    end
  end

  // bank ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_select_q <= '0;
      port1_address_q <= '0;
      port0_select_q <= '0;
      port0_write_q <= '0;
      port0_address_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        port1_select_q[b] <= restore_found[b];
        if (restore_found[b]) begin
          port1_address_q[b] <= restore_address[b];
        end

        port0_select_q[b] <= save_found[b] || (access_issue && access_tag[8] == b[0]);
        port0_write_q[b] <= save_found[b] || access_write;
        if (save_found[b]) begin
          port0_address_q[b] <= save_address[b];
        end else if (access_issue && access_tag[8] == b[0]) begin
          port0_address_q[b] <= access_tag[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (save_found[b]) begin
        port0_wdata_q[b] <= save_wdata[b];
      end else if (access_issue && access_tag[8] == b[0]) begin
        port0_wdata_q[b] <= {access_wdata, staging_low};
      end
    end
  end

  // context access from the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_write <= 1'b0;
      access_word <= 1'b0;
      access_tag <= '0;
      access_wdata <= '0;
      staging_low <= '0;
      ctx_done <= 1'b0;
      ctx_error <= 1'b0;
      ctx_rdata <= '0;
    end else begin
      ctx_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (ctx_request && !ctx_done) begin
            access_state <= ACCESS_CHECK;
            access_write <= ctx_write;
            access_tag <= ctx_address[11:3];
            access_word <= ctx_address[2];
            access_wdata <= ctx_wdata;
          end
        end
        ACCESS_CHECK: begin
          if (access_write && !access_word) begin
            staging_low <= access_wdata;
            ctx_done <= 1'b1;
            ctx_error <= 1'b0;
            access_state <= ACCESS_IDLE;
          end else if (access_bank_free) begin
            if (access_held) begin
              ctx_done <= 1'b1;
              ctx_error <= 1'b1;
              access_state <= ACCESS_IDLE;
            end else if (access_write) begin
              ctx_done <= 1'b1;
              ctx_error <= 1'b0;
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_ISSUED;
            end
          end
        end
        ACCESS_ISSUED: begin
          access_state <= ACCESS_READING;
        end
        ACCESS_READING: begin
          ctx_rdata <= access_word ? port0_rdata[access_tag[8]][63:32] : port0_rdata[access_tag[8]][31:0];
          ctx_done <= 1'b1;
          ctx_error <= 1'b0;
          access_state <= ACCESS_IDLE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bhs_context_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .port0_select(port0_select_q[b]),
      .port0_write(port0_write_q[b]),
      .port0_address(port0_address_q[b]),
      .port0_wdata(port0_wdata_q[b]),
      .port0_rdata(port0_rdata[b]),
      .port1_select(port1_select_q[b]),
      .port1_address(port1_address_q[b]),
      .port1_rdata(port1_rdata[b])
    );
  end

endmodule
