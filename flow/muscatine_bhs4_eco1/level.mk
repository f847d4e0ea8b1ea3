IMAGES := doc/images/muscatine_bhs4_eco1
SKEW_SCHEDULE := constraints/skew_schedule_bhs4.tcl
SKEW_TABLE := doc/skew_schedule_table_bhs4_eco1.rst
CI_GROUPS := lock,design,bench,coverage,mutants
FEED := strap-ends
GRID_CELL_MW := 98.5
GRID_MACRO_MW := sky130_sram_1kbyte_1rw1r_32x256_8 8.2 sky130_sram_2kbyte_1rw1r_32x512_8 9.25
GRID_LIMIT_PCT := 1.0

# release 1.2 replaces release 1.1 at integration, so its views keep the derivative's cell name
HANDOFF_CELL := muscatine_bhs4

# the patched copy of the RTL, the testbench and the unit benches, from which this level is built and simulated
ECO_SOURCE := $(LEVEL_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/$(LEVEL)/*.patch))
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/unit/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
# order-only: the stamp is written after the patched files, and as a plain prerequisite it would mark them changed
# at every call
$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): | $(ECO_SOURCE)/applied ;

.PHONY: source
source: $(ECO_SOURCE)/applied
bench ci-level: $(ECO_SOURCE)/applied

# the start database is the derivative's routed layout, as its own flow builds it
ECO_START := $(BUILD)/muscatine_bhs4/pnr
$(ECO_START)/7_eco.odb $(ECO_START)/final.def:
	$(MAKE) LEVEL=muscatine_bhs4 eco

# the patch: the changed registers' cones from the patched netlist, put into the start database as 6_final, on which
# the derivative's ECO rounds then run
ECO_CONES := $(PNR_DIR)/eco_cones.tcl
$(ECO_CONES): $(SYNTH_NETLIST) $(BUILD)/muscatine_bhs4/synth/muscatine_bhs.v eco/$(LEVEL)/changed_registers.txt \
		scripts/eco_cones.py
	mkdir -p $(PNR_DIR)
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(BUILD)/muscatine_bhs4/synth/muscatine_bhs.v \
		eco/$(LEVEL)/changed_registers.txt $@
$(BUILD)/muscatine_bhs4/synth/muscatine_bhs.v:
	$(MAKE) LEVEL=muscatine_bhs4 synth

$(PNR_DIR)/6_final.odb: $(ECO_START)/7_eco.odb $(ECO_CONES) flow/$(LEVEL)/patch.tcl $(FLOW_COMMON)
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) $(call layout,flow/$(LEVEL)/patch.tcl,$(PNR_DIR)/6_final.log)
	cat $(PNR_DIR)/eco_patch.txt

# one antenna round after the repair round
ANTENNA_ROUNDS := 1

# CI builds this level as far as its netlist: the layout is the start database's, which CI does not route
CI_STEPS := synth equivalence early-netlist xcheck xcheck-case
EQUIV_NETLIST := $(SYNTH_NETLIST)

# the floorplan and scan targets, held on the final layout against the start's floorplan
CHECK_PLACED := $(PNR_DIR)/final.def
CHECK_FLOORPLAN_DEF := $(ECO_START)/1_floorplan.def

# beside the layout pictures, a close-up of the new flops with their clock net and their clock, reset and scan
# enable buffers
pictures: $(IMAGES)/close_up.png
$(IMAGES)/close_up.png: $(PNR_DIR)/final.def scripts/close_up_picture.tcl
	DEF=$< MACRO_VIEWS=$(MACRO_VIEWS) IMAGES=$(IMAGES) QT_QPA_PLATFORM=offscreen CLOSE_UP_NETS=eco1_clock \
		CLOSE_UP="u_registers.stream_stalls_count* u_arbiter.event_stream_stall* eco1_clock_buffer eco1_*_buffer" \
		openroad -gui -exit -no_init -no_splash scripts/close_up_picture.tcl > $(PNR_DIR)/close_up.log 2>&1 \
		|| (tail -20 $(PNR_DIR)/close_up.log; exit 1)

# the test rules of the patched copy
include flow/muscatine_bhs4_eco1/tests.mk
