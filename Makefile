# one level a call: make LEVEL=muscatine_bhs4 place; targets named for every level run each level in turn
LEVELS := muscatine_bhs4b
.DEFAULT_GOAL := all
LEVEL ?= muscatine_bhs4b
TOP := muscatine_bhs
BUILD := build
DESIGN := designs/$(LEVEL).json
CONFIG := signoff/$(LEVEL).toml
LEVEL_BUILD := $(BUILD)/$(LEVEL)
SYNTH_DIR := $(LEVEL_BUILD)/synth
PNR_DIR := $(LEVEL_BUILD)/pnr
SIGNOFF_DIR := $(LEVEL_BUILD)/signoff
MACRO_VIEWS := $(BUILD)/lib
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('defines') or []))")
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# the level's pictures, skew schedule and its table
include flow/$(LEVEL)/level.mk

export LEVEL DESIGN MACRO_VIEWS PNR_DIR SYNTH_NETLIST CHECKS_DIR

include tools/tools.mk
include flow/stages.mk
include flow/handoff.mk

.PHONY: all views synth floorplan global place equivalence early early-netlist bench check-floorplan check-floorplan-case ci clean

all: place

# run-time copies of the SRAM views
VIEW_FILES := $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro).lef $(MACRO_VIEWS)/$(macro)_TT_1p8V_25C.lib)
views: $(VIEW_FILES)
$(MACRO_VIEWS)/%.lef $(MACRO_VIEWS)/%_TT_1p8V_25C.lib: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $(MACRO_KIT)/lef/$*.lef $(MACRO_KIT)/lib/$*_TT_1p8V_25C.lib $(MACRO_VIEWS)

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN) constraints/func.sdc tools/synth.tcl $(VIEW_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/synth.log)
	tclsh scripts/unit_counts.tcl $@ > $(SYNTH_DIR)/reports/units.txt
	cat $(SYNTH_DIR)/reports/units.txt

# layout stages, each from the database of the one before
FLOW_COMMON := flow/$(LEVEL)/setup.tcl flow/lib/common.tcl constraints/func.sdc

