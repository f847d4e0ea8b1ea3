IMAGES := doc/images/muscatine_bhs4
SKEW_SCHEDULE := constraints/skew_schedule_bhs4.tcl
SKEW_TABLE := doc/skew_schedule_table_bhs4.rst
# the ECO level runs the testbench, coverage and mutants on the patched RTL in its place, since this RTL and bench
# no longer change
CI_GROUPS := lock,design
PLACE_EXTRA := flow/muscatine_bhs4/reset_trees.tcl
CLOCK_EXTRA := flow/muscatine_bhs4/clock_edits.tcl
ECO_EXTRA := flow/muscatine_bhs4/clock_trim.tcl flow/muscatine_bhs4/clock_edits.tcl flow/lib/clock.tcl \
	$(SKEW_SCHEDULE)

# current for the grid estimate until the workload runs on the derivative's own layout: the standard cells share
# 98.5 mW by cell area, and each macro draws its typical Liberty power plus the specification's 5 mW
GRID_CELL_MW := 98.5
GRID_MACRO_MW := sky130_sram_1kbyte_1rw1r_32x256_8 8.2 sky130_sram_2kbyte_1rw1r_32x512_8 9.25
GRID_LIMIT_PCT := 1.0

# the chip reaches the met5 straps only at the block's west and east edges, and the configuration lists those ends
FEED := strap-ends

# the first full builds left one antenna pin after the second, the third and the fourth ECO round, so the
# derivative runs four antenna rounds
ANTENNA_ROUNDS := 4
