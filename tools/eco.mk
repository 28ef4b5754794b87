# RELEASE 1.2 ECO
# Release 1.1's rules serve the ECO's folder too, for its views (FLOW_BUILD set to it), and
# then these stay out.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(GATESYN) tools/synth.tcl $(ECO_BUILD) constraints/flow.sdc $(ECO_RTL_FILES) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/synth.log

$(ECO_BUILD)/7_1_eco_insert.odb: $(ECO_STAMPS)/7_1_eco_insert.hash
	BASE_DIR=$(FLOW_BUILD) CONES=$(ECO_BUILD)/cones.txt RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) \
	    $(LAYPNR) -exit eco/insert.tcl > $(ECO_BUILD)/7_1_eco_insert.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_eco_insert.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/7_1_eco_insert.log

# Rounds of hold repair, each in func and then in shift on the extraction of the stage before,
# until a round finds no end that misses. The last repaired stage becomes 7_2_eco_repair.
$(ECO_BUILD)/7_2_eco_repair.odb: $(ECO_STAMPS)/7_2_eco_repair.hash
	HOLD_REPAIR_ARGS="-hold_missed_only" RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PINNED="$(PINNED)" LAYPNR="$(LAYPNR)" \
	    sh tools/eco_repair.sh 7_1_eco_insert 7_2_eco_repair

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/6_final.hash
	RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(LAYPNR) -exit eco/final.tcl \
	    > $(ECO_BUILD)/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/6_final.log
endif
