# file: rtl/bhs_output_arbiter.sv
# expect: STREAM_STALLS reads [0-9a-f]*, response 0, as the first access after rst_core_n
# rst_core_n leaves the stall flop as it was, so a beat held as the reset falls is counted after it
/event_stream_stall <= 1'b0;/d
