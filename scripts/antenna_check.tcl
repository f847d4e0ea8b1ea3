# DEF=... MACRO_VIEWS=... OUT=... openroad -exit -no_init scripts/antenna_check.tcl
# sign-off judges antennas with the platform's LEF views, whose cells carry other antenna areas than the kit's
# views that the layout flow reads, so the router's own check passes nets that sign-off fails; this reads the
# platform's views and lists each pin over its ratio, as "net pin ratio limit", for the ECO round to repair
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)

set report $::env(OUT).rpt
check_antennas -report_file $report

set channel [open $report]
set net ""
set pin ""
set failing [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
        set key "$net $pin"
        if {![dict exists $failing $key] || [lindex [dict get $failing $key] 0] / [lindex [dict get $failing $key] 1] < $ratio / $limit} {
            dict set failing $key [list $ratio $limit]
        }
    }
}
close $channel

set channel [open $::env(OUT) w]
dict for {key figures} $failing {
    puts $channel [concat $key $figures]
}
close $channel
puts "antenna_check: [dict size $failing] pins over their ratio, listed in $::env(OUT)"
