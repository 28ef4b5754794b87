FLOW_BUILD = build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
VIEW_DIR = build/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES = rtl/cseg_pkg.sv $(filter-out rtl/cseg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
MODES = func shift capture mbist tap

# CLOCK GATE TIMING
# The platform's clock gates pass CLK to GCLK only under their enable condition, and the timer
# then drops the rising edge where case analysis holds scan_en at 1, so the registers behind
# them go untimed in shift. The layout reads copies of the sequential libraries without that
# condition, made here from the platform's files; a copy that equals its original fails.
LAYOUT_LIBERTY = $(foreach flavour,LVT RVT,$(foreach corner,SS TT FF,\
    $(FLOW_BUILD)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(LAYOUT_LIBERTY): $(FLOW_BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	@! cmp -s $< $@.new || { echo "no clock gate condition found in $<"; exit 1; }
	mv $@.new $@

FLOW_SETUP = flow/setup.tcl flow/libraries.tcl $(LAYOUT_LIBERTY)

# STAGES
STAGES = 2_1_floorplan 2_2_pins 2_3_power_grid 2_4_scan_insert 3_1_global_place 3_2_scan_stitch 3_3_place 3_4_spares \
    4_1_clock_tree 4_2_scan_restitch 5_1_global_route 5_2_detail_route 5_3_antenna 5_4_fill 6_1_eco 6_2_eco_shift 6_3_eco_setup 6_final
STAGE_DATABASES = $(STAGES:%=$(FLOW_BUILD)/%.odb)
STAGE_STAMPS = $(STAGES:%=$(FLOW_STAMPS)/%.hash)

STAGE_SCRIPT_2_1_floorplan = floorplan
STAGE_SCRIPT_2_2_pins = pins
STAGE_SCRIPT_2_3_power_grid = power_grid
STAGE_SCRIPT_2_4_scan_insert = scan_insert
STAGE_SCRIPT_3_1_global_place = global_place
STAGE_SCRIPT_3_2_scan_stitch = scan_stitch
STAGE_SCRIPT_3_3_place = place
STAGE_SCRIPT_3_4_spares = spares
STAGE_SCRIPT_4_1_clock_tree = clock_tree
STAGE_SCRIPT_4_2_scan_restitch = scan_restitch
STAGE_SCRIPT_5_1_global_route = global_route
STAGE_SCRIPT_5_2_detail_route = detail_route
STAGE_SCRIPT_5_3_antenna = antenna
STAGE_SCRIPT_5_4_fill = fill
STAGE_SCRIPT_6_1_eco = eco
STAGE_SCRIPT_6_2_eco_shift = eco_shift
STAGE_SCRIPT_6_3_eco_setup = eco_setup
STAGE_SCRIPT_6_final = final

STAGE_INPUT_2_1_floorplan = $(FLOW_BUILD)/1_synth.v
STAGE_INPUT_2_2_pins = $(FLOW_BUILD)/2_1_floorplan.odb
STAGE_INPUT_2_3_power_grid = $(FLOW_BUILD)/2_2_pins.odb
STAGE_INPUT_2_4_scan_insert = $(FLOW_BUILD)/2_3_power_grid.odb
STAGE_INPUT_3_1_global_place = $(FLOW_BUILD)/2_4_scan_insert.odb
STAGE_INPUT_3_2_scan_stitch = $(FLOW_BUILD)/3_1_global_place.odb
STAGE_INPUT_3_3_place = $(FLOW_BUILD)/3_2_scan_stitch.odb
STAGE_INPUT_3_4_spares = $(FLOW_BUILD)/3_3_place.odb
STAGE_INPUT_4_1_clock_tree = $(FLOW_BUILD)/3_4_spares.odb
STAGE_INPUT_4_2_scan_restitch = $(FLOW_BUILD)/4_1_clock_tree.odb
STAGE_INPUT_5_1_global_route = $(FLOW_BUILD)/4_2_scan_restitch.odb
STAGE_INPUT_5_2_detail_route = $(FLOW_BUILD)/5_1_global_route.odb
STAGE_INPUT_5_3_antenna = $(FLOW_BUILD)/5_2_detail_route.odb
STAGE_INPUT_5_4_fill = $(FLOW_BUILD)/5_3_antenna.odb
STAGE_INPUT_6_1_eco = $(FLOW_BUILD)/5_4_fill.odb $(FLOW_BUILD)/5_4_fill.spef
STAGE_INPUT_6_2_eco_shift = $(FLOW_BUILD)/6_1_eco.odb $(FLOW_BUILD)/6_1_eco.spef
STAGE_INPUT_6_3_eco_setup = $(FLOW_BUILD)/6_2_eco_shift.odb $(FLOW_BUILD)/6_2_eco_shift.spef
STAGE_INPUT_6_final = $(FLOW_BUILD)/6_3_eco_setup.odb $(FLOW_BUILD)/6_3_eco_setup.spef

STAGE_HOOKS_3_2_scan_stitch = flow/scan.tcl
STAGE_HOOKS_4_2_scan_restitch = flow/scan.tcl

# The chain descriptions come with their stitch stages.
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/3_2_scan_stitch.odb ;
$(FLOW_BUILD)/4_2_scan_chains.txt: $(FLOW_BUILD)/4_2_scan_restitch.odb ;

# HASH STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns when
# its inputs or its settings differ, not when they are merely newer. A SPEF is hashed without
# its *DATE line, which every extraction writes afresh.
define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@for file in $(1); do \
	    test -r $$file || { echo "cannot read $$file"; exit 1; }; \
	    case $$file in \
	        *.spef) hash=$$(set -o pipefail; sed '/^\*DATE /d' $$file | sha256sum) || exit 1; echo "$${hash%% *}  $$file" ;; \
	        *) sha256sum $$file || exit 1 ;; \
	    esac; \
	done > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-stamp-check
flow-stamp-check:

$(FLOW_STAMPS)/synth.hash: flow-stamp-check $(RTL_FILES)
	$(call write_stamp,$(RTL_FILES) tools/synth.tcl flow/libraries.tcl $(SDC_FILES))

.SECONDEXPANSION:
$(STAGE_STAMPS): $(FLOW_STAMPS)/%.hash: flow-stamp-check $$(STAGE_INPUT_$$*) $(LAYOUT_LIBERTY)
	$(call write_stamp,$(STAGE_INPUT_$*) flow/$(STAGE_SCRIPT_$*).tcl $(FLOW_SETUP) $(SDC_FILES) $(STAGE_HOOKS_$*),$(STAGE_SETTINGS_$*))


include tools/tools.mk

# ROUTED PARASITICS
# openroad extracts each routed stage from its DEF as sign-off does, with the platform's rules
# and via resistances. The router's own extraction read about 17% more capacitance a net on the
# release 1.0 layout, and so more hold slack than sign-off found.
ROUTED_SPEFS = $(foreach stage,5_4_fill 6_1_eco 6_2_eco_shift 6_3_eco_setup 6_final,$(FLOW_BUILD)/$(stage).spef)

$(ROUTED_SPEFS): $(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl flow/libraries.tcl
	STAGE=$* RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init -threads 1 \
	    flow/extract.tcl > $(FLOW_BUILD)/$*_extract.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*_extract.log; exit 1; }

# GDS
# The routed DEF with the kit's cell layouts, merged by KLayout under the kit's layer map. The
# memory macros have no layout in the kit and stay empty cells.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach master,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/merge_gds.py
	python3 flow/merge_gds.py --def $(FLOW_BUILD)/6_final.def --top caledonia_seg --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --allow-empty 'fake.*' \
	    --out $@ > $(FLOW_BUILD)/6_final_gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/6_final_gds.log; exit 1; }

# PICTURES
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.odb flow/picture.tcl
	STAGE=6_final QT_QPA_PLATFORM=offscreen RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/6_final_picture.log 2>&1

# The routed block without its wires, every spare cell marked.
$(FLOW_BUILD)/6_final_spares.png: $(FLOW_BUILD)/6_final.odb flow/spares_picture.tcl
	STAGE=6_final QT_QPA_PLATFORM=offscreen RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) \
	    openroad -exit -no_init flow/spares_picture.tcl > $(FLOW_BUILD)/6_final_spares_picture.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/6_final_spares_picture.log; exit 1; }

