IMAGES := doc/images/muscatine_bhs
SKEW_SCHEDULE := constraints/skew_schedule.tcl
SKEW_TABLE := doc/skew_schedule_table.rst
CI_GROUPS := lock,design,bench,coverage,mutants

# the configuration lists no feed points, so sign-off feeds every met5 strap over its length
FEED := whole-straps
