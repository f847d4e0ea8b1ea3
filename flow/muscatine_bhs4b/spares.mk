# the placement stage places the spares
PLACE_EXTRA += flow/lib/spares.tcl

# damaged spare flops that the floorplan check must fail on
.PHONY: spares-case
spares-case: $(PNR_DIR)/3_place.def
	$(call must_fail,tests/cases/spare_clock_tied.tcl,CASE=tests/cases/spare_clock_tied.tcl FEED_CONFIG=$(CONFIG) \
		FEED=$(FEED) $(CHECK_FLOORPLAN))
	$(call must_fail,tests/cases/spare_scan_enable_high.tcl,CASE=tests/cases/spare_scan_enable_high.tcl \
		FEED_CONFIG=$(CONFIG) FEED=$(FEED) $(CHECK_FLOORPLAN))
