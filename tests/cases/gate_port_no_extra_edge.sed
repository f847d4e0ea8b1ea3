# file: rtl/bhs_sram_256x32.sv
# expect: u_port0_gate.*port gate closed on the edge after an access
# port 0 of a context bank macro is gated by its chip select alone, so the port stays in its last write
s/\.enable(cs0 | selected0_q | after_reset0)/.enable(cs0 | after_reset0)/
