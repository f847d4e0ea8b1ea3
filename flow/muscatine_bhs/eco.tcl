source flow/lib/eco.tcl
