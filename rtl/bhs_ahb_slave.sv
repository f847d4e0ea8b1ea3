module bhs_ahb_slave (
  input  logic ahb_clk,
  input  logic ahb_rst_n,

  // AHB-Lite, every output from a register
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // bridge, started one cycle after the address phase, fields held until bus_done
  output logic bus_start,
  output logic bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic bus_done,
  input  logic bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    BRIDGE,
    ERROR_FIRST,
    ERROR_SECOND,
    RESPOND
  } state_t;

  state_t state;
  logic [2:0] size;
  logic accepting;
  logic take;

  // a new address phase is taken in every cycle that ends a data phase
  assign accepting = ahb_hreadyout;
  assign take = accepting & ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      bus_start <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      size <= '0;
    end else begin
      bus_start <= 1'b0;
      case (state)
        DATA: begin
          if (size != 3'd2 || bus_address[1:0] != 2'b00) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= BRIDGE;
            bus_start <= 1'b1;
          end
        end
        BRIDGE: begin
          if (bus_done && bus_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bus_done) begin
            state <= RESPOND;
            ahb_hreadyout <= 1'b1;
            if (!bus_write) begin
              ahb_hrdata <= bus_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (take) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            bus_write <= ahb_hwrite;
            bus_address <= ahb_haddr;
            size <= ahb_hsize;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // write data, valid in the first data-phase cycle
  always_ff @(posedge ahb_clk) begin
    if (state == DATA) begin
      bus_wdata <= ahb_hwdata;
    end
  end

endmodule
