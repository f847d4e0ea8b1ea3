# hand-off views: GDS, abstract LEF, a timing view and SPEF for each corner, the final netlist, and the constraints of
# each mode as plain SDC; the sessions' logs and files in between go to work/
HANDOFF_DIR := $(LEVEL_BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
.PHONY: handoff handoff-readback handoff-case
handoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.v
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
			$(call layout,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/$$mode.log) || exit 1; \
		tclsh scripts/standalone_sdc.tcl constraints/$$mode.sdc $(HANDOFF_DIR)/work/$${mode}_timer.sdc \
			$(HANDOFF_DIR)/muscatine_bhs_$$mode.sdc || exit 1; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/muscatine_bhs.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/muscatine_bhs.v
	$(MAKE) handoff-readback
	ls $(HANDOFF_DIR)

# every view read back in fresh timer sessions: the abstract and the timing views against the netlist's ports,
# then the netlist with each mode's constraints and each corner's parasitics
HANDOFF_READBACK = HANDOFF_DIR=$(HANDOFF_DIR) MACRO_VIEWS=$(MACRO_VIEWS) \
	openroad -exit -no_init -no_splash scripts/handoff_readback.tcl

handoff-readback:
	mkdir -p $(HANDOFF_DIR)/work
	failed=0; \
	$(HANDOFF_READBACK) > $(HANDOFF_DIR)/work/readback_views.log 2>&1 || failed=1; \
	grep "^handoff_readback" $(HANDOFF_DIR)/work/readback_views.log || tail -5 $(HANDOFF_DIR)/work/readback_views.log; \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(HANDOFF_DIR)/work/readback_$${mode}_$$corner.log; \
			MODE=$$mode CORNER=$$corner $(HANDOFF_READBACK) > $$log 2>&1 || failed=1; \
			grep "^handoff_readback" $$log || tail -5 $$log; \
		done; \
	done; \
	exit $$failed

# damaged copies of single views, which the read-back must refuse: a misspelled port in the functional
# constraints and an abstract with its met4 obstruction moved to li1
HANDOFF_FUNC_SS := MODE=func CORNER=ss_100C_1v60
handoff-case:
	$(call must_fail,tests/cases/handoff_misspelled_port.sed,$(HANDOFF_FUNC_SS) CASE=tests/cases/handoff_misspelled_port.sed $(HANDOFF_READBACK))
	$(call must_fail,tests/cases/handoff_abstract_li1.sed,CASE=tests/cases/handoff_abstract_li1.sed $(HANDOFF_READBACK))
