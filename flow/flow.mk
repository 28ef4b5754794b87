FLOW_BUILD = build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES = rtl/cseg_pkg.sv $(filter-out rtl/cseg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
FLOW_SETUP = flow/setup.tcl flow/libraries.tcl

# STAGES
STAGES = 2_1_floorplan 2_2_pins 2_3_power_grid 2_4_scan_insert 3_1_global_place 3_2_scan_stitch 3_3_place
STAGE_DATABASES = $(STAGES:%=$(FLOW_BUILD)/%.odb)
STAGE_STAMPS = $(STAGES:%=$(FLOW_STAMPS)/%.hash)

STAGE_SCRIPT_2_1_floorplan = floorplan
STAGE_SCRIPT_2_2_pins = pins
STAGE_SCRIPT_2_3_power_grid = power_grid
STAGE_SCRIPT_2_4_scan_insert = scan_insert
STAGE_SCRIPT_3_1_global_place = global_place
STAGE_SCRIPT_3_2_scan_stitch = scan_stitch
STAGE_SCRIPT_3_3_place = place

STAGE_INPUT_2_1_floorplan = $(FLOW_BUILD)/1_synth.v
STAGE_INPUT_2_2_pins = $(FLOW_BUILD)/2_1_floorplan.odb
STAGE_INPUT_2_3_power_grid = $(FLOW_BUILD)/2_2_pins.odb
STAGE_INPUT_2_4_scan_insert = $(FLOW_BUILD)/2_3_power_grid.odb
STAGE_INPUT_3_1_global_place = $(FLOW_BUILD)/2_4_scan_insert.odb
STAGE_INPUT_3_2_scan_stitch = $(FLOW_BUILD)/3_1_global_place.odb
STAGE_INPUT_3_3_place = $(FLOW_BUILD)/3_2_scan_stitch.odb

# HASH STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns when
# its inputs differ, not when they are merely newer.
define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-stamp-check
flow-stamp-check:

$(FLOW_STAMPS)/synth.hash: flow-stamp-check $(RTL_FILES)
	$(call write_stamp,$(RTL_FILES) tools/synth.tcl flow/libraries.tcl $(SDC_FILES))

.SECONDEXPANSION:
$(STAGE_STAMPS): $(FLOW_STAMPS)/%.hash: flow-stamp-check $$(STAGE_INPUT_$$*)
	$(call write_stamp,$(STAGE_INPUT_$*) flow/$(STAGE_SCRIPT_$*).tcl $(FLOW_SETUP) $(SDC_FILES))


include tools/tools.mk

# TARGETS
.PHONY: flow-synth flow-floorplan flow-place flow-ci check-floorplan check-floorplan-fails flow-picture flow-report signoff-early equivalence
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_3_power_grid.odb
flow-ci: $(FLOW_BUILD)/3_2_scan_stitch.odb
flow-place: $(FLOW_BUILD)/3_3_place.odb

check-floorplan: $(FLOW_BUILD)/3_3_place.odb
	PLACED_DEF=$(FLOW_BUILD)/3_3_place.def SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt SYNTH_NETLIST=$(FLOW_BUILD)/1_synth.v \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a layout that breaks the floorplan.
check-floorplan-fails:
	! PLACED_DEF=tests/cases/bad_floorplan.def SCAN_CHAINS=tests/cases/bad_scan_chains.txt \
	    SYNTH_NETLIST=tests/cases/bad_synth.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init scripts/check_floorplan.tcl

flow-picture: $(FLOW_BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

MODES = func shift capture mbist tap

flow-report: $(FLOW_BUILD)/3_3_place.odb
	for mode in $(MODES); do \
	    MODE=$$mode RESULT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) taskset -c 0-7 openroad -exit -no_init -threads 8 \
	        flow/report_modes.tcl > $(FLOW_BUILD)/report_$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/report_$$mode.log; exit 1; }; \
	    grep -E '^mode ' $(FLOW_BUILD)/report_$$mode.log; \
	done

signoff-early: $(FLOW_BUILD)/3_3_place.odb
	signoff run signoff/caledonia_seg.toml --early $(FLOW_BUILD)/3_3_place.def --out build/signoff-early

equivalence: $(EQUIVALENCE_DIR)/pass
