# hand-off views: GDS, abstract LEF, a timing view and SPEF for each corner, the final netlist, and the constraints of
# each mode as plain SDC; the sessions' logs and files in between go to work/
HANDOFF_DIR := $(LEVEL_BUILD)/handoff
# every view and its file carry the level's name, while the database keeps the RTL top's
HANDOFF_CELL ?= $(LEVEL)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
.PHONY: handoff handoff-readback handoff-case
handoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.v
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CELL=$(HANDOFF_CELL) \
			$(call layout,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CELL=$(HANDOFF_CELL) \
			$(call layout,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/$$mode.log) || exit 1; \
		tclsh scripts/standalone_sdc.tcl constraints/$$mode.sdc $(HANDOFF_DIR)/work/$${mode}_timer.sdc \
			$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$mode.sdc $(HANDOFF_CELL) || exit 1; \
	done
	klayout -zz -r scripts/rename_gds_top.py -rd gds=$(PNR_DIR)/final.gds -rd out=$(HANDOFF_DIR)/$(HANDOFF_CELL).gds \
		-rd cell=$(HANDOFF_CELL)
	sed 's/^module $(TOP) (/module $(HANDOFF_CELL) (/' $(PNR_DIR)/final.v > $(HANDOFF_DIR)/$(HANDOFF_CELL).v
	$(MAKE) handoff-readback
	ls $(HANDOFF_DIR)

# every view read back in fresh timer sessions: the abstract and the timing views against the netlist's ports,
# then the netlist with each mode's constraints and each corner's parasitics
HANDOFF_READBACK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CELL=$(HANDOFF_CELL) MACRO_VIEWS=$(MACRO_VIEWS) \
	openroad -exit -no_init -no_splash scripts/handoff_readback.tcl

handoff-readback:
	mkdir -p $(HANDOFF_DIR)/work
	failed=0; \
	klayout -zz -r scripts/handoff_gds_readback.py -rd gds=$(HANDOFF_DIR)/$(HANDOFF_CELL).gds -rd cell=$(HANDOFF_CELL) \
		-rd def=$(PNR_DIR)/final.def > $(HANDOFF_DIR)/work/readback_gds.log 2>&1 || failed=1; \
	grep "^handoff_readback" $(HANDOFF_DIR)/work/readback_gds.log || tail -5 $(HANDOFF_DIR)/work/readback_gds.log; \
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
# constraints, an abstract with its met4 obstruction moved to li1, and a netlist under the other level's name
HANDOFF_FUNC_SS := MODE=func CORNER=ss_100C_1v60
handoff-case:
	$(call must_fail,tests/cases/handoff_misspelled_port.sed,$(HANDOFF_FUNC_SS) CASE=tests/cases/handoff_misspelled_port.sed $(HANDOFF_READBACK))
	$(call must_fail,tests/cases/handoff_abstract_li1.sed,CASE=tests/cases/handoff_abstract_li1.sed $(HANDOFF_READBACK))
	$(call must_fail,tests/cases/handoff_other_name.sed,CASE=tests/cases/handoff_other_name.sed $(HANDOFF_READBACK))
