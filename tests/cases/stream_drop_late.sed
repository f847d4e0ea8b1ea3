# file: rtl/bhs_symbol_writer.sv
# expect: MISMATCH
# the writer finds its buffer full one word late, so it overwrites the oldest unread word
s/^  assign buffer_full = .*/  assign buffer_full = 10'(write_pointer - release_pointer) >= 10'd513;/
