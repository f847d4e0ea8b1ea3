# file: rtl/bhs_beam_fifo.sv
# expect: g_sample_word.*was shut on a write
# the sample word gates decode the Gray write pointer instead of the write address, so the write of address 2
# opens the gate of word 3
s/\.enable(write_enable && write_address == 4'(word))/.enable(write_enable \&\& write_pointer[3:0] == 4'(word))/