floorplan: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/$(LEVEL)/floorplan.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl \
		flow/lib/scan_swap.tcl $(FLOORPLAN_EXTRA)
	mkdir -p $(PNR_DIR)
	$(call layout,flow/$(LEVEL)/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

global: $(PNR_DIR)/2_global.odb
$(PNR_DIR)/2_global.odb: $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/lib/global_place.tcl flow/lib/scan_stitch.tcl
	$(call layout,flow/lib/global_place.tcl,$(PNR_DIR)/2_global.log)

place: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_global.odb $(FLOW_COMMON) flow/lib/place.tcl $(PLACE_EXTRA)
	$(call layout,flow/lib/place.tcl,$(PNR_DIR)/3_place.log)
	grep -h "slack\|tns" $(PNR_DIR)/reports/3_place_setup.txt | head -3

$(PNR_DIR)/3_place.v $(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb

# recovery and removal slack of each reset on a database already built, at ss and ff: make reset-report STAGE=4_cts
STAGE ?= 3_place
.PHONY: reset-report
reset-report:
	mkdir -p $(PNR_DIR)/reports
	STAGE=$(STAGE) $(call layout,scripts/reset_report.tcl,$(PNR_DIR)/reports/$(STAGE)_resets.log)
	grep -A9 "^reset_report" $(PNR_DIR)/reports/$(STAGE)_resets.log

# equivalence of the placed netlist with the RTL (recipe in tools/tools.mk)
equivalence: $(EQUIV_DIR)/pass

# sign-off's constraint and tap checks on the placed design
early: $(PNR_DIR)/3_place.def
	signoff run -j $(THREADS) $(CONFIG) --early $(PNR_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

# the same on the synthesized netlist, for a level that CI does not place
early-netlist: $(SYNTH_NETLIST)
	signoff run -j $(THREADS) $(CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early

# the testbench, run as sign-off runs it
bench:
	signoff run -j $(THREADS) $(CONFIG) --only design,bench --out $(SIGNOFF_DIR)/bench

# floorplan and scan targets of the placed design, and the case that must fail
CHECK_PLACED ?= $(PNR_DIR)/3_place.def
CHECK_FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
CHECK_FLOORPLAN := PLACED_DEF=$(CHECK_PLACED) FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) SETTINGS=flow/$(LEVEL)/setup.tcl \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: $(CHECK_PLACED)
	FEED_CONFIG=$(CONFIG) FEED=$(FEED) $(CHECK_FLOORPLAN) > $(PNR_DIR)/check_floorplan.log 2>&1 || (grep -v INFO $(PNR_DIR)/check_floorplan.log; exit 1)
	grep "^ok\|^FAIL\|check_floorplan" $(PNR_DIR)/check_floorplan.log

# the case damages the placed design before the check, which must then fail for that reason
check-floorplan-case: $(CHECK_PLACED)
	CASE=tests/cases/floorplan_flipped.tcl FEED_CONFIG=$(CONFIG) FEED=$(FEED) $(CHECK_FLOORPLAN) > $(PNR_DIR)/check_floorplan_case.log 2>&1; \
	status=$$?; grep "^FAIL\|check_floorplan" $(PNR_DIR)/check_floorplan_case.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a damaged floorplan"; exit 1; fi; \
	grep -q "$$(sed -n 's/^# expect: //p' tests/cases/floorplan_flipped.tcl)" $(PNR_DIR)/check_floorplan_case.log \
		|| (echo "the check failed for another reason"; exit 1)
	$(call must_fail,tests/cases/power_sources_shifted.toml,FEED_CONFIG=tests/cases/power_sources_shifted.toml \
		FEED=strap-ends $(CHECK_FLOORPLAN))

# the test command: every level in turn
.PHONY: ci-level
ci: check-tools views power-sources-case
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level ci-level || exit 1; done

# the sign-off groups and the flow run side by side, four threads each
CI_STEPS ?= place equivalence early check-floorplan check-floorplan-case xcheck xcheck-case
.PHONY: ci-signoff ci-flow
ci-level:
	$(MAKE) -j2 ci-signoff ci-flow
ci-signoff:
	signoff run -j $(THREADS) $(CONFIG) --only $(CI_GROUPS) --out $(SIGNOFF_DIR)/ci
ci-flow:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

# protocol models of the context save and restore, outside CI
MODEL_DIR := $(BUILD)/protocol
PROTOCOL_MODELS := context_messages swap_pipeline

.PHONY: model
model: $(foreach m,$(PROTOCOL_MODELS),$(MODEL_DIR)/$(m).pass)
$(MODEL_DIR)/%.pass: model/protocol/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || (tail -30 $(MODEL_DIR)/$*.log; exit 1)
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log
	touch $@

# unit benches of the units, each run at several lane counts
.PHONY: units
units:
	sh tests/unit/run_front.sh
	sh tests/unit/run_output_side.sh

# the project's own checks of targets that sign-off does not measure, and the cases that must fail
CHECKS_DIR := $(LEVEL_BUILD)/checks
SCAN_NETLIST := $(PNR_DIR)/final.v
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
CLOCK_DEF := $(PNR_DIR)/final.def
CLOCK_SPEF := $(PNR_DIR)/7_eco_slow.spef
CLOCK_TARGETS = DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) SCHEDULE=$(SKEW_SCHEDULE) openroad -exit -no_init -no_splash scripts/clock_targets.tcl

# $(call must_fail,case,command): the command fails, and its output has a line that matches the case's "# expect:"
define must_fail
	mkdir -p $(CHECKS_DIR)
	$(2) > $(CHECKS_DIR)/$(notdir $(1)).log 2>&1; status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/$(notdir $(1)).log | tail -12; \
	if [ $$status -eq 0 ]; then echo "the check passed $(1)"; exit 1; fi; \
	grep -q "$$(sed -n 's/^# expect: //p' $(1))" $(CHECKS_DIR)/$(notdir $(1)).log \
		|| (echo "the check failed for another reason than $(1) expects"; exit 1)
endef

.PHONY: checks xcheck xcheck-case scan-shift scan-shift-case clock-targets clock-targets-case
checks: xcheck xcheck-case scan-shift scan-shift-case clock-targets clock-targets-case skew-schedule-case handoff-case \
	lane-checks lane-checks-case power-sources-case
xcheck:
	tools/xcheck.sh
xcheck-case:
	$(call must_fail,tests/cases/xcheck_unreset_valid.sed,tools/xcheck.sh tests/cases/xcheck_unreset_valid.sed)
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)
	RESETS=low tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)
