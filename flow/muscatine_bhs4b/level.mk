IMAGES := doc/images/muscatine_bhs4b
SKEW_SCHEDULE := constraints/skew_schedule.tcl
SKEW_TABLE := doc/skew_schedule_table.rst
CI_GROUPS := lock,design,bench,coverage,mutants
FLOORPLAN_EXTRA := flow/muscatine_bhs4b/pins.tsv
PLACE_EXTRA := flow/muscatine_bhs4b/reset_trees.tcl
CLOCK_EXTRA := flow/muscatine_bhs4b/clock_edits.tcl
ECO_EXTRA := flow/muscatine_bhs4b/clock_trim.tcl flow/muscatine_bhs4b/clock_edits.tcl flow/lib/clock.tcl \
	$(SKEW_SCHEDULE)

# revision B replaces release 1.2 at integration, so its views keep the four-lane block's cell name
HANDOFF_CELL := muscatine_bhs4

# current for the grid estimate on the placed design: the standard cells share 98.5 mW by cell area, and each macro
# draws its typical Liberty power plus the specification's 5 mW
GRID_CELL_MW := 98.5
GRID_MACRO_MW := sky130_sram_1kbyte_1rw1r_32x256_8 8.2 sky130_sram_2kbyte_1rw1r_32x512_8 9.25
GRID_LIMIT_PCT := 1.0

# the chip reaches the met5 straps only at the block's west and east edges, and the configuration lists those ends
FEED := strap-ends

# the first full builds left one antenna pin after the second, the third and the fourth ECO round, so the
# block runs four antenna rounds
ANTENNA_ROUNDS := 4

include flow/muscatine_bhs4b/tests.mk
include flow/muscatine_bhs4b/spares.mk

# CI also holds the spare flops to the floorplan and scan check's rules on the placed design
CI_STEPS := place equivalence early check-floorplan check-floorplan-case spares-case xcheck xcheck-case

# the level's own failing cases and the unit benches join the project's checks of make signoff
checks: spares-case stream-stalls-case gate-checks-case units
include flow/muscatine_bhs4b/gate_checks.mk
include flow/muscatine_bhs4b/pins.mk
