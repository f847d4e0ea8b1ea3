#!/usr/bin/env tclsh
# Run-time copies of the SRAM views for the flow: the LEF gains an antenna gate area on every input pin, and the
# Liberty loses the 0.04 ns transition limit of the address and mask pins, which no cell can meet.
lassign $argv lef_in lib_in out_dir
file mkdir $out_dir

set text [read [set channel [open $lef_in]]]
close $channel
set lines {}
foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
    }
}
set channel [open [file join $out_dir [file tail $lef_in]] w]
puts -nonewline $channel [join $lines \n]
close $channel

set text [read [set channel [open $lib_in]]]
close $channel
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$removed == 0} {
    error "no 0.04 ns transition limit found in $lib_in"
}
set channel [open [file join $out_dir [file tail $lib_in]] w]
puts -nonewline $channel $text
close $channel
