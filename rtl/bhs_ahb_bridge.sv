module bhs_ahb_bridge (
  input  logic ahb_clk,
  input  logic ahb_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  // hclk side, fields held from bus_start until bus_done
  input  logic bus_start,
  input  logic bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic bus_error,
  output logic [31:0] bus_rdata,

  // core side, fields held from reg_request until the next request
  output logic reg_request,
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_done,
  input  logic reg_error,
  input  logic [31:0] reg_rdata
);

  // core handshake state, Gray coded so that hclk sees one bit change at a time
  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_EXECUTE = 2'b01;
  localparam logic [1:0] CORE_ANSWER = 2'b11;
  localparam logic [1:0] CORE_RETURN = 2'b10;

  logic request;
  logic hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic [1:0] core_state;
  logic result_error;
  logic [31:0] result_rdata;

  logic [1:0] core_state_ahb;
  logic core_down_ahb;
  logic request_core;

  bhs_sync #(.WIDTH(2)) u_core_state_sync (
    .clk(ahb_clk),
    .rst_n(1'b1),
    .d(core_state),
    .q(core_state_ahb)
  );

  bhs_sync #(.WIDTH(1)) u_core_down_sync (
    .clk(ahb_clk),
    .rst_n(1'b1),
    .d(~core_rst_n),
    .q(core_down_ahb)
  );

  bhs_sync #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_core)
  );

  // hclk side
  // The request and its fields have no reset. Through hresetn alone the access in flight runs to
  // its end and its answer is dropped, so a transfer after the reset never meets a stale answer.
  logic waiting;
  logic pending;
  logic owner;
  logic handshake_idle;
  logic launch;
  logic refuse;
  logic complete;
  logic withdraw;

  assign pending = waiting | bus_start;
  assign handshake_idle = ~request & (core_state_ahb == CORE_IDLE);
  assign launch = pending & handshake_idle & ~core_down_ahb;
  assign refuse = pending & core_down_ahb;
  assign complete = request & (core_state_ahb == CORE_ANSWER);
  assign withdraw = request & core_down_ahb & ~complete;

  // the request is withdrawn while the core is in reset, which also clears it at power-up
  always_ff @(posedge ahb_clk) begin
    if (launch) begin
      request <= 1'b1;
    end else if (complete || core_down_ahb) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (launch) begin
      hold_write <= bus_write;
      hold_address <= bus_address;
      hold_wdata <= bus_wdata;
    end
  end

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      waiting <= 1'b0;
      owner <= 1'b0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= 1'b0;
      if (launch || refuse) begin
        waiting <= 1'b0;
      end else if (bus_start) begin
        waiting <= 1'b1;
      end
      if (launch) begin
        owner <= 1'b1;
      end else if (complete || withdraw) begin
        owner <= 1'b0;
      end
      if (refuse) begin
        bus_done <= 1'b1;
        bus_error <= 1'b1;
      end else if (owner && complete) begin
        bus_done <= 1'b1;
        bus_error <= result_error;
        bus_rdata <= result_rdata;
      end else if (owner && withdraw) begin
        bus_done <= 1'b1;
        bus_error <= 1'b1;
      end
    end
  end

  // core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            core_state <= CORE_EXECUTE;
            reg_request <= 1'b1;
          end
        end
        CORE_EXECUTE: begin
          if (reg_done) begin
            core_state <= CORE_ANSWER;
          end
        end
        CORE_ANSWER: begin
          if (!request_core) begin
            core_state <= CORE_RETURN;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
    end else if (core_state == CORE_IDLE && request_core) begin
      reg_write <= hold_write;
      reg_address <= hold_address;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE && reg_done) begin
      result_error <= reg_error;
      result_rdata <= reg_rdata;
    end
  end

endmodule
