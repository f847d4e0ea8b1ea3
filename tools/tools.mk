# synthesis, layout and equivalence
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
THREADS := 4

# installed commands that the build needs besides make, tcl and python3
REQUIRED_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy openroad klayout signoff verilator patch
.PHONY: check-tools
check-tools:
	@missing=""; for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; echo "tools: $(REQUIRED_TOOLS)"
	@test -d "$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd" || { echo "PDK_ROOT does not hold sky130A"; exit 1; }
	@test -f "$(FLOW_HOME)/platforms/sky130hd/setRC.tcl" || { echo "FLOW_HOME does not hold the sky130hd platform"; exit 1; }

KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# $(call synthesize,netlist,stages,reports,log)
define synthesize
RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH_TOOL) tools/synth.tcl $(TOP) $(1) $(2) $(3) constraints/func.sdc $(MACRO_VIEWS) $(RTL_FILES) > $(4) 2>&1 \
	|| (tail -30 $(4); exit 1)
endef

# $(call layout,script,log)
define layout
$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# equivalence of the placed netlist with the RTL; scan_out leaves both, since the RTL only ties it low, and scan_en
# is held low, so that every scan flop takes its functional input
EQUIV_DIR := $(LEVEL_BUILD)/eqcheck
# a level that CI does not place gives its synthesized netlist
EQUIV_NETLIST ?= $(PNR_DIR)/3_place.v
EQUIV_BUDGET_S := 900

$(EQUIV_DIR)/pass: $(EQUIV_NETLIST) $(RTL_FILES) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(KIT_LIB) $(addprefix --lib ,$(filter %.lib,$(VIEW_FILES))) \
		--all-boxes --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	sed -e '/^\s*scan_out,\s*$$/d' -e '1,/;/s/\<scan_out, //' -e 's/^\(\s*\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
		"  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: ['$(KIT_LIB)'$(foreach lib,$(filter %.lib,$(VIEW_FILES)),, '$(abspath $(lib))')]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk_core, clk_chan, hclk, clk_scan]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {rst_core_n: 0, rst_chan_n: 0, hresetn: 0}" \
		"reset_cycles: 4" \
		"hints: ['inputs/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"report_json: report.json" \
		> $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	tail -5 $(EQUIV_DIR)/eqcheck.log
	touch $@