# HAND-OFF VIEWS
VIEW_CORNER_ss = slow
VIEW_CORNER_tt = typical
VIEW_CORNER_ff = fast
# The check-only mode scan_enable joins the five, so that the chip can time scan_en to every
# SE pin.
VIEW_MODES = $(MODES) scan_enable
VIEWS = $(VIEW_DIR)/caledonia_seg.gds $(VIEW_DIR)/caledonia_seg.lef $(VIEW_DIR)/caledonia_seg.v \
    $(foreach corner,ss tt ff,$(VIEW_DIR)/caledonia_seg_$(corner).lib $(VIEW_DIR)/caledonia_seg_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/caledonia_seg_$(mode).sdc) \
    $(VIEW_DIR)/caledonia_seg_pins.txt $(VIEW_DIR)/caledonia_seg_chains.txt

# The GDS is the one that sign-off judged, copied as it is.
$(VIEW_DIR)/caledonia_seg.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEWS)
	@$(MAKE) --no-print-directory check-views

# VIEW CHECK
# Every view must be there and hold what its kind needs. The check reads whatever VIEW_DIR
# names and builds nothing, so it can be run on a copy.
.PHONY: check-views
check-views:
	@failed=0; problem=; \
	for view in $(VIEWS); do \
	    if [ ! -s $$view ]; then echo "FAIL $$view: missing or empty"; failed=1; continue; fi; \
	    case $$view in \
	        *.gds) cmp -s $$view $(FLOW_BUILD)/6_final.gds || problem="differs from $(FLOW_BUILD)/6_final.gds" ;; \
	        *.lef) grep -q '^MACRO caledonia_seg$$' $$view || problem="no MACRO caledonia_seg" ;; \
	        *.lib) grep -Eq '^ *cell *\(' $$view && grep -Eq '^ *pin *\(' $$view || problem="no cell or pin group" ;; \
	        *.v) grep -Eq '^module caledonia_seg\b' $$view || problem="no module caledonia_seg" ;; \
	        *.spef) grep -q '^\*D_NET ' $$view || problem="no D_NET section" ;; \
	        *_scan_enable.sdc) grep -q '^create_clock ' $$view && ! grep -Eq '^set_case_analysis .*scan_en\b' $$view \
	            || problem="no clock, or scan_en held by case analysis" ;; \
	        *.sdc) grep -q '^create_clock ' $$view || problem="no clock" ;; \
	        *_pins.txt) grep -Eq '^scan_in\[0\] +west ' $$view || problem="no scan_in[0] on the west edge" ;; \
	        *_chains.txt) grep -q '^count chains 16$$' $$view || problem="no count of 16 chains" ;; \
	    esac; \
	    if [ -n "$$problem" ]; then echo "FAIL $$view: $$problem"; failed=1; problem=; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "VIEWS FAIL"; exit 1; fi; \
	echo "VIEWS PASS: $(words $(VIEWS)) views in $(VIEW_DIR)"

