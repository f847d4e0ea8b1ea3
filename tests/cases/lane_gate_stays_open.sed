# file: rtl/bhs_lane.sv
# expect: clock gate still enabled
# the epoch bits count as busy, and they keep the last block's parity after the line has drained
s/pipe_busy = |delay_valid ||/pipe_busy = |delay_valid || |delay_epoch ||/
