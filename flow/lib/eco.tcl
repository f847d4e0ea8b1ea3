source flow/lib/common.tcl

# a round reads the database of the one before and writes its own
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
read_db $results/$eco_from.odb
source flow/lib/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0 abutting an o21ai on its left breaks npc.2 too
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set block [ord::get_db_block]

# parasitics of sign-off's last extraction where it left them, else the flow's own
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$signoff_parasitics ne "" && [file exists $signoff_parasitics/ss_100C_1v60.spef]} {
    read_corner_parasitics $signoff_parasitics/ss_100C_1v60.spef $signoff_parasitics/ff_n40C_1v95.spef
} else {
    extract_corners ${eco_to}_before
}
report_corners ${eco_to}_before

# cells as they stand, so that only new and changed cells move and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# antenna pins that sign-off's reading fails: a net from a port gets a buffer beside the port, so that the long
# wire hangs on that buffer's output, a macro input a buffer beside its pin, another pin two diodes beside it, and
# a pin that kept its fault through an earlier round's diodes a buffer halfway along its wire
set antenna_list [expr {[info exists ::env(ECO_ANTENNA)] ? $::env(ECO_ANTENNA) : ""}]
if {$antenna_list ne "" && [file exists $antenna_list]} {
    set channel [open $antenna_list]
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^antenna_(diode|buffer)_(\d+)$} [$inst getName] -> kind number]} {
            set index [expr {max($index, $number)}]
        }
    }
    set done {}
    while {[gets $channel line] >= 0} {
        lassign $line net_name pin_name ratio limit
        set slash [string last / $pin_name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            if {$net in $done} continue
            lappend done $net
            set port [lindex [$net getBTerms] 0]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] antenna_buffer_[incr index]]
            set loads [odb::dbNet_create $block antenna_buffer_${index}_net]
            foreach load [$net getITerms] {
                $load disconnect
                $load connect $loads
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $loads
            $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
            $buffer setPlacementStatus PLACED
        } else {
            set diodes 0
            foreach other [$net getITerms] {
                if {[string match antenna_diode_* [[$other getInst] getName]]} {
                    incr diodes
                }
            }
            if {[[$inst getMaster] isBlock] || $diodes > 0} {
                # a macro input gets its own buffer beside the pin, so that only a short wire reaches the pin; a pin
                # whose diodes did not cure it gets one halfway along the wire from its driver, which halves the
                # wire that the pin sees, because the router can lengthen the wire again faster than diodes help
                set box [$iterm getBBox]
                set place [list [$box xMin] [$box yMin]]
                if {$diodes > 0} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set source [$other getBBox]
                            set place [list [expr {([$box xMin] + [$source xMin]) / 2}] \
                                [expr {([$box yMin] + [$source yMin]) / 2}]]
                        }
                    }
                }
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] antenna_buffer_[incr index]]
                set pin_net [odb::dbNet_create $block antenna_buffer_${index}_net]
                $iterm disconnect
                $iterm connect $pin_net
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $pin_net
                $buffer setLocation {*}$place
                $buffer setPlacementStatus PLACED
            } else {
                foreach copy {1 2} {
                    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] antenna_diode_[incr index]]
                    [$diode findITerm DIODE] connect $net
                    $diode setLocation {*}[$inst getLocation]
                    $diode setPlacementStatus PLACED
                }
            }
        }
    }
    close $channel
    global_connect
}

remove_fillers
global_route -start_incremental

# a level's own step on the routed clock tree, in the first round and ahead of its repair
if {[info exists eco_clock_step] && $eco_from eq "6_final"} {
    source $eco_clock_step
}
repair_design_with_test_ports
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# nets of cells that are new, resized or moved lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# the router cures the antennas of the new wires; diodes go in only where it leaves some
set route_options [list -output_drc $results/reports/${eco_to}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4]
detailed_route {*}$route_options
if {[check_antennas -report_file $results/reports/${eco_to}_antenna.txt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
    check_antennas -report_file $results/reports/${eco_to}_antenna.txt
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
require_supplies

# the database and DEF are written ahead of extraction, which drops the router's patches
write_stage $eco_to
write_verilog $results/$eco_to.v
extract_corners $eco_to
require_timed
report_corners $eco_to
