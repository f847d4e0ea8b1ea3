# chains stitched by location after global placement: six on clk_core flops, one on clk_chan, one on hclk
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through buffers, clock gates and the functional side of the clock muxes
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *__mux2_* { set input A0 }
            *clkp_* { set input CLK }
            default { set input A }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# a flop that takes a constant or another clock's flop is a synchronizer's first stage, which must not end a chain
proc first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return [expr {[llength [$net getBTerms]] == 0}]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *__conb_* $master]} {
        return 1
    }
    if {[string match *__sdf* $master] && [clock_root [$source findITerm CLK]] ne $root} {
        return 1
    }
    return 0
}

# flops by clock root, with their places
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [first_stage $inst $root]]
}

# each clock's flops are split into vertical stripes, one a chain, and each stripe is walked in bands of rows,
# alternating east and west
set band 54.4
set chain_flops [dict create]
foreach clock [lsort -unique $scan_chains] {
    set indices [lsearch -all $scan_chains $clock]
    if {![dict exists $flops $clock]} {
        error "scan stitch: no flop is clocked by $clock"
    }
    set members [lsort -real -index 1 [dict get $flops $clock]]
    set count [llength $indices]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set chain [lindex $indices $part]
        set stripe [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set keyed {}
        foreach flop $stripe {
            lassign $flop inst x y
            set row [expr {int($y / $band)}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
        # move the last flop that is no first stage to the end
        for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
            if {![lindex $ordered $last 3]} break
        }
        if {$last < 0} {
            error "scan stitch: chain $chain holds only first stages of synchronizers"
        }
        set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
        dict set chain_flops $chain $ordered
    }
}
foreach clock [dict keys $flops] {
    if {$clock ni $scan_chains} {
        error "scan stitch: flops on $clock belong to no chain"
    }
}

# stitch: scan_in to the first scan data pin, each Q to the next scan data pin, the last Q to scan_out; the chain
# list serves the scan shift simulation
set chain_list [open $results/scan_chains.txt w]
dict for {chain ordered} $chain_flops {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        # the tie-low buffer of the RTL now repeats the last flop
        [[$driver getInst] findITerm A] connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        lassign [[lindex $ordered end 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "scan chain $chain: [lindex $scan_chains $chain], [llength $ordered] flops"
    puts $chain_list "chain $chain length [llength $ordered] clock [lindex $scan_chains $chain]"
}
close $chain_list

# tie cells left with no load go
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
    }
}