# RELEASED LAYOUT
# A later metal fix edits the released layout as make rebuilds it, which must be the signed-off
# DEF and netlist byte for byte. Their hashes are filled in here at each release, release
# 1.7's from its recording run r35.
RELEASE_DEF_SHA256 = be621350a19af223576e2c68318521031a0bc14ba5add3207a38d985d3906b13
RELEASE_NETLIST_SHA256 = 0a2411328f89f4d0ef934fb31115a04af44d5a0c90e49f38069db2cca8afae63

.PHONY: release-hashes
release-hashes: $(FLOW_BUILD)/6_final.odb
	sha256sum $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v
	@failed=0; \
	for pair in "$(RELEASE_DEF_SHA256) $(FLOW_BUILD)/6_final.def" "$(RELEASE_NETLIST_SHA256) $(FLOW_BUILD)/6_final.v"; do \
	    set -- $$pair; \
	    if [ $$# -ne 2 ]; then echo "FAIL $$1: no release hash recorded in flow/flow.mk"; failed=1; \
	    elif ! echo "$$1  $$2" | sha256sum --check --status; then echo "FAIL $$2: not the released file ($$1)"; failed=1; \
	    else echo "PASS $$2: the released file"; fi; \
	done; \
	exit $$failed

# TARGETS
.PHONY: flow-synth flow-floorplan flow-place flow-route flow-gds views flow-ir flow-ci check-floorplan check-floorplan-fails flow-picture flow-report signoff-early equivalence
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_3_power_grid.odb
flow-ci: $(FLOW_BUILD)/3_4_spares.odb
flow-place: $(FLOW_BUILD)/3_4_spares.odb
flow-route: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
flow-gds: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/6_final_spares.png $(FLOW_BUILD)/6_final.spef
flow-ir: $(FLOW_BUILD)/ir_drop.log

# The spare stage's layout, with its spare figures beside the floorplan's.
check-floorplan: $(FLOW_BUILD)/3_4_spares.odb
	PLACED_DEF=$(FLOW_BUILD)/3_4_spares.def SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt SYNTH_NETLIST=$(FLOW_BUILD)/1_synth.v \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-spares SIGNOFF_DEF=$(FLOW_BUILD)/3_4_spares.def

# The check must fail on a layout that breaks the floorplan, and name what it breaks.
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	! PLACED_DEF=tests/cases/bad_floorplan.def SCAN_CHAINS=tests/cases/bad_scan_chains.txt \
	    SYNTH_NETLIST=tests/cases/bad_synth.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_fails.log 2>&1
	@for item in "utilization at synthesis" "orientation u_stage_b1_lo" "macro halos" "pins packets" \
	    "packet byte order" "scan chain balance" "signal wires above M7"; do \
	    grep -q "^FAIL $$item " $(FLOW_BUILD)/check_floorplan_fails.log || { echo "not failed: $$item"; exit 1; }; \
	done
	grep -E '^(FAIL|check_floorplan)' $(FLOW_BUILD)/check_floorplan_fails.log

flow-picture: $(FLOW_BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

REPORT_STAGE = 6_final

flow-report: $(FLOW_BUILD)/$(REPORT_STAGE).odb
	for mode in $(MODES); do \
	    STAGE=$(REPORT_STAGE) MODE=$$mode RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) openroad -exit -no_init -threads 8 \
	        flow/report_modes.tcl > $(FLOW_BUILD)/report_$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/report_$$mode.log; exit 1; }; \
	    grep -E '^mode ' $(FLOW_BUILD)/report_$$mode.log; \
	done

signoff-early: $(FLOW_BUILD)/3_4_spares.odb
	signoff run signoff/caledonia_seg.toml --early $(FLOW_BUILD)/3_4_spares.def --out build/signoff-early

equivalence: $(EQUIVALENCE_DIR)/pass
