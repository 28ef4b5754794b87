# RELEASE 1.4 ECO
# Release 1.3's rules serve the ECO's folder too, for its views (FLOW_BUILD set to it), and
# then these stay out.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(GATESYN) tools/synth.tcl $(ECO_BUILD) constraints/flow.sdc $(ECO_RTL_FILES) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/synth.log

$(ECO_BUILD)/7_1_eco_spares.odb: $(ECO_STAMPS)/7_1_eco_spares.hash $(ECO_LIBERTY)
	BASE_DIR=$(FLOW_BUILD) HOLD_ENDS=$(ECO_BUILD)/hold_ends.txt RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) \
	    $(LAYPNR) -exit eco/spares.tcl > $(ECO_BUILD)/7_1_eco_spares.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_eco_spares.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/7_1_eco_spares.log

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/6_final.hash
	RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(LAYPNR) -exit eco/final.tcl \
	    > $(ECO_BUILD)/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final.log; exit 1; }
	sh tools/check_log.sh $(ECO_BUILD)/6_final.log
endif
