proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc sink_mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}

# a delay cell goes ahead of an input pin, or behind an output pin with all of that net's loads moved to it
proc insert_delay {name iterm master} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    if {[$iterm isInputSignal]} {
        [$cell findITerm A] connect [$iterm getNet]
        [$cell findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
    } else {
        foreach load [loads_of [$iterm getNet]] {
            $load disconnect
            $load connect $net
        }
        [$cell findITerm A] connect [$iterm getNet]
        [$cell findITerm X] connect $net
    }
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

proc remove_delay {cell} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach load [loads_of $output] {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

proc resize {insts master} {
    foreach inst $insts {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    }
    estimate_parasitics -placement
}

# delay cells ahead of the branch, or a buffer behind it, one a round; each round takes the cell that comes
# nearest need without passing it by more than the tolerance
proc delay_chain {name inst pins need start} {
    set tolerance 0.03
    set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    set output [output_of $inst]
    set cells {}
    set left [expr {$need - ([sink_mean $pins] - $start)}]
    while {$left > $tolerance} {
        set best ""
        foreach {side master} {input clkdlybuf4s50_2 input clkdlybuf4s25_2 input clkbuf_2 input clkbuf_16 output clkbuf_16} {
            set cell [insert_delay ${name}_delay_[expr {[llength $cells] + 1}] [set $side] $master]
            estimate_parasitics -placement
            set trial [expr {$need - ([sink_mean $pins] - $start)}]
            remove_delay $cell
            if {$trial >= -$tolerance && abs($trial) < abs($left)} {
                set left $trial
                set best [list $side $master]
            }
        }
        if {$best eq ""} break
        lappend cells [insert_delay ${name}_delay_[expr {[llength $cells] + 1}] [set [lindex $best 0]] [lindex $best 1]]
        estimate_parasitics -placement
    }
    return $cells
}


# a hung buffer stands beside the driver that feeds it, so its own wire runs to its flops. Where those flops see a
# slow edge (0.19 ns at ss on placed wires, as for the split of slow leaves), the buffer moves to their centre and
# is fed anew from the tree net that brings them nearest the target, and what is still slow is split. Left beside
# their drivers, 60 hung buffers gave 129 flops up to 233 ps at the typical corner, against the specification's
# 150 ps
proc move_slow_hangs {pattern target} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set sinks [loads_of [[output_of $inst] getNet]]
        if {[llength $sinks] == 0} continue
        set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [pin_of $iterm] slew_max_rise}]]
        if {$worst <= 0.19} continue
        set place [centre $sinks]
        $inst setLocation {*}$place
        incr moved
        if {$target eq ""} continue
        set own [[output_of $inst] getNet]
        set candidates [lsearch -all -inline -not -exact [branch_nets [branch_root [[$inst findITerm A] getNet]]] $own]
        set buffer_delay 0.3
        set best_error 1e9
        for {set round 0} {$round < 4} {incr round} {
            set input [best_net $candidates $target $place $buffer_delay]
            if {$input eq ""} break
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $input
            estimate_parasitics -placement
            set achieved [mean_arrival $sinks]
            if {abs($achieved - $target) < $best_error} {
                set best_error [expr {abs($achieved - $target)}]
                set best_input $input
            }
            if {abs($achieved - $target) <= $::offset_tolerance} break
            set buffer_delay [expr {$buffer_delay + $target - $achieved}]
        }
        if {$best_error < 1e9 && [[$inst findITerm A] getNet] ne $best_input} {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $best_input
        }
    }
    estimate_parasitics -placement
    return $moved
}
