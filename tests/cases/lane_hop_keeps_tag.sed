# file: rtl/bhs_lane.sv
# expect: continues a packet with no block open
# a hop keeps the expected tag, so a block of the new beam with the tag that left continues it
/^      if (hop_switch) begin$/,/^      end$/{
/next_valid <= 1'b0;/d
}
