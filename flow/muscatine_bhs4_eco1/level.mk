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
$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): $(ECO_SOURCE)/applied ;

.PHONY: source
source: $(ECO_SOURCE)/applied
bench ci-level: $(ECO_SOURCE)/applied

# the start database is the derivative's routed layout, as its own flow builds it
ECO_START := $(BUILD)/muscatine_bhs4/pnr
$(ECO_START)/7_eco.odb $(ECO_START)/final.def:
	$(MAKE) LEVEL=muscatine_bhs4 eco
include flow/muscatine_bhs4_eco1/tests.mk
