source flow/lib/common.tcl

set start_dir $::env(ECO_START)
read_db $start_dir/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# the changed registers and their cones, from the patched RTL's netlist
source $::env(ECO_CONES)
set prefix eco1_
set report [open $results/eco_patch.txt w]

# names as the start database keeps them, with bus brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
# the reset trees' nets are held by their own stage; a new load joins them with the hold lifted for the moment
proc connect_to {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc place_at {inst point} {
    $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

# start cells as they stand; every later check compares with this
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# signals of the cones: new nets, outputs of start cells, input ports behind their buffer, and ties
set new_nets [dict create]
set touched [dict create]
set ties 0
proc signal_net {signal} {
    lassign $signal kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block [db_name $::prefix$name]]
            }
            return [dict get $::new_nets $name]
        }
        start {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                error "eco: the start database has no cell $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $::prefix[$inst getName]_$pin]
                $iterm connect $net
            }
            dict set ::touched [$net getName] $net
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            # the port's input buffer, beside its antenna diode
            foreach load [loads_of $net] {
                if {[string match input* [[$load getInst] getName]]} {
                    foreach iterm [[$load getInst] getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set net [$iterm getNet]
                        }
                    }
                    break
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                error "eco: port $name has no input buffer to join"
            }
            dict set ::touched [$net getName] $net
            return $net
        }
        const {
            set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] $::prefix[format tie_%d [incr ::ties]]]
            set net [odb::dbNet_create $::block [$tie getName]_net]
            [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
            return $net
        }
    }
    error "eco: unknown signal $signal"
}

# cone cells
set new_cells [dict create]
foreach cell $eco_cone_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $prefix$name]]
    if {$inst eq "NULL"} {
        error "eco: can't create $prefix$name"
    }
    dict set new_cells [$inst getName] $inst
    foreach pin $pins {
        lassign $pin pin_name signal
        connect_to [$inst findITerm $pin_name] [signal_net $signal]
    }
}

# changed registers: a start register takes its new data net, a new one is added as a scan flop of its own name
set swept_from {}
set new_flops {}
foreach register $eco_registers {
    lassign $register name master state data q_net
    if {$state eq "start"} {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "eco: the start database has no register $name"
        }
        set old [[$inst findITerm D] getNet]
        [$inst findITerm D] disconnect
        lappend swept_from $old
    } else {
        if {[find_inst $name] ne "NULL"} {
            error "eco: the start database already has a cell $name"
        }
        set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master]] [db_name $name]]
        [$inst findITerm Q] connect [signal_net [list new $q_net]]
        dict set new_cells [$inst getName] $inst
        lappend new_flops $inst
    }
    connect_to [$inst findITerm D] [signal_net $data]
}
puts $report "cone cells [llength $eco_cone_cells], registers [llength $eco_registers], new flops [llength $new_flops]"

# the start cells on each cone cell's start inputs; those among them that the sweep removes were the old cone's
# gates at the same signals, and their places guide the new cell's
set new_net_ids [dict create]
dict for {name net} $new_nets {
    dict set new_net_ids [$net getId] 1
}
set old_loads [dict create]
set beside_flops [dict create]
dict for {name inst} $new_cells {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_net_ids [$net getId]]} continue
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [dict exists $start_cells [[$other getInst] getName]]} {
                lappend loads [[$other getInst] getName]
            }
        }
    }
    dict set old_loads $name $loads
}

# dead gates: from each old data net back through cells that drive nothing any more
set swept {}
set freed [dict create]
set work $swept_from
set destroyed [dict create]
while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $destroyed $net]} continue
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(s?df|dl|sdl)} [$master getName]]} {
            error "eco: [$inst getName] drives nothing now, and is no gate to sweep"
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                $iterm disconnect
                lappend work $input
                dict set touched [$input getName] $input
            }
        }
        lappend swept [$inst getName]
        dict set freed [$inst getName] [$inst getLocation]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
}
puts $report "swept [llength $swept]"

