# static drop of the block's own grid, fed only at the sign-off configuration's power.sources points

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set volts 1.8
set out $::env(OUT)
file mkdir $out

# width of the net's wire under a point, so that each source is a square as wide as its strap
proc wire_width {net layer x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                    && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                return [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            }
        }
    }
    error "grid_drop: ($x, $y) lies on no $layer wire of $net"
}

# feed points of each net from the configuration's [power] sources
set channel [open $::env(SOURCES)]
set lines [split [read $channel] "\n"]
close $channel
set nets {VPWR VGND}
foreach net $nets {
    set start [lsearch -regexp $lines "^sources\\.$net\\s*=\\s*\\\[\\s*\$"]
    if {$start < 0} {
        error "grid_drop: $::env(SOURCES) gives no sources.$net"
    }
    set vsrc [open $out/$net.vsrc w]
    set count 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[string trim $line] eq "\]"} break
        foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
            puts $vsrc "$x, $y, [wire_width $net $layer $x $y], [expr {$net eq "VPWR" ? $volts : 0.0}]"
            incr count
        }
    }
    close $vsrc
    puts "grid_drop: $net fed at $count points"
}

# current: each macro its own figure, the standard cells a total shared by cell area, since the placed design
# has no clock tree and no activity yet
set macro_mw [dict create {*}$::env(MACRO_MW)]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_density [expr {$::env(CELL_MW) * 1e-3 / $cell_area}]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    } elseif {[$master getType] eq "CORE"} {
        set watts [expr {$cell_density * [$master getWidth] * [$master getHeight]}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts [format "grid_drop: %.1f mW in all, %.1f mW in the standard cells" [expr {$total * 1e3}] $::env(CELL_MW)]

set_pdnsim_net_voltage -net VPWR -voltage $volts
set_pdnsim_net_voltage -net VGND -voltage 0.0

# worst drop at an instance pin of each net against the block's share of the limit
set limit_pct $::env(LIMIT_PCT)
set over {}
foreach net $nets {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
        -enable_em -em_outfile $out/$net.current.csv
    set nominal [expr {$net eq "VPWR" ? $volts : 0.0}]
    set channel [open $out/$net.voltage.csv]
    gets $channel
    set worst {0.0 none 0 0}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $nominal)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop [string map {\\ {}} $instance] $x $y]
        }
    }
    close $channel
    lassign $worst drop instance x y
    set pct [expr {100.0 * $drop / $volts}]
    set verdict [expr {$pct <= $limit_pct ? "ok" : "over the limit"}]
    puts [format "grid_drop: %s %.3f%% (%.2f mV) at %s (%s, %s), limit %g%%: %s" \
        $net $pct [expr {$drop * 1e3}] $instance $x $y $limit_pct $verdict]
    if {$pct > $limit_pct} {
        lappend over $net
    }
}
if {[llength $over]} {
    error "grid_drop: [join $over { and }] over $limit_pct%"
}
