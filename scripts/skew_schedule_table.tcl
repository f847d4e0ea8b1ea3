set schedule [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "constraints/skew_schedule.tcl"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks"}]
set tree_clock clk_core

proc fail {message} {
    puts "skew_schedule_table: $message, FAIL"
    exit 1
}

# schedule: skew_schedule holds each instance pattern with its offset in ns, plan and reason, and balanced_sinks the
# patterns held at the mean
if {![file exists $schedule]} {
    fail "no schedule $schedule"
}
set reader [interp create]
$reader eval [list source $schedule]
set entries [$reader eval {set skew_schedule}]
set balanced [$reader eval {expr {[info exists balanced_sinks] ? $balanced_sinks : {}}}]
interp delete $reader
dict for {pattern entry} $entries {
    foreach field {offset plan reason} {
        if {![dict exists $entry $field] || [string trim [dict get $entry $field]] eq ""} {
            fail "schedule entry $pattern has no $field"
        }
    }
    if {![string is double -strict [dict get $entry offset]]} {
        fail "schedule entry $pattern has offset [dict get $entry offset], not a number"
    }
}
set patterns [concat [dict keys $entries] $balanced]

# both corners at once, one session each, since a session holds the parasitics of one corner
if {![info exists ::env(CORNER)]} {
    set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "doc/skew_schedule_table.rst"}]
    file mkdir $work
    set sessions {}
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        set log $work/skew_schedule_$corner.log
        file delete $work/skew_schedule_$corner.txt
        dict set sessions $corner [open "|[list openroad -exit -no_init -no_splash [info script] >& $log]" w]
    }
    unset ::env(CORNER)
    set failed 0
    dict for {corner session} $sessions {
        if {[catch {close $session}]} {
            set channel [open $work/skew_schedule_$corner.log]
            foreach line [split [read $channel] \n] {
                if {[string match skew_schedule_table:* $line] || [string match Error:* $line]
                    || [string match {*ERROR*} $line]} {
                    puts $line
                }
            }
            close $channel
            puts "skew_schedule_table: $corner session failed, log in $work/skew_schedule_$corner.log"
            set failed 1
        }
    }
    if {$failed} {
        fail "no table written"
    }
    foreach corner {slow fast} {
        set channel [open $work/skew_schedule_$corner.txt]
        set measured($corner) [read $channel]
        close $channel
    }

    proc latency {corner pattern offset} {
        set reference [dict get $::measured($corner) reference mean]
        set group [dict get $::measured($corner) groups $pattern]
        list "| mean [format %.3f [dict get $group mean]]" \
            "| [format %.3f [dict get $group earliest]] to [format %.3f [dict get $group latest]]" \
            "| error [format %+.3f [expr {[dict get $group mean] - $reference - $offset}]]"
    }

    proc members {pattern} {
        set group [dict get $::measured(slow) groups $pattern]
        set instances [dict get $group instances]
        set pins [dict get $group pins]
        if {[dict get $group kind] eq "macro"} {
            return "``$pattern``, $instances macros ($pins clock pins)"
        }
        return "``$pattern``, $instances flops"
    }

    # every cell is a list of lines
    set rows {}
    dict for {pattern entry} $entries {
        set offset [dict get $entry offset]
        set slacks {}
        dict for {paths slow} [dict get $measured(slow) slacks $pattern] {
            set fast [dict get $measured(fast) slacks $pattern $paths]
            lappend slacks [format "* %s: setup %.3f and hold %.3f at ss, hold %.3f at ff." [string totitle $paths 0 0] \
                [dict get $slow setup] [dict get $slow hold] [dict get $fast hold]]
        }
        lappend rows [list {Scheduled} [list [members $pattern]] \
            [list "| [format %.3f $offset]" "| range: [dict get $entry plan]"] [list [dict get $entry reason]] \
            [latency slow $pattern $offset] [latency fast $pattern $offset] $slacks]
    }
    set reason "Macro clock pins held at the mean arrival of the flops, because the tree builder can clock them well\
        ahead of the flops."
    foreach pattern $balanced {
        lappend rows [list {{Held at the mean}} [list [members $pattern]] [list [format %.3f 0.0]] [list $reason] \
            [latency slow $pattern 0.0] [latency fast $pattern 0.0] {None.}]
    }
    set cells {}
    foreach corner {slow fast} {
        set reference [dict get $measured($corner) reference]
        lappend cells [list "| mean [format %.3f [dict get $reference mean]]" \
            "| [format %.3f [dict get $reference earliest]] to [format %.3f [dict get $reference latest]]"]
    }
    set count [dict get $measured(slow) reference count]
    lappend rows [list {Reference} [list "Every other $tree_clock flop, $count"] {Reference} \
        {{Reference of every offset at its corner.}} {*}$cells {None.}]

    # the table goes in whole or not at all
    set text [list ".. Generated by scripts/skew_schedule_table.tcl from the routed layout. Do not edit." ""]
    lappend text [format ".. list-table:: Clock latency of %s in ns on %s, with %s at ss and %s at ff" $tree_clock \
        [file tail $::env(DEF)] [file tail $::env(SLOW_SPEF)] [file tail $::env(FAST_SPEF)]]
    lappend text "   :header-rows: 1" "   :widths: 10 20 10 18 12 12 18" ""
    set header [lmap title {Group Members "Offset (ns)" Reason "Latency at ss (ns)" "Latency at ff (ns)"
        "Slack of the served paths (ns)"} {list $title}]
    foreach row [concat [list $header] $rows] {
        set bullet "   * - "
        foreach lines $row {
            lappend text "$bullet[lindex $lines 0]"
            foreach line [lrange $lines 1 end] {
                lappend text "       $line"
            }
            set bullet "     - "
        }
    }
    set channel [open $table.new w]
    puts $channel [join $text \n]
    close $channel
    file rename -force $table.new $table
    puts "skew_schedule_table: [llength $rows] groups written to $table"
    exit 0
}

