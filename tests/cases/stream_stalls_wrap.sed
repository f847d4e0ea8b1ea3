# file: rtl/bhs_control_registers.sv
# expect: STREAM_STALLS read 0000[0-9a-f]*, response 0, model ffff
# the count wraps at 0xFFFF instead of saturating
s/stream_stalls_count <= saturating_add(stream_stalls_count, {1'b0, event_stream_stall});/stream_stalls_count <= stream_stalls_count + 16'(event_stream_stall);/
