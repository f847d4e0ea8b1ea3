# expect: ^pin_table: FAIL, pin beam_valid\[0\]: met3 0.000 1057.910
# beam_valid[0] moved 1 um north along the west edge, as when the floorplan places the pins again
/^  PIN beam_valid\[0\]$/,/^  END beam_valid\[0\]$/s/RECT 0.000 1056.910 0.800 1057.210 ;/RECT 0.000 1057.910 0.800 1058.210 ;/
