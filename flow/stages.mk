# stages after placement, each from the database of the one before; included by the Makefile after tools/tools.mk
POST_PLACE_COMMON := $(FLOW_COMMON) flow/lib/corners.tcl
ECO_SCRIPTS := flow/$(LEVEL)/eco.tcl flow/lib/eco.tcl $(ECO_EXTRA)
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS := $(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(foreach macro,$(MACROS),$(abspath $(MACRO_VIEWS))/$(macro).lef)
GDS_LAYOUTS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(MACRO_KIT)/gds/$(macro).gds)

.PHONY: cts route finish eco gds pictures

# an ECO level starts from another level's routed database and makes its own 6_final
ifeq ($(ECO_START),)
cts: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(POST_PLACE_COMMON) flow/$(LEVEL)/clock.tcl flow/lib/clock.tcl $(SKEW_SCHEDULE) \
	$(CLOCK_EXTRA)
	$(call layout,flow/$(LEVEL)/clock.tcl,$(PNR_DIR)/4_cts.log)
	cat $(PNR_DIR)/reports/4_cts_skew.txt $(PNR_DIR)/reports/4_cts_corners.txt

route: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(POST_PLACE_COMMON) flow/lib/route.tcl
	$(call layout,flow/lib/route.tcl,$(PNR_DIR)/5_route.log)
	cat $(PNR_DIR)/reports/5_route_corners.txt

finish: $(PNR_DIR)/6_final.odb
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_route.odb $(FLOW_COMMON) flow/lib/finish.tcl
	$(call layout,flow/lib/finish.tcl,$(PNR_DIR)/6_final.log)

endif

# antenna pins over their ratio as sign-off reads them, with the platform's LEF views
ANTENNA_CHECK = DEF=$(1) MACRO_VIEWS=$(MACRO_VIEWS) OUT=$(2) openroad -exit -no_init -no_splash scripts/antenna_check.tcl \
	> $(2:.txt=.log) 2>&1 || (tail -20 $(2:.txt=.log); exit 1); grep "^antenna_check" $(2:.txt=.log)

# ECO rounds on the finished database give the final DEF and netlist: the first repairs what timing and the
# electrical limits leave, each later one the antenna pins that the round before leaves as sign-off reads them;
# a level with ANTENNA_ROUNDS above 1 runs more such rounds (7_2_eco and on) ahead of the last
# ECO_PARASITICS names a folder of sign-off's SPEF files to repair against, else each round extracts its own
eco: $(PNR_DIR)/final.def
$(PNR_DIR)/7_1_eco.odb: $(PNR_DIR)/6_final.odb $(POST_PLACE_COMMON) $(ECO_SCRIPTS)
	ECO_FROM=6_final ECO_TO=7_1_eco $(call layout,flow/$(LEVEL)/eco.tcl,$(PNR_DIR)/7_1_eco.log)
	cat $(PNR_DIR)/reports/7_1_eco_corners.txt
	$(call ANTENNA_CHECK,$(PNR_DIR)/7_1_eco.def,$(PNR_DIR)/7_1_eco_antenna.txt)

# rounds 7_2_eco and on, one fewer than ANTENNA_ROUNDS, each from the round before with its antenna list
define antenna_round
$(PNR_DIR)/7_$(1)_eco.odb: $(PNR_DIR)/7_$(2)_eco.odb $(POST_PLACE_COMMON) $(ECO_SCRIPTS)
	ECO_FROM=7_$(2)_eco ECO_TO=7_$(1)_eco ECO_ANTENNA=$(PNR_DIR)/7_$(2)_eco_antenna.txt $$(call layout,flow/$(LEVEL)/eco.tcl,$(PNR_DIR)/7_$(1)_eco.log)
	cat $(PNR_DIR)/reports/7_$(1)_eco_corners.txt
	$$(call ANTENNA_CHECK,$(PNR_DIR)/7_$(1)_eco.def,$(PNR_DIR)/7_$(1)_eco_antenna.txt)
endef
EXTRA_ROUNDS := $(wordlist 1,$(shell expr $(or $(ANTENNA_ROUNDS),1) - 1),2 3 4 5)
$(foreach round,$(EXTRA_ROUNDS),$(eval $(call antenna_round,$(round),$(shell expr $(round) - 1))))
LAST_ROUND := 7_$(or $(lastword $(EXTRA_ROUNDS)),1)_eco

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/$(LAST_ROUND).odb $(POST_PLACE_COMMON) $(ECO_SCRIPTS)
	ECO_FROM=$(LAST_ROUND) ECO_TO=7_eco ECO_ANTENNA=$(PNR_DIR)/$(LAST_ROUND)_antenna.txt $(call layout,flow/$(LEVEL)/eco.tcl,$(PNR_DIR)/7_eco.log)
	cat $(PNR_DIR)/reports/7_eco_corners.txt
	$(call ANTENNA_CHECK,$(PNR_DIR)/7_eco.def,$(PNR_DIR)/7_eco_antenna.txt)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/7_eco.odb
	cp $(PNR_DIR)/7_eco.def $(PNR_DIR)/final.def
	cp $(PNR_DIR)/7_eco.v $(PNR_DIR)/final.v

# stream with the kit's cell and SRAM layouts, used where they lie
gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$< -rd gds=$@ -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		-rd tech=$(PLATFORM_TECH) > $(PNR_DIR)/final_gds.log 2>&1 || (tail -20 $(PNR_DIR)/final_gds.log; exit 1)
	tail -1 $(PNR_DIR)/final_gds.log

pictures: $(IMAGES)/layout.png
$(IMAGES)/layout.png: $(PNR_DIR)/final.def scripts/layout_pictures.tcl
	DEF=$< MACRO_VIEWS=$(MACRO_VIEWS) IMAGES=$(IMAGES) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_pictures.tcl > $(PNR_DIR)/pictures.log 2>&1 \
		|| (tail -20 $(PNR_DIR)/pictures.log; exit 1)

