# RELEASE 1.4 ECO
# Release 1.3's sources, flow and database stay as they are. The ECO patches a copy of the
# sources, synthesizes it, and rewires release 1.3's spare cells in its final database, in
# a build folder of its own.
ECO_BUILD = build/eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch
# The sub-makes of the ECO's sign-off set RTL_FILES to the copy, so the copy's own list is
# taken from rtl/ directly.
ECO_BASE_RTL = rtl/cseg_pkg.sv $(filter-out rtl/cseg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_COPIED = $(ECO_BASE_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv)) tb/README.rst model/caledonia_model.py
ECO_RTL_FILES = $(ECO_BASE_RTL:%=$(ECO_SOURCE)/%)
ECO_CONFIG = signoff/caledonia_seg_eco.toml

# PATCHED COPY
$(ECO_STAMPS)/src.hash: flow-stamp-check $(ECO_COPIED) $(ECO_PATCHES)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

.PHONY: eco-src
eco-src: $(ECO_SOURCE)/applied

# PATCHED MODEL
.PHONY: eco-test-model
eco-test-model: $(ECO_SOURCE)/applied
	@$(MODEL_PYTHON) -c 'import pytest' 2> /dev/null || $(MODEL_PYTHON) -m pip install -q pytest
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider eco/test_model_eco.py

# RELEASE 1.3
# The ECO edits release 1.3's database as make rebuilds it, which must be the routed DEF of
# runs r20 and r21 byte for byte. The check runs before any edit.
RELEASE_13_DEF_SHA256 = 1985ed4b500ed1569248da63338db92785acf688dcd627a1522b41322056cba4

$(ECO_BUILD)/base_def.checked: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)
	@echo "$(RELEASE_13_DEF_SHA256)  $(FLOW_BUILD)/6_final.def" | sha256sum --check --quiet \
	    || { echo "FAIL $(FLOW_BUILD)/6_final.def is not release 1.3's (runs r20 and r21)"; exit 1; }
	sha256sum $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v > $@
	@echo "release 1.3 DEF: $(FLOW_BUILD)/6_final.def is that of runs r20 and r21"

.PHONY: eco-base-def
eco-base-def: $(ECO_BUILD)/base_def.checked

# LAYOUT LIBRARIES
# The clock-gate Liberty copies of release 1.3's layout, for the sessions that edit it.
ECO_LIBERTY = $(LAYOUT_LIBERTY:$(FLOW_BUILD)/%=$(ECO_BUILD)/%)

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_LIBERTY): $(ECO_BUILD)/liberty/%: $(FLOW_BUILD)/liberty/%
	@mkdir -p $(@D)
	cp $< $@
endif

# The ECO's stages stay out where release 1.3's rules serve the ECO's folder (FLOW_BUILD set
# to it), for its views and own checks.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
# SYNTHESIS OF THE PATCHED COPY
# The reference of the equivalence check. The layout takes nothing from it.
$(ECO_STAMPS)/synth.hash: flow-stamp-check $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_RTL_FILES) tools/synth.tcl flow/libraries.tcl $(SDC_FILES))

# LAYOUT EDIT
# Spare cells of release 1.3's routed database take the change, new registers join the scan
# chains, and ends under the hold margin take spare delay cells; only the changed nets are
# routed again. The final database, its SPEF and views follow.
ECO_LAYOUT_INPUTS = eco/layout.tcl $(FLOW_SETUP:$(FLOW_BUILD)/%=$(ECO_BUILD)/%) $(SDC_FILES)

# Release 1.3's hold ends under the margin at FF, in func and shift, and their setup slack at
# SS, each in a one-corner session on release 1.3's extraction.
ECO_ENDS_RUN = SIGNOFF_DEF=$(FLOW_BUILD)/6_final.def SPEF=$(FLOW_BUILD)/6_final.spef LIBERTY_DIR=$(ECO_BUILD)/liberty \
    PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init -threads 1 eco/hold_ends.tcl

$(ECO_BUILD)/hold_ends.txt: $(ECO_BUILD)/base_def.checked $(FLOW_BUILD)/6_final.spef eco/hold_ends.tcl $(ECO_LIBERTY)
	for mode in func shift; do \
	    MODE=$$mode CORNER=FF $(ECO_ENDS_RUN) > $(ECO_BUILD)/hold_ends_$${mode}_FF.log 2>&1 & \
	done; wait
	for mode in func shift; do grep -q '^HOLD ENDS DONE' $(ECO_BUILD)/hold_ends_$${mode}_FF.log || { tail -3 $(ECO_BUILD)/hold_ends_$${mode}_FF.log; exit 1; }; done
	grep -h '^end ' $(ECO_BUILD)/hold_ends_func_FF.log $(ECO_BUILD)/hold_ends_shift_FF.log | sort -u -k2,2 > $@.ends
	ENDS=$@.ends MODE=func CORNER=SS $(ECO_ENDS_RUN) > $(ECO_BUILD)/hold_ends_func_SS.log 2>&1 || { tail -3 $(ECO_BUILD)/hold_ends_func_SS.log; exit 1; }
	grep -q '^HOLD ENDS DONE' $(ECO_BUILD)/hold_ends_func_SS.log
	cat $@.ends > $@.new && grep '^setup ' $(ECO_BUILD)/hold_ends_func_SS.log >> $@.new && mv $@.new $@
	grep -h '^ends ' $(ECO_BUILD)/hold_ends_*.log

$(ECO_STAMPS)/7_1_eco_spares.hash: flow-stamp-check $(ECO_BUILD)/base_def.checked $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/hold_ends.txt \
    $(FLOW_BUILD)/4_2_scan_chains.txt eco/spares.tcl $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_BUILD)/base_def.checked $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/hold_ends.txt $(FLOW_BUILD)/4_2_scan_chains.txt eco/spares.tcl $(ECO_LAYOUT_INPUTS))

