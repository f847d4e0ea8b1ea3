# damaged copies that the clock gate checks of the second bench must catch: two of the RTL and one of the checks
.PHONY: gate-checks-case

gate-checks-case:
	$(call must_fail,tests/cases/gate_port_no_extra_edge.sed,sh tests/lane_checks.sh \
		tests/cases/gate_port_no_extra_edge.sed)
	$(call must_fail,tests/cases/gate_word_shut_on_write.sed,sh tests/lane_checks.sh \
		tests/cases/gate_word_shut_on_write.sed)
	$(call must_fail,tests/cases/gate_chan_judged_by_core.sed,sh tests/lane_checks.sh \
		tests/cases/gate_chan_judged_by_core.sed)
