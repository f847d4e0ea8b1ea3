set eco_clock_step flow/muscatine_bhs4b/clock_trim.tcl
source flow/lib/eco.tcl