scan-shift-case: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call must_fail,tests/cases/scan_crossed_chains.sed,tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/scan_crossed_chains.sed)
clock-targets: $(CLOCK_DEF) $(CLOCK_SPEF) $(SKEW_SCHEDULE)
	mkdir -p $(CHECKS_DIR)
	$(CLOCK_TARGETS) > $(CHECKS_DIR)/clock_targets.log 2>&1 || (grep "^clock_targets\|ERROR" $(CHECKS_DIR)/clock_targets.log; exit 1)
	grep "^clock_targets" $(CHECKS_DIR)/clock_targets.log
clock-targets-case: $(CLOCK_DEF) $(CLOCK_SPEF) $(SKEW_SCHEDULE)
	$(call must_fail,tests/cases/clock_late_leaf.tcl,CASE=tests/cases/clock_late_leaf.tcl $(CLOCK_TARGETS))

# feed points at both ends of the met5 straps, for the [power] table of the level's configuration
.PHONY: power-sources power-sources-case grid-drop grid-drop-case
power-sources: $(PNR_DIR)/1_floorplan.def
	python3 scripts/power_sources.py $< > $(PNR_DIR)/power_sources.toml
	grep "^# V" $(PNR_DIR)/power_sources.toml
power-sources-case:
	$(call must_fail,tests/cases/power_sources_no_met5.def,python3 scripts/power_sources.py tests/cases/power_sources_no_met5.def)

# static drop of the block's own grid fed only at those points, with the level's current estimate, against the
# block's share of the limit
GRID_DROP = DEF=$(PNR_DIR)/3_place.def MACRO_VIEWS=$(MACRO_VIEWS) CELL_MW=$(GRID_CELL_MW) MACRO_MW="$(GRID_MACRO_MW)" \
	LIMIT_PCT=$(GRID_LIMIT_PCT) openroad -exit -no_init -no_splash -threads $(THREADS) scripts/grid_drop.tcl
grid-drop: $(PNR_DIR)/3_place.def
	mkdir -p $(CHECKS_DIR)
	SOURCES=$(CONFIG) OUT=$(CHECKS_DIR)/grid_drop $(GRID_DROP) > $(CHECKS_DIR)/grid_drop.log 2>&1 \
		|| (grep "^grid_drop\|ERROR\|Error" $(CHECKS_DIR)/grid_drop.log; exit 1)
	grep "^grid_drop" $(CHECKS_DIR)/grid_drop.log
grid-drop-case: $(PNR_DIR)/3_place.def
	$(call must_fail,tests/cases/grid_drop_one_strap.toml,SOURCES=tests/cases/grid_drop_one_strap.toml \
		OUT=$(CHECKS_DIR)/grid_drop_case $(GRID_DROP))

# the testbench with assertions bound into every lane and its clock gate, and the RTL copies that they must catch
.PHONY: lane-checks lane-checks-case
lane-checks:
	sh tests/lane_checks.sh
