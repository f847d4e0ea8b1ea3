# file: rtl/bhs_output_arbiter.sv
# expect: STREAM_STALLS read in cycle [0-9]* after a clear
# the stall event goes from the pins to the count without the stall flop, so the count has no lag
/event_stream_stall <= 1'b0;/d
/event_stream_stall <= sym_valid && !sym_ready;/d
/assign output_load = /a\
  assign event_stream_stall = sym_valid \&\& !sym_ready;