$(ECO_STAMPS)/6_final.hash: flow-stamp-check $(ECO_BUILD)/7_1_eco_spares.odb $(ECO_BUILD)/7_1_eco_spares.spef eco/final.tcl $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_BUILD)/7_1_eco_spares.odb $(ECO_BUILD)/7_1_eco_spares.spef eco/final.tcl $(ECO_LAYOUT_INPUTS))

$(ECO_BUILD)/7_1_eco_spares.spef: $(ECO_BUILD)/7_1_eco_spares.odb flow/extract.tcl flow/libraries.tcl
	STAGE=7_1_eco_spares RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init -threads 1 \
	    flow/extract.tcl > $(ECO_BUILD)/7_1_eco_spares_extract.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_eco_spares_extract.log; exit 1; }

$(ECO_BUILD)/4_2_scan_chains.txt: $(ECO_BUILD)/7_1_eco_spares.odb ;
endif

# RESULTS
# The SPEF, GDS, pictures and views come from release 1.3's own rules, run on this folder.
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_VIEW_DIR) \
    -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/4_2_scan_chains.txt

# Release 1.3's rules take the final database as given (-o), so they would keep results of
# an older one: those are removed whenever the final database is remade.
$(ECO_BUILD)/results.cleared: $(ECO_BUILD)/6_final.odb
	rm -rf $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.png $(ECO_BUILD)/6_final_spares.png $(ECO_VIEW_DIR)
	touch $@

.PHONY: eco eco-layout eco-views
eco-layout: $(ECO_BUILD)/results.cleared $(ECO_BUILD)/6_final_eco.png
	$(ECO_MAKE) flow-gds

# The routed block with the used spares and the ECO's nets marked.
$(ECO_BUILD)/6_final_eco.png: $(ECO_BUILD)/6_final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init eco/picture.tcl \
	    > $(ECO_BUILD)/6_final_eco_picture.log 2>&1 || { tail -5 $(ECO_BUILD)/6_final_eco_picture.log; exit 1; }

eco-views: eco-layout
	$(ECO_MAKE) views

# The patched copy's synthesis is the equivalence reference of the ECO's sign-off.
eco: eco-views eco-src $(ECO_BUILD)/1_synth.v

include tools/eco.mk

# PATHS THROUGH THE FIX
# Worst setup at SS and hold at FF through each used spare, in func and shift, on the sign-off
# command's parasitics of the ECO's layout.
ECO_SIGNOFF_OUT = build/signoff/caledonia_seg-eco
ECO_PATHS = $(ECO_BUILD)/own/paths

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS)
	@for mode in func shift; do for corner in SS FF; do \
	    SIGNOFF_DEF=$(ECO_BUILD)/6_final.def SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef \
	        RECORD=$(ECO_BUILD)/7_1_eco_spares.txt LIBERTY_DIR=$(ECO_BUILD)/liberty MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(OWN_PINNED) openroad -exit -no_init -threads 1 eco/report_new_paths.tcl > $(ECO_PATHS)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    grep -E '^(worst|NEW PATHS FAIL)' $(ECO_PATHS)/$${mode}_$$corner.log; \
	    grep -q '^NEW PATHS DONE' $(ECO_PATHS)/$${mode}_$$corner.log || { tail -3 $(ECO_PATHS)/$${mode}_$$corner.log; failed=1; }; \
	done; done; \
	exit $$failed

# HOLD ENDS UNDER THE MARGIN
# Ends under the flow's 3.5 ps hold margin at FF in each mode, counted from the sign-off
# command's own timing tables of release 1.3 (LEVEL=base) and of the ECO. A missing table fails.
HOLD_ENDS_REPORTS ?= build/signoff/caledonia_seg $(ECO_SIGNOFF_OUT)

.PHONY: eco-hold-ends
eco-hold-ends:
	@failed=0; \
	for report in $(HOLD_ENDS_REPORTS); do for mode in func shift capture mbist tap scan_enable; do \
	    table=$$report/timing/$$mode/FF/sta.tsv; \
	    if [ ! -s $$table ]; then echo "FAIL hold ends: no table $$table"; failed=1; continue; fi; \
	    awk -F'\t' -v report=$$report -v mode=$$mode '$$1 == "slack" && $$2 == "min" { ends++; if ($$5 + 0 < 0.0035) under++ } \
	        END { if (!ends) { print "FAIL hold ends: no hold slack in " report " " mode; exit 1 } \
	              printf "hold ends %s %s FF: %d of %d under 3.5 ps\n", report, mode, under, ends }' $$table || failed=1; \
	done; done; \
	exit $$failed

# FIGURES OF THE ECO
# The flow's hold against sign-off's on the ECO's final layout in func and shift at FF, the
# paths through its cells and the hold ends under the margin.
.PHONY: eco-figures
eco-figures:
	@status=0; \
	for mode in func shift; do \
	    $(MAKE) --no-print-directory hold-compare FLOW_BUILD=$(ECO_BUILD) OWN_BUILD=$(ECO_BUILD)/own HOLD_MODE=$$mode HOLD_CORNER=FF \
	        SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory eco-hold-ends HOLD_ENDS_REPORTS=$(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

# PLAN TABLES
# The plan's tables of the spares that the fix uses come from the edit's record. The
# generated file is committed with the plan.
.PHONY: eco-spare-table
eco-spare-table: $(ECO_BUILD)/7_1_eco_spares.odb
	tclsh eco/spare_table.tcl $(ECO_BUILD)/7_1_eco_spares.txt doc/eco_spares.rst
