# the hand-off abstract against release 1.2's pin table: the same outline and every pin with the same shapes, and
# a copy of the abstract with one pin moved, which the comparison must fail
PIN_TABLE := flow/muscatine_bhs4b/pins.tsv
PIN_ABSTRACT = $(HANDOFF_DIR)/$(HANDOFF_CELL).lef

.PHONY: pin-positions pin-positions-case
pin-positions:
	python3 scripts/pin_table.py compare $(PIN_TABLE) $(PIN_ABSTRACT) | tail -22

pin-positions-case:
	mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/pin_moved.sed $(PIN_ABSTRACT) > $(CHECKS_DIR)/pin_moved.lef
	$(call must_fail,tests/cases/pin_moved.sed,python3 scripts/pin_table.py compare $(PIN_TABLE) $(CHECKS_DIR)/pin_moved.lef)

checks: pin-positions pin-positions-case