# the stall flop, its gates and the counter stand beside the output arbiter, where the pin's ready arrives; the other
# cone cells settle at the mean of their neighbours, start cells held
set arbiter [find_inst {u_arbiter.sym_valid$_DFFE_PP0P_}]
if {$arbiter eq "NULL"} {
    error "eco: no output arbiter register to stand beside"
}
set beside [$arbiter getLocation]
set fixed [dict create]
foreach inst $new_flops {
    dict set fixed [$inst getName] $beside
}
foreach cell $eco_cone_cells {
    lassign $cell name master pins
    foreach pin $pins {
        if {[lindex $pin 1] eq {port sym_ready}} {
            dict set fixed [db_name $prefix$name] $beside
        }
    }
}
# each cell's neighbours: the driver of a start net, every start pin of a new net, and the new cells on either
set anchors [dict create]
set neighbours [dict create]
dict for {name inst} $new_cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set is_new [dict exists $new_net_ids [$net getId]]
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set other_name [[$other getInst] getName]
            if {[dict exists $new_cells $other_name]} {
                lappend others $other_name
            } elseif {$is_new || [$other isOutputSignal]} {
                lappend points [[$other getInst] getLocation]
            }
        }
    }
    dict set anchors $name $points
    dict set neighbours $name $others
}
# the counter's own logic, which no start register's cone shares, stands with the new flops, so that its carry
# chain runs on short wires
proc cone_of {registers} {
    set found [dict create]
    set work {}
    foreach inst $registers {
        lappend work [[$inst findITerm D] getNet]
    }
    while {[llength $work] > 0} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set name [[$driver getInst] getName]
        if {![dict exists $::new_cells $name] || [dict exists $found $name]} continue
        if {[lsearch -exact $::new_flops [$driver getInst]] >= 0} continue
        dict set found $name 1
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend work [$iterm getNet]
            }
        }
    }
    return $found
}
set start_targets {}
foreach register $eco_registers {
    if {[lindex $register 2] eq "start"} {
        lappend start_targets [find_inst [lindex $register 0]]
    }
}
set shared [cone_of $start_targets]
set counter_cells 0
dict for {name dummy} [cone_of $new_flops] {
    if {![dict exists $shared $name]} {
        dict set fixed $name $beside
        dict set beside_flops $name 1
        incr counter_cells
    }
}
puts $report "counter cells beside the arbiter $counter_cells"

# a cone cell on start signals takes the free place of an old gate on the same signals, nearest their centre
set used [dict create]
set matched 0
dict for {name inst} $new_cells {
    if {[dict exists $fixed $name] || [dict exists $beside_flops $name]} continue
    set candidates {}
    foreach load [dict get $old_loads $name] {
        if {[dict exists $freed $load] && ![dict exists $used $load]} {
            lappend candidates $load
        }
    }
    if {[llength $candidates] == 0} continue
    set middle [centre [lmap load $candidates {dict get $freed $load}]]
    set nearest ""
    foreach load $candidates {
        lassign [dict get $freed $load] x y
        set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $load
            set nearest_distance $distance
        }
    }
    dict set used $nearest 1
    dict set fixed $name [dict get $freed $nearest]
    incr matched
}
puts $report "cone cells on an old gate's place $matched"

set position [dict create]
dict for {name inst} $new_cells {
    if {[dict exists $fixed $name]} {
        dict set position $name [dict get $fixed $name]
    } elseif {[llength [dict get $anchors $name]] > 0} {
        dict set position $name [centre [dict get $anchors $name]]
    } else {
        dict set position $name $beside
    }
}
for {set round 0} {$round < 40} {incr round} {
    dict for {name inst} $new_cells {
        if {[dict exists $fixed $name]} continue
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $position $other]
        }
        if {[llength $points] > 0} {
            dict set position $name [centre $points]
        }
    }
}
# mean positions crowd the cells onto a few spots, so each cone cell takes the place of the nearest swept cell of the
# old cone, whose spread global placement made routable, where one lies within reach
set reach [expr {150 * $dbu}]
set unplaced 0
set free_places {}
dict for {load place} $freed {
    if {![dict exists $used $load]} {
        lappend free_places $place
    }
}
dict for {name inst} $new_cells {
    set place [dict get $position $name]
    if {![dict exists $fixed $name] && ![dict exists $beside_flops $name]} {
        set nearest -1
        set nearest_distance $reach
        foreach point $free_places index [lsearch -all $free_places *] {
            set distance [expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        if {$nearest >= 0} {
            set place [lindex $free_places $nearest]
            set free_places [lreplace $free_places $nearest $nearest]
        } else {
            incr unplaced
        }
    }
    place_at $inst $place
}
for {set tie 1} {$tie <= $ties} {incr tie} {
    set inst [$block findInst ${prefix}tie_$tie]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            place_at $inst [[[lindex [loads_of [$iterm getNet]] 0] getInst] getLocation]
        }
    }
    dict set new_cells [$inst getName] $inst
}

