# file: rtl/bhs_lane.sv
# expect: meets an active context
# a start of block leaves no block open, so every start looks like the first after a hop
s/block_open <= 1'b1;/block_open <= 1'b0;/
