# gatesyn tools/synth.tcl TOP NETLIST STAGES REPORTS SDC MACRO_VIEWS SOURCES..
lassign $argv top netlist stages reports sdc views
set sources [lrange $argv 6 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $reports

set_thread_count 4

# technology and cells; the macros' Liberty comes last because the first file sets the units
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef [glob $views/*.lef]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [glob $views/*.lib]

# cells kept out of the netlist
# flip-flops other than dfxtp, dfrtp and dfstp have no scan twin that the swap uses, or need an extra mux
# (edfxtp); scan flops are put in only by the swap after the floorplan; latches have no scan version
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# registers as written, each storing its own value, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart only for counting; logic is still optimized across their borders
set_keep_hierarchy -all -across

# the level's defines, such as the derivative's lane count
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines $sources
link_design $top

# clock muxes and lane clock gates are placed by hand in the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $stages

report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist -flat -paths $netlist
