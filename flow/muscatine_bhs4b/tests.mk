# RTL copies of the STREAM_STALLS counter that the stream and reset runs must catch, and one that the registers'
# unit bench must catch
.PHONY: stream-stalls-case
UNIT_CASE := tests/cases/stream_stalls_wrap.sed
UNIT_CASE_DIR := $(LEVEL_BUILD)/checks/stream_stalls_wrap

stream-stalls-case:
	$(call must_fail,tests/cases/stream_stalls_no_lag.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_no_lag.sed)
	$(call must_fail,tests/cases/stream_stalls_valid_only.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_valid_only.sed)
	$(call must_fail,tests/cases/stream_stalls_clear_keeps_event.sed,sh tests/lane_checks.sh \
		tests/cases/stream_stalls_clear_keeps_event.sed)
	$(call must_fail,tests/cases/stream_stalls_flop_unreset.sed,sh tests/lane_checks.sh tests/cases/stream_stalls_flop_unreset.sed)
	$(call must_fail,tests/cases/stream_stalls_revision_zero.sed,sh tests/lane_checks.sh \
		tests/cases/stream_stalls_revision_zero.sed)
	rm -rf $(UNIT_CASE_DIR)
	mkdir -p $(UNIT_CASE_DIR)
	cp -r rtl tests $(UNIT_CASE_DIR)/
	target=$$(sed -n 's/^# file: //p' $(UNIT_CASE)); sed -f $(UNIT_CASE) $$target > $(UNIT_CASE_DIR)/$$target; \
		! cmp -s $$target $(UNIT_CASE_DIR)/$$target || (echo "$(UNIT_CASE) changes nothing"; exit 1)
	$(call must_fail,$(UNIT_CASE),BUILD_DIR=$(abspath $(UNIT_CASE_DIR))/work LANES_LIST=4 sh $(UNIT_CASE_DIR)/tests/unit/run_front.sh)