# one corner: its cell library, the macros' typical views and its parasitics
set corner $::env(CORNER)
set libraries [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
set spef_variable [dict get {slow SLOW_SPEF fast FAST_SPEF} $corner]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
foreach {name file} [list DEF $def $spef_variable $spef SDC $sdc] {
    if {$file eq "" || ![file exists $file]} {
        fail "$corner: $name file '$file' is missing"
    }
}
if {[llength [glob -nocomplain $views/*.lib]] == 0} {
    fail "$corner: no macro views in $views"
}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
read_def $def
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# late arrival of the rising clk_core edge at a clock pin, as the clock-target check measures it but to 0.1 ps
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($::tree_clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        return $late
    }
    return ""
}

# sinks: clock pins of the flops and macros on clk_core
# a flop whose clock pin sees the rising edge only inverted stops the run, since it would otherwise drop out of
# the reference unnoticed
set sinks {}
set unmeasured 0
foreach pin [all_registers -clock $tree_clock -clock_pins -edge_triggered] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
        incr unmeasured
        continue
    }
    dict set sinks [get_full_name $pin] [list [get_full_name [$pin instance]] flop $arrival]
}
if {$unmeasured > 0} {
    fail "$corner: $unmeasured flop clock pins have no rising-edge arrival of $tree_clock"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            dict set sinks [get_full_name $pin] [list [get_full_name [$pin instance]] macro $arrival]
        }
    }
}
if {[dict size $sinks] == 0} {
    fail "$corner: no sink of $tree_clock has an arrival"
}

proc summary {arrivals} {
    dict create mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        earliest [tcl::mathfunc::min {*}$arrivals] latest [tcl::mathfunc::max {*}$arrivals] count [llength $arrivals]
}

# groups, then the flops that no group claims
set groups {}
set claimed {}
set unmatched 0
foreach pattern $patterns {
    set arrivals {}
    set instances {}
    set kinds {}
    dict for {pin sink} $sinks {
        lassign $sink instance kind arrival
        if {[string match $pattern $instance]} {
            lappend arrivals $arrival
            lappend instances $instance
            lappend kinds $kind
            lappend claimed $pin
        }
    }
    if {[llength $arrivals] == 0} {
        puts "skew_schedule_table: $corner: group $pattern matches no sink of $tree_clock"
        incr unmatched
        continue
    }
    set group [summary $arrivals]
    dict set group pins [llength $arrivals]
    dict set group instances [llength [lsort -unique $instances]]
    dict set group kind [expr {"flop" in $kinds ? "flop" : "macro"}]
    dict set groups $pattern $group
}
if {$unmatched > 0} {
    fail "$corner: $unmatched of [llength $patterns] groups match no sink"
}
set free {}
dict for {pin sink} $sinks {
    if {[lindex $sink 1] eq "flop" && $pin ni $claimed} {
        lappend free [lindex $sink 2]
    }
}
if {[llength $free] == 0} {
    fail "$corner: no $tree_clock flop without an offset"
}
set reference [summary $free]

# paths that each offset serves, with the worst slack of each set
set bank u_context_engine.g_bank*.u_macro
set shadows [get_cells g_lane*.u_lane.shadow_data_q*]
set served_paths [dict create \
    $bank [list \
        "into the address, data and control pins" \
            [list -to [get_pins [lmap name {addr0* addr1* din0* csb0 csb1 web0 wmask0*} {string cat $bank / $name}]]] \
        "out of the read data" [list -through [get_pins $bank/dout*]]] \
    g_lane*.u_lane.shadow_data_q* [list \
        "restore from the port-1 read data" [list -through [get_pins $bank/dout1*] -to $shadows] \
        "every path into the shadow registers" [list -to $shadows] \
        "launched from the shadow registers" [list -from $shadows]]]

set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
set slacks {}
dict for {pattern entry} $entries {
    if {![dict exists $served_paths $pattern]} {
        fail "$corner: no served paths are defined for $pattern"
    }
    dict for {paths options} [dict get $served_paths $pattern] {
        foreach {check delay} $checks {
            set found [lmap path [find_timing_paths {*}$options -path_delay $delay] {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                set slack
            }]
            if {[llength $found] == 0} {
                fail "$corner: no $check slack for $pattern, $paths"
            }
            set slack [tcl::mathfunc::min {*}$found]
            dict set slacks $pattern $paths $check $slack
            puts [format "skew_schedule_table: %s: %s, %s: %s slack %.3f ns" $corner $pattern $paths $check $slack]
        }
    }
}

set channel [open $work/skew_schedule_$corner.txt w]
puts $channel [dict create reference $reference groups $groups slacks $slacks]
close $channel
puts [format "skew_schedule_table: %s: reference %.3f ns over %d flops" $corner [dict get $reference mean] \
    [dict get $reference count]]
exit 0
