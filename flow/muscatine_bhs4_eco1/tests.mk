# unit benches of the patched copy, ahead of the Makefile's own rule for units, which then runs them on the frozen
# units (a recipe here would be overridden by that rule)
.PHONY: patched-units stream-stalls-case
units: patched-units
patched-units: $(ECO_SOURCE)/applied
	BUILD_DIR=$(abspath $(LEVEL_BUILD))/front_unit sh $(ECO_SOURCE)/tests/unit/run_front.sh
	BUILD_DIR=$(abspath $(LEVEL_BUILD))/output_side sh $(ECO_SOURCE)/tests/unit/run_output_side.sh

# RTL copies that the stream and reset runs must catch, and one that the registers' unit bench must catch
UNIT_CASE := tests/cases/stream_stalls_wrap.sed
UNIT_CASE_DIR := $(LEVEL_BUILD)/checks/stream_stalls_wrap

stream-stalls-case: $(ECO_SOURCE)/applied
	$(call must_fail,tests/cases/stream_stalls_no_lag.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_no_lag.sed)
	$(call must_fail,tests/cases/stream_stalls_valid_only.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_valid_only.sed)
	$(call must_fail,tests/cases/stream_stalls_clear_keeps_event.sed,sh tests/lane_checks.sh \
		tests/cases/stream_stalls_clear_keeps_event.sed)
	$(call must_fail,tests/cases/stream_stalls_flop_unreset.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_flop_unreset.sed)
	$(call must_fail,tests/cases/stream_stalls_revision_zero.sed,sh tests/lane_checks.sh \
		tests/cases/stream_stalls_revision_zero.sed)
	rm -rf $(UNIT_CASE_DIR)
	mkdir -p $(UNIT_CASE_DIR)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tests $(UNIT_CASE_DIR)/
	target=$$(sed -n 's/^# file: //p' $(UNIT_CASE)); sed -f $(UNIT_CASE) $$target > $(UNIT_CASE_DIR)/rtl/$$(basename $$target); \
		! cmp -s $$target $(UNIT_CASE_DIR)/rtl/$$(basename $$target) || (echo "$(UNIT_CASE) changes nothing"; exit 1)
	$(call must_fail,$(UNIT_CASE),BUILD_DIR=$(abspath $(UNIT_CASE_DIR))/work LANES_LIST=4 sh $(UNIT_CASE_DIR)/tests/unit/run_front.sh)
