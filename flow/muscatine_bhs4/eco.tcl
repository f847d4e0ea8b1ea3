set eco_clock_step flow/muscatine_bhs4/clock_trim.tcl
source flow/lib/eco.tcl
