# the derivative's rounds without its clock trim; the patch stage has held every start cell and net, so repair
# changes only the new logic
source flow/lib/eco.tcl
