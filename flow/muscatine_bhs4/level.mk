IMAGES := doc/images/muscatine_bhs4
SKEW_SCHEDULE := constraints/skew_schedule_bhs4.tcl
SKEW_TABLE := doc/skew_schedule_table_bhs4.rst
CI_GROUPS := lock,design,bench,coverage,mutants
