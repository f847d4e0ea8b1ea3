# file: rtl/bhs_lane.sv
# expect: clock gate enabled while the core domain is in reset
# one stage of the delay line always counts as busy, so the lane's clock never stops
s/pipe_busy = |delay_valid ||/pipe_busy = |{delay_valid[DELAY-1:1], 1'b1} ||/
