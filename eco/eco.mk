# RELEASE 1.2 ECO
# Release 1.1's sources, flow and database stay as they are. The ECO patches a copy of the
# sources, synthesizes it, and edits release 1.1's final database in its own build folder.
ECO_BUILD = build/eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv tb/cells/*.sv)) tb/README.rst model/caledonia_model.py
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_SOURCE)/%)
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

# LAYOUT LIBRARIES
# The clock-gate Liberty copies of release 1.1's layout, for the sessions that edit it.
ECO_LIBERTY = $(LAYOUT_LIBERTY:$(FLOW_BUILD)/%=$(ECO_BUILD)/%)

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_LIBERTY): $(ECO_BUILD)/liberty/%: $(FLOW_BUILD)/liberty/%
	@mkdir -p $(@D)
	cp $< $@
endif

# The ECO's stages stay out where release 1.1's rules serve the ECO's folder (FLOW_BUILD set
# to it), for its views and own checks.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
# SYNTHESIS OF THE PATCHED COPY
$(ECO_STAMPS)/synth.hash: flow-stamp-check $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_RTL_FILES) tools/synth.tcl flow/libraries.tcl $(SDC_FILES))

# CHANGED CONES
# Registers whose inputs the patch changes, found by simulating release 1.1's final netlist and
# the patched synthesis on the same random values, and the gates that feed them.
ECO_CONE_LIBRARIES = $(foreach flavour,LVT SLVT RVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_*.lib.gz) \
    $(foreach group,AO OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))) \
    $(foreach flavour,LVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
    $(foreach master,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

$(ECO_STAMPS)/cones.hash: flow-stamp-check $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v eco/cones.tcl
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(FLOW_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v eco/cones.tcl)

$(ECO_BUILD)/cones.txt: $(ECO_STAMPS)/cones.hash
	$(PINNED) tclsh eco/cones.tcl $(FLOW_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v $@.new $(ECO_CONE_LIBRARIES) \
	    > $(ECO_BUILD)/cones.log 2>&1 || { tail -20 $(ECO_BUILD)/cones.log; exit 1; }
	mv $@.new $@
	grep -E '^(cones|  )' $(ECO_BUILD)/cones.log

# LAYOUT EDIT
# The cones go into release 1.1's routed database, then hold is repaired on the extracted
# wires, mode by mode, until no end misses; the final database and its views follow.
ECO_LAYOUT_INPUTS = eco/layout.tcl $(FLOW_SETUP:$(FLOW_BUILD)/%=$(ECO_BUILD)/%) $(SDC_FILES)

$(ECO_STAMPS)/7_1_eco_insert.hash: flow-stamp-check $(ECO_BUILD)/cones.txt $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/4_2_scan_chains.txt eco/insert.tcl $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_BUILD)/cones.txt $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/4_2_scan_chains.txt eco/insert.tcl $(ECO_LAYOUT_INPUTS))

$(ECO_STAMPS)/7_2_eco_repair.hash: flow-stamp-check $(ECO_BUILD)/7_1_eco_insert.odb $(ECO_BUILD)/7_1_eco_insert.spef eco/repair.tcl flow/extract.tcl $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_BUILD)/7_1_eco_insert.odb $(ECO_BUILD)/7_1_eco_insert.spef eco/repair.tcl flow/extract.tcl $(ECO_LAYOUT_INPUTS))

$(ECO_STAMPS)/6_final.hash: flow-stamp-check $(ECO_BUILD)/7_2_eco_repair.odb eco/final.tcl $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(ECO_BUILD)/7_2_eco_repair.odb eco/final.tcl $(ECO_LAYOUT_INPUTS))

$(ECO_BUILD)/7_1_eco_insert.spef: $(ECO_BUILD)/7_1_eco_insert.odb flow/extract.tcl flow/libraries.tcl
	STAGE=7_1_eco_insert RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init -threads 1 \
	    flow/extract.tcl > $(ECO_BUILD)/7_1_eco_insert_extract.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_eco_insert_extract.log; exit 1; }
endif

# RESULTS
# The views, GDS, picture and final SPEF come from release 1.1's own rules, run on this folder.
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_VIEW_DIR) \
    -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/4_2_scan_chains.txt

.PHONY: eco eco-layout eco-views
eco-layout: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_eco.png
	$(ECO_MAKE) flow-gds

# The routed block with the ECO's cells marked.
$(ECO_BUILD)/6_final_eco.png: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/cones.txt eco/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init eco/picture.tcl \
	    > $(ECO_BUILD)/6_final_eco_picture.log 2>&1 || { tail -5 $(ECO_BUILD)/6_final_eco_picture.log; exit 1; }

eco-views: eco-layout
	$(ECO_MAKE) views

eco: eco-views

include tools/eco.mk

# RELEASE 1.1
# The ECO edits release 1.1's database as make rebuilds it, which must be the routed DEF of
# run r14 byte for byte.
RELEASE_11_DEF_SHA256 = 3a99db6dba060c00a58430273b3cb6a44325382389485abf84f8e44a13be70b2

.PHONY: eco-base-def
eco-base-def: $(FLOW_BUILD)/6_final.odb
	@echo "$(RELEASE_11_DEF_SHA256)  $(FLOW_BUILD)/6_final.def" | sha256sum --check --quiet \
	    || { echo "FAIL $(FLOW_BUILD)/6_final.def is not release 1.1's (run r14)"; exit 1; }
	@echo "release 1.1 DEF: $(FLOW_BUILD)/6_final.def is run r14's"

# PATHS THROUGH THE ECO'S REGISTERS
# Worst setup at SS and hold at FF into and out of each changed or new register, in func and
# shift, on the sign-off command's parasitics of the ECO's layout.
ECO_PATHS = build/eco/own/paths

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS)
	@for mode in func shift; do for corner in SS FF; do \
	    SIGNOFF_DEF=$(ECO_BUILD)/6_final.def SPEF=build/signoff/caledonia_seg-eco/parasitics/$$corner.spef \
	        CONES=$(ECO_BUILD)/cones.txt LIBERTY_DIR=$(ECO_BUILD)/liberty MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(OWN_PINNED) openroad -exit -no_init -threads 1 eco/report_new_paths.tcl > $(ECO_PATHS)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    grep -E '^(path|NEW PATHS FAIL)' $(ECO_PATHS)/$${mode}_$$corner.log; \
	    grep -q '^NEW PATHS DONE' $(ECO_PATHS)/$${mode}_$$corner.log || { tail -3 $(ECO_PATHS)/$${mode}_$$corner.log; failed=1; }; \
	done; done; \
	exit $$failed

# FIGURES OF THE ECO
# The flow's hold against sign-off's on the ECO's final layout in func and shift at FF, and the
# paths through its registers.
.PHONY: eco-figures
eco-figures:
	@status=0; \
	for mode in func shift; do \
	    $(MAKE) --no-print-directory hold-compare FLOW_BUILD=$(ECO_BUILD) OWN_BUILD=$(ECO_BUILD)/own HOLD_MODE=$$mode HOLD_CORNER=FF || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	exit $$status

# RELEASE 1.1 AGAINST 1.2
# The sign-off figures of two reports side by side: by default release 1.1's own sign-off
# (make signoff LEVEL=base) and the ECO's.
FIGURES_BEFORE ?= build/signoff/caledonia_seg/report.json
FIGURES_AFTER ?= build/signoff/caledonia_seg-eco/report.json

.PHONY: release-figures
release-figures:
	@tclsh scripts/release_figures.tcl $(FIGURES_BEFORE) $(FIGURES_AFTER) | tee build/release_figures.txt; \
	    grep -q '^RELEASE FIGURES DONE' build/release_figures.txt
