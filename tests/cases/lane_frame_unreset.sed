# file: rtl/bhs_lane.sv
# expect: clock gate enabled while the core domain is in reset
# the frame pipeline loses its reset and keeps shifting while the core domain is in reset
/always_ff @(posedge clk or negedge rst_n) begin/{
N
N
N
s/always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n\(      for (int s = 1; s <= DATAPATH_STAGES; s++) begin\n        frame\[s\] <= '0;\)/always_ff @(posedge clk) begin\n    if (1'b0) begin\n\1/
}
