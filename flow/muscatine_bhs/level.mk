IMAGES := doc/images/muscatine_bhs
SKEW_SCHEDULE := constraints/skew_schedule.tcl
SKEW_TABLE := doc/skew_schedule_table.rst
CI_GROUPS := lock,design,bench,coverage,mutants
