# file: rtl/bhs_symbol_writer.sv
# expect: MISMATCH
# the writer never finds its buffer full, so it overwrites words that the arbiter has not read
s/^  assign buffer_full = .*/  assign buffer_full = 1'b0;/