lane-checks-case:
	$(call must_fail,tests/cases/lane_save_late.sed,sh tests/lane_checks.sh tests/cases/lane_save_late.sed)
	$(call must_fail,tests/cases/lane_hop_keeps_tag.sed,sh tests/lane_checks.sh tests/cases/lane_hop_keeps_tag.sed)
	$(call must_fail,tests/cases/lane_block_never_open.sed,sh tests/lane_checks.sh tests/cases/lane_block_never_open.sed)
	$(call must_fail,tests/cases/stream_never_drop.sed,sh tests/lane_checks.sh tests/cases/stream_never_drop.sed)
	$(call must_fail,tests/cases/stream_drop_early.sed,sh tests/lane_checks.sh tests/cases/stream_drop_early.sed)
	$(call must_fail,tests/cases/stream_drop_late.sed,sh tests/lane_checks.sh tests/cases/stream_drop_late.sed)
	$(call must_fail,tests/cases/lane_gate_never_closes.sed,sh tests/lane_checks.sh tests/cases/lane_gate_never_closes.sed)
	$(call must_fail,tests/cases/lane_gate_stays_open.sed,sh tests/lane_checks.sh tests/cases/lane_gate_stays_open.sed)
	$(call must_fail,tests/cases/lane_frame_unreset.sed,sh tests/lane_checks.sh tests/cases/lane_frame_unreset.sed)

# skew schedule table from the routed layout, one corner a session, and the case that must fail
SKEW_SPEFS := $(PNR_DIR)/7_eco_slow.spef $(PNR_DIR)/7_eco_fast.spef
SKEW_SCHEDULE_TABLE = DEF=$(CLOCK_DEF) SLOW_SPEF=$(PNR_DIR)/7_eco_slow.spef FAST_SPEF=$(PNR_DIR)/7_eco_fast.spef \
	openroad -exit -no_init -no_splash scripts/skew_schedule_table.tcl

.PHONY: skew-schedule skew-schedule-case
skew-schedule: $(CLOCK_DEF) $(SKEW_SPEFS) $(SKEW_SCHEDULE) constraints/func.sdc scripts/skew_schedule_table.tcl
	mkdir -p $(CHECKS_DIR)
	SCHEDULE=$(SKEW_SCHEDULE) TABLE=$(SKEW_TABLE) WORK=$(CHECKS_DIR) $(SKEW_SCHEDULE_TABLE) \
		> $(CHECKS_DIR)/skew_schedule_table.log 2>&1 || (cat $(CHECKS_DIR)/skew_schedule_table.log; exit 1)
	grep -h "^skew_schedule_table" $(CHECKS_DIR)/skew_schedule_slow.log $(CHECKS_DIR)/skew_schedule_fast.log \
		$(CHECKS_DIR)/skew_schedule_table.log
skew-schedule-case: $(CLOCK_DEF) $(SKEW_SPEFS)
	$(call must_fail,tests/cases/skew_schedule_unmatched.tcl,SCHEDULE=tests/cases/skew_schedule_unmatched.tcl \
		TABLE=$(CHECKS_DIR)/skew_schedule_case.rst WORK=$(CHECKS_DIR)/skew_schedule_case $(SKEW_SCHEDULE_TABLE))

# every level from a clean checkout to the GDS, then the whole sign-off, the project's own checks and the skew schedule
.PHONY: signoff signoff-level signoff-after-gds
signoff:
	rm -rf $(MACRO_VIEWS)
	$(MAKE) views
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-level || exit 1; done

signoff-level:
	$(MAKE) clean
	$(MAKE) gds
	$(MAKE) signoff-after-gds

signoff-after-gds:
	$(MAKE) pictures
	$(MAKE) handoff
	signoff run -j $(THREADS) $(CONFIG) --out $(SIGNOFF_DIR)/full
	$(MAKE) checks
	$(MAKE) check-floorplan CHECK_PLACED=$(PNR_DIR)/final.def
	$(MAKE) skew-schedule

clean:
	rm -rf $(LEVEL_BUILD)