proc legalize {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
puts $report "cone cells beyond reach of a swept place $unplaced"
legalize

# the new flops' clock: one buffer of their own at their centroid, on the arbiter's branch where its polarity
# matches the arbiter's leaf, and never behind a clock gate
proc inversion {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkinv|inv|clkinvlp)_\d+$} $master]} {
        return 1
    }
    if {[regexp {__(clkbuf|buf|clkdlybuf\w+|dlygate\w+)_\d+$} $master]} {
        return 0
    }
    return -1
}
set leaf_net [[$arbiter findITerm CLK] getNet]
set net $leaf_net
set polarity 0
set branch ""
while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkp_* $master]} {
        error "eco: the arbiter's clock passes the clock gate [$inst getName]"
    }
    if {[string match *__mux2_* $master]} {
        set net [[$inst findITerm A0] getNet]
        continue
    }
    set flip [inversion $inst]
    if {$flip < 0} {
        error "eco: [$inst getName] ($master) in the arbiter's clock tree is neither buffer nor inverter"
    }
    set polarity [expr {$polarity ^ $flip}]
    set net [[$inst findITerm A] getNet]
    if {$branch eq "" && $polarity == 0} {
        set branch $net
    }
}
if {$branch eq ""} {
    error "eco: no branch above the arbiter's leaf has its polarity"
}

set flop_points [lmap inst $new_flops {$inst getLocation}]
set flop_centre [centre $flop_points]
set pin_cap_ff 1.8
set wire_cap_ff_per_um 0.2
set span 0.0
foreach point $flop_points {
    set span [expr {$span + (abs([lindex $point 0] - [lindex $flop_centre 0]) + abs([lindex $point 1] - [lindex $flop_centre 1])) / double($dbu)}]
}
set load_ff [expr {[llength $new_flops] * $pin_cap_ff + $span * $wire_cap_ff_per_um}]
# clkbuf_4 keeps about 60 fF under 100 ps at tt, clkbuf_8 twice that
set clock_master [expr {$load_ff < 60 ? "sky130_fd_sc_hd__clkbuf_4" : $load_ff < 120 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
set clock_buffer [odb::dbInst_create $block [$db findMaster $clock_master] ${prefix}clock_buffer]
set clock_net [odb::dbNet_create $block ${prefix}clock]
$clock_net setSigType CLOCK
if {[$leaf_net getNonDefaultRule] ne "NULL"} {
    $clock_net setNonDefaultRule [$leaf_net getNonDefaultRule]
}
connect_to [$clock_buffer findITerm A] $branch
[$clock_buffer findITerm X] connect $clock_net
foreach inst $new_flops {
    [$inst findITerm CLK] connect $clock_net
}
dict set touched [$branch getName] $branch
place_at $clock_buffer $flop_centre
dict set new_cells [$clock_buffer getName] $clock_buffer
puts $report "clock buffer $clock_master on [$branch getName], [llength $new_flops] sinks, about [format %.0f $load_ff] fF"

# reset and scan enable reach the new flops through a buffer each, fed from the arbiter register's own nets, so
# that no start net gains more than one load
foreach {pin master} {RESET_B sky130_fd_sc_hd__buf_2 SCE sky130_fd_sc_hd__buf_2} {
    set source [[$arbiter findITerm $pin] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}[string tolower $pin]_buffer]
    set net [odb::dbNet_create $block ${prefix}[string tolower $pin]]
    connect_to [$buffer findITerm A] $source
    [$buffer findITerm X] connect $net
    foreach inst $new_flops {
        [$inst findITerm $pin] connect $net
    }
    dict set touched [$source getName] $source
    place_at $buffer $flop_centre
    dict set new_cells [$buffer getName] $buffer
}

# scan: the new flops join the clk_core chain of the nearest start scan flop, right after it, in a walk from it
proc scan_source {iterm} {
    # the chain's port or start flop behind a scan data pin, through buffers
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *__sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || ![string match *__sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $leaf_net} continue
    set q_net [[$inst findITerm Q] getNet]
    set next {}
    foreach load [loads_of $q_net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            lappend next $load
        }
    }
    if {[llength $next] != 1} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $flop_centre 0]) + abs($y - [lindex $flop_centre 1])}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_next [lindex $next 0]
    }
}
if {$best eq ""} {
    error "eco: no scan flop on the arbiter's leaf hands its chain on directly"
}
set chain_net [[$best findITerm Q] getNet]
set following $best_next
$following disconnect
set remaining $new_flops
set here [$best getLocation]
set chain_order {}
while {[llength $remaining] > 0} {
    set nearest 0
    set nearest_distance -1
    foreach inst $remaining index [lsearch -all $remaining *] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    set inst [lindex $remaining $nearest]
    set remaining [lreplace $remaining $nearest $nearest]
    connect_to [$inst findITerm SCD] $chain_net
    set chain_net [[$inst findITerm Q] getNet]
    set here [$inst getLocation]
    lappend chain_order [$inst getName]
}
connect_to $following $chain_net
dict set touched [[[$best findITerm Q] getNet] getName] [[$best findITerm Q] getNet]

