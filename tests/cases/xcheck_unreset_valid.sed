# file: rtl/bhs_output_arbiter.sv
# expect: ^xcheck: sym_valid unknown [1-9]
# sym_valid loses its reset value, so it is unknown until the first clock after the core reset ends
/sym_valid <= 1'b0;/d
