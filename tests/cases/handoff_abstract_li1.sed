# expect: ^handoff_readback: lef: FAIL, .*no obstruction on met4; shapes on li1, below met1
# view: .lef
# the met4 obstruction drawn on li1, as an abstract that keeps the cells' local interconnect would carry it
/^  OBS/,/^  END$/s/^    LAYER met4 /    LAYER li1 /