# the chain's index, from its scan_in port
set chain_port ""
set inst $best
while {$chain_port eq ""} {
    set source [scan_source [$inst findITerm SCD]]
    if {$source eq ""} {
        error "eco: the chain through [$best getName] has no scan_in port"
    }
    if {[string match scan_in* $source]} {
        set chain_port $source
    } else {
        set inst $source
    }
}
regexp {\[(\d+)\]} $chain_port -> chain_index
set chains_in [open $start_dir/scan_chains.txt]
set chains_out [open $results/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
    lassign $line word index length_word length clock_word clock
    if {$index == $chain_index} {
        set line "chain $index length [expr {$length + [llength $new_flops]}] clock $clock"
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out
puts $report "scan chain $chain_index after [$best getName]: [join $chain_order { }]"

legalize

# no start cell moved, and the new cells are all placed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
        error "eco: start cell $name moved"
    }
}
check_placement -verbose

# every start cell and net is held through the repair rounds that follow, so that they change only the new logic
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && ![$net isSpecial]
            && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# drive and setup of the new logic on placement estimates, ahead of its routing; the start cells are held, and the
# margin stays below the slack of the start paths through the nets that the patch joins (sym_ready keeps about 1 ns),
# so that repair does not buffer those nets
source flow/lib/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3
legalize
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        dict set new_cells [$inst getName] $inst
    }
}
puts $report "new cells after repair on placement [dict size $new_cells]"

# the exceptions of the frozen check: the swept cells, the new sinks and their one clock buffer
set except [open $results/frozen_except.toml w]
puts $except "# written by flow/muscatine_bhs4_eco1/patch.tcl: cells that the ECO removed from the start layout, and the"
puts $except "# clock tree's new sinks and buffer; the configuration includes this copy, and sign-off compares it with the"
puts $except "# one that the ECO stage writes in build/muscatine_bhs4_eco1/pnr"
puts $except "\[frozen\]"
puts $except "except = \["
puts $except "    # swept: the changed registers' old read mux and access decode, which drive nothing after the patch"
foreach name [lsort $swept] {
    puts $except "    \"[string map {\\[ [ \\] ]} $name]\","
}
puts $except "    # the counter and stall flops, new sinks of clk_core, and the clock buffer that feeds only them"
foreach name [lsort [concat [lmap inst $new_flops {$inst getName}] [list [$clock_buffer getName]]]] {
    puts $except "    \"[string map {\\[ [ \\] ]} $name]\","
}
puts $except "\]"
close $except

# only the touched nets and the new ones are routed again
# repair may have split or removed nets since, so they are found again by name
set routed_nets [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set routed_nets $name $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set routed_nets [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $routed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts $report "new cells [dict size $new_cells], swept [llength $swept], nets routed again $rerouted"
close $report
global_route -end_incremental

set route_options [list -output_drc $results/reports/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4]
file mkdir $results/reports
detailed_route {*}$route_options
if {[check_antennas -report_file $results/reports/6_final_antenna.txt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    check_antennas -report_file $results/reports/6_final_antenna.txt
}

# setup of the new logic once more on its routed wires, with the same margin, since the placement estimates miss
# the detours of the new nets; only the cells that this repair adds or changes are routed again
extract_corners 6_final_routed
global_route -start_incremental
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin 0.3
legalize
set repaired [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name]
            && [dict get $before_repair $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repaired [$net getName] $net
        }
    }
}
dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $results/eco_patch.txt a]
puts $report "nets routed again after repair on routed wires [dict size $repaired]"
close $report
global_route -end_incremental
detailed_route {*}$route_options
if {[check_antennas -report_file $results/reports/6_final_antenna.txt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    check_antennas -report_file $results/reports/6_final_antenna.txt
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
require_supplies
write_stage 6_final
write_verilog $results/6_final.v
