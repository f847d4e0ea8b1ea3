# file: rtl/bhs_output_arbiter.sv
# expect: STREAM_STALLS (001c) reads [0-9a-f]* with the other counters, expected 0 to 0
# the stall flop takes sym_valid alone, so every offered beat counts, taken or not
s/event_stream_stall <= sym_valid && !sym_ready;/event_stream_stall <= sym_valid;/
