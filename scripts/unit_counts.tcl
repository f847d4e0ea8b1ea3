#!/usr/bin/env tclsh
# Cells of a flat netlist by unit: the instance path up to its first module instance (u_*), the rest as top.
lassign $argv netlist
set channel [open $netlist]
set cells [dict create]
set flops [dict create]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
    set unit top
    set path {}
    foreach part [split $name .] {
        lappend path $part
        if {[string match u_* $part]} {
            set unit [join $path .]
            break
        }
    }
    if {[string match sky130_sram_* $master]} continue
    dict incr cells $unit
    if {[regexp {__s?df} $master]} {
        dict incr flops $unit
    }
}
close $channel

set kinds [dict create]
set total 0
puts [format "%-40s %8s %8s" unit cells flops]
foreach unit [lsort -dictionary [dict keys $cells]] {
    set count [dict get $cells $unit]
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts [format "%-40s %8d %8d" $unit $count $flop_count]
    set kind [regsub -all {\[[0-9]+\]} $unit {}]
    dict incr kinds $kind $count
    incr total $count
}
puts ""
puts [format "%-40s %8s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "%-40s %8d" $kind [dict get $kinds $kind]]
}
puts [format "%-40s %8d" total $total]
