# file: rtl/bhs_control_registers.sv
# expect: STREAM_STALLS read in cycle [0-9]* after a clear
# a clear keeps the stall that the flop holds in the same cycle, so the event wins over the clear
s/^        stream_stalls_count <= '0;$/        stream_stalls_count <= {15'd0, event_stream_stall};/
