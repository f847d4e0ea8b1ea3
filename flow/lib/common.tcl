set level $::env(LEVEL)
source flow/$level/setup.tcl

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set views $::env(MACRO_VIEWS)
set results $::env(PNR_DIR)
file mkdir $results

set_thread_count $threads

# technology, cells and macros; the macro views are the run-time copies
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}

# cells that repair may not add
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}

# a constraint that names nothing stops the flow
proc read_constraints {{sdc constraints/func.sdc}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error $message
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    # the flow keeps fanout low so that scan_en and the resets get buffer trees
    set_max_fanout 16 [current_design]
}

# every timing endpoint has a constraint
proc require_constrained {} {
    set report $::results/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {There (is|are) (\d+) unconstrained endpoint} $text -> verb count]} {
        error "$count unconstrained endpoints, listed in $report"
    }
}

# every supply pin is on its net, and both nets are whole
proc require_supplies {{stage placed}} {
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    check_power_grid -net $::power_net {*}$options
    check_power_grid -net $::ground_net {*}$options
}

proc write_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# the scan flop that replaces a flop of this master, or nothing
proc scan_twin {master_name} {
    foreach {plain scan} $::scan_twins {
        if {[string first $plain $master_name] == 0} {
            return $scan[string range $master_name [string length $plain] end]
        }
    }
    return ""
}
