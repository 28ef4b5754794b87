SHELL = /bin/bash
.DEFAULT_GOAL = all

include flow/flow.mk
include tools/sim.mk
include model/model.mk

# CORE CLOCK
# The own-check benches run the core clock at the design's period.
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
$(if $(CORE_PERIOD_NS),,$(error no core clock period in design.json))

# BUILD
.PHONY: all
all: flow-gds views

# SIGN-OFF
.PHONY: signoff release signoff-ci bench path-report port-slack count-cells scan-enable
# The sign-off command and the project's own checks all run, and the target fails if any
# of them failed. RECORD=1 writes the run's figures to runs/signoff.csv, to be committed
# after a change that moves them. The release target adds the command's release bars, under
# which nothing may be open.
SIGNOFF_CORES = 8
SIGNOFF_FAILED = $(OWN_BUILD)/signoff.failed
SIGNOFF_CONFIG = signoff/caledonia_seg.toml
SIGNOFF_OUT = build/signoff/caledonia_seg
SUB_MAKE = $(MAKE) --no-print-directory

# Each step is a recipe line of its own, with failures collected in a file. make -n runs
# every line that calls make, so the sign-off command must not share one with them.
signoff: flow-gds views
	@mkdir -p $(OWN_BUILD) && rm -f $(SIGNOFF_FAILED)
	$(SUB_MAKE) xcheck-rtl || echo xcheck-rtl >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) rate-sweep || echo rate-sweep >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) $(if $(RELEASE),--release) || echo signoff >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) path-report || echo path-report >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) port-slack || echo port-slack >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) count-cells || echo count-cells >> $(SIGNOFF_FAILED)
	$(SUB_MAKE) scan-enable || echo scan-enable >> $(SIGNOFF_FAILED)
	$(if $(RELEASE),$(SUB_MAKE) release-hashes || echo release-hashes >> $(SIGNOFF_FAILED))
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "FAILED: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# The command compares a release with the recorded figures and records none itself, so a
# figure that moved is recorded by an ordinary run first. A release also checks that the final
# DEF and netlist are those whose hashes the record run left in flow/flow.mk.
release:
	$(if $(RECORD),$(error a release run records no figures: run make signoff RECORD=1 first))
	$(MAKE) --no-print-directory signoff RELEASE=1

SIGNOFF_CI_OUT ?= build/signoff-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff-bench

# WORST PATHS BY CLASS
# Register, macro-output and macro-input paths of func at SS on the sign-off command's own
# parasitics, so that the figures sit beside its report.
path-report:
	@mkdir -p $(OWN_BUILD)/paths
	SIGNOFF_DEF=$(FLOW_BUILD)/6_final.def SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef MODE=func CORNER=SS \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/report_paths.tcl \
	    > $(OWN_BUILD)/paths/func_SS.log 2>&1; \
	    status=$$?; grep -E '^(path|FAIL)' $(OWN_BUILD)/paths/func_SS.log; \
	    [ $$status -eq 0 ] && grep -q '^PATHS DONE' $(OWN_BUILD)/paths/func_SS.log

# FAILING SETUP ENDS BY UNIT
# Setup ends that fail at SS in func on the placed layout, before the clock tree and its timing
# repair, by unit and path class, with wires estimated from placement. They show what synthesis
# and placement left for the repair.
UNITS_DEF ?= $(FLOW_BUILD)/3_3_place.def
UNITS_LOG = $(OWN_BUILD)/units/$(basename $(notdir $(UNITS_DEF))).log

.PHONY: failing-units
failing-units: $(FLOW_BUILD)/3_3_place.odb
	@mkdir -p $(OWN_BUILD)/units
	@SIGNOFF_DEF=$(UNITS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OWN_PINNED) openroad -exit -no_init -threads 4 \
	    scripts/report_failing_units.tcl > $(UNITS_LOG) 2>&1; \
	    status=$$?; grep -E '^(layout|count|unit|  register|FAIL)' $(UNITS_LOG); \
	    [ $$status -eq 0 ] && grep -q '^FAILING UNITS DONE' $(UNITS_LOG)

# PORT SLACK BY GROUP
# The worst setup and hold slack from and to each port group in func, at SS and FF on the
# sign-off command's own parasitics, with the constraints' port delays.
PORT_SLACK_CORNERS = SS FF

.PHONY: port-slack
port-slack:
	@mkdir -p $(OWN_BUILD)/ports
	@failed=0; \
	for corner in $(PORT_SLACK_CORNERS); do \
	    SIGNOFF_DEF=$(FLOW_BUILD)/6_final.def SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef MODE=func CORNER=$$corner \
	        PLATFORM_DIR=$(PLATFORM_DIR) $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/report_port_slack.tcl \
	        > $(OWN_BUILD)/ports/func_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(port|FAIL)' $(OWN_BUILD)/ports/func_$$corner.log; \
	    grep -q '^PORT SLACK DONE' $(OWN_BUILD)/ports/func_$$corner.log || failed=1; \
	done; \
	exit $$failed

# SCAN ENABLE PATHS
# scan_en to every SE pin of the scan flops and clock gates in the scan_enable mode, at SS and
# FF on the sign-off command's own parasitics. Every pin must have a setup and a hold check
# from scan_en, and the worst of each is given by class.
SCAN_ENABLE_CORNERS = SS FF

scan-enable:
	@mkdir -p $(OWN_BUILD)/scan_enable
	@failed=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    SIGNOFF_DEF=$(FLOW_BUILD)/6_final.def SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner \
	        PLATFORM_DIR=$(PLATFORM_DIR) $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/report_scan_enable.tcl \
	        > $(OWN_BUILD)/scan_enable/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(count|slack|SCAN ENABLE)' $(OWN_BUILD)/scan_enable/$$corner.log; \
	    grep -q '^SCAN ENABLE DONE' $(OWN_BUILD)/scan_enable/$$corner.log || failed=1; \
	done; \
	exit $$failed

# CELLS BY CLASS
# Every cell of the final layout by the stage that added it and the paths it sits on, and the
# hold buffers on each scan segment. The classes must add up to the placed cells.
COUNT_SYNTH ?= $(FLOW_BUILD)/1_synth.v

count-cells:
	@mkdir -p $(OWN_BUILD)/cell_count
	@SIGNOFF_DEF=$(FLOW_BUILD)/6_final.def SYNTH_NETLIST=$(COUNT_SYNTH) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init scripts/count_cells.tcl > $(OWN_BUILD)/cell_count/count_cells.log 2>&1; \
	    status=$$?; grep -E '^(CLASS|TOTAL|UTILIZATION|SPARE_USE|HOLD_PER_SEGMENT|SEGMENT_CLOCK|FAIL|COUNT CELLS)' $(OWN_BUILD)/cell_count/count_cells.log; \
	    [ $$status -eq 0 ] && grep -q '^COUNT CELLS PASS' $(OWN_BUILD)/cell_count/count_cells.log

# FIGURES OF TWO RELEASES
# The sign-off figures of an earlier release's report (FIGURES_BEFORE) beside this one's.
FIGURES_AFTER ?= $(SIGNOFF_OUT)/report.json

.PHONY: release-figures
release-figures:
	$(if $(FIGURES_BEFORE),,$(error FIGURES_BEFORE must name the earlier release's report.json))
	@mkdir -p $(OWN_BUILD)
	@tclsh scripts/release_figures.tcl $(FIGURES_BEFORE) $(FIGURES_AFTER) | tee $(OWN_BUILD)/release_figures.txt; \
	    grep -q '^RELEASE FIGURES DONE' $(OWN_BUILD)/release_figures.txt

# HOLD SLACK ON TWO EXTRACTIONS
# Hold slack of every endpoint of a routed stage on the flow's SPEF against the sign-off
# command's, in one mode at one corner. The flow's Liberty copies drop the clock gates' when
# condition on CLK to GCLK, as the sign-off command does, so that gated registers stay timed
# while scan_en is held at 1. With ESTIMATE, the slack that a routed hold repair expected at
# each end is set beside the reference too.
HOLD_MODE ?= shift
HOLD_CORNER ?= FF
HOLD_STAGE ?= 6_final
HOLD_REFERENCE ?= $(SIGNOFF_OUT)/parasitics/$(HOLD_CORNER).spef
HOLD_LOG = $(OWN_BUILD)/hold_compare/$(HOLD_STAGE)_$(HOLD_MODE)_$(HOLD_CORNER).log

.PHONY: hold-compare
hold-compare:
	@mkdir -p $(OWN_BUILD)/hold_compare
	@SIGNOFF_DEF=$(FLOW_BUILD)/$(HOLD_STAGE).def FLOW_SPEF=$(FLOW_BUILD)/$(HOLD_STAGE).spef \
	    REFERENCE_SPEF=$(HOLD_REFERENCE) LIBERTY_DIR=$(FLOW_BUILD)/liberty ESTIMATE=$(ESTIMATE) \
	    MODE=$(HOLD_MODE) CORNER=$(HOLD_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/compare_hold.tcl > $(HOLD_LOG) 2>&1; \
	    status=$$?; grep -E '^(input|summary|count|estimate|COMPARE HOLD)' $(HOLD_LOG); \
	    [ $$status -eq 0 ] && grep -q '^COMPARE HOLD DONE' $(HOLD_LOG)

# FUNCTIONAL HOLD BUFFERS
# The functional hold paths through hold buffers of a routed stage in one mode at one corner,
# with the terms of each check and the slack that each would have without its buffers, so
# that the need for the buffers can be traced to its cause.
HOLD_PATHS_MODE ?= func
HOLD_PATHS_CORNER ?= FF
HOLD_PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics/$(HOLD_PATHS_CORNER).spef
HOLD_PATHS_LOG = $(OWN_BUILD)/hold_paths/$(HOLD_STAGE)_$(HOLD_PATHS_MODE)_$(HOLD_PATHS_CORNER).log

.PHONY: hold-paths
hold-paths:
	@mkdir -p $(OWN_BUILD)/hold_paths
	@SIGNOFF_DEF=$(FLOW_BUILD)/$(HOLD_STAGE).def SPEF=$(HOLD_PATHS_SPEF) LIBERTY_DIR=$(FLOW_BUILD)/liberty \
	    MODE=$(HOLD_PATHS_MODE) CORNER=$(HOLD_PATHS_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/report_hold_paths.tcl > $(HOLD_PATHS_LOG) 2>&1; \
	    status=$$?; grep -E '^(input|path|count|check|HOLD PATHS)' $(HOLD_PATHS_LOG); \
	    [ $$status -eq 0 ] && grep -q '^HOLD PATHS DONE' $(HOLD_PATHS_LOG)

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is broken.
CHECK_STEPS = signoff-ci test-model xcheck-rtl rate-sweep flow-ci equivalence check-floorplan check-floorplan-fails signoff-early

.PHONY: check
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# OWN SIGN-OFF CHECKS
# Each reads the newest stitched netlist and layout of the flow unless SIGNOFF_NETLIST and
# SIGNOFF_DEF name others, such as the final ones.
OWN_BUILD = build/own
OWN_PINNED ?=  # CPU affinity, as PINNED
SIGNOFF_NETLIST ?= $(lastword $(sort $(filter-out %/3_1_global_place.v,$(wildcard $(FLOW_BUILD)/[3-6]_*.v))))
SIGNOFF_DEF ?= $(lastword $(sort $(filter-out %/3_1_global_place.def,$(wildcard $(FLOW_BUILD)/[3-6]_*.def))))
# The chains as the placement stitch left them describe stage 3 layouts, and the chains of the
# clock tree stage's restitch every later one. SCAN_CHAINS names another file.
chains_of = $(FLOW_BUILD)/$(if $(filter 3_%,$(notdir $(1))),scan_chains.txt,4_2_scan_chains.txt)

# CELL MODELS FROM LIBERTY
# The platform's Verilog covers RVT alone, so every flavour's cells are modelled from its
# Liberty at run time. Liberty gives no function for the clock gates, which come from tb/cells,
# and has no taps, fillers or decaps, which become empty modules from the cell LEFs.
CELL_MODELS = $(OWN_BUILD)/cells/asap7_cells.v
CELL_LIBERTY = $(foreach flavour,LVT SLVT RVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))
CELL_LEF = $(foreach flavour,L SL R,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef))
NETLIST_MODELS = $(CELL_MODELS) tb/cells/asap7_clock_gates.sv $(MACRO_MODELS)

$(CELL_MODELS):
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)" && test -n "$(CELL_LEF)"
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	awk '/^MACRO / { name = $$2; signal = 0 } /^ *PIN / && $$2 != "VDD" && $$2 != "VSS" { signal = 1 } \
	    /^END / && $$2 == name && !signal { print "module " name "; endmodule" }' $(CELL_LEF) >> $@.new
	mv $@.new $@

.PHONY: own-checks scan-shift mbist xcheck-netlist check-targets clock-skew
scan-shift mbist xcheck-netlist: $(CELL_MODELS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in scan-shift mbist xcheck-netlist check-targets clock-skew check-spares; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# UTILIZATION, SLVT SHARE AND CHAINS
# The floorplan check runs on the same layout first, and its utilization and chain figures are
# judged again from its report.
check-targets:
	@test -s "$(SIGNOFF_DEF)" || { echo "FAIL layout: '$(SIGNOFF_DEF)' is missing"; exit 1; }
	@mkdir -p $(OWN_BUILD)/targets
	@echo "layout $(SIGNOFF_DEF)"
	@-PLACED_DEF=$(SIGNOFF_DEF) SCAN_CHAINS=$(or $(SCAN_CHAINS),$(call chains_of,$(SIGNOFF_DEF))) SYNTH_NETLIST=$(FLOW_BUILD)/1_synth.v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init scripts/check_floorplan.tcl > $(OWN_BUILD)/targets/check_floorplan.log 2>&1
	@SIGNOFF_DEF=$(SIGNOFF_DEF) FLOORPLAN_REPORT=$(OWN_BUILD)/targets/check_floorplan.log PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init scripts/check_targets.tcl > $(OWN_BUILD)/targets/check_targets.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO) |^TARGETS' $(OWN_BUILD)/targets/check_targets.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^TARGETS PASS' $(OWN_BUILD)/targets/check_targets.log; then grep -q '^TARGETS' $(OWN_BUILD)/targets/check_targets.log || tail -3 $(OWN_BUILD)/targets/check_targets.log; exit 1; fi

# CORE CLOCK SKEW AT EACH CORNER
# The SDC sets no slew limit on clock paths, so clock-pin slew is left to the sign-off command.
# On the routed layout the router's extracted SPEF replaces the parasitics estimated from
# placement.
SKEW_CORNERS = SS TT FF
SIGNOFF_SPEF ?= $(if $(filter %/6_final.def,$(SIGNOFF_DEF)),$(FLOW_BUILD)/6_final.spef)

clock-skew:
	@test -s "$(SIGNOFF_DEF)" || { echo "FAIL layout: '$(SIGNOFF_DEF)' is missing"; exit 1; }
	@mkdir -p $(OWN_BUILD)/clock_skew
	@echo "layout $(SIGNOFF_DEF)"
	@for corner in $(SKEW_CORNERS); do \
	    CORNER=$$corner SIGNOFF_DEF=$(SIGNOFF_DEF) $(if $(SIGNOFF_SPEF),SIGNOFF_SPEF=$(SIGNOFF_SPEF)) PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(OWN_PINNED) openroad -exit -no_init -threads 2 scripts/check_clock_skew.tcl \
	        > $(OWN_BUILD)/clock_skew/$$corner.log 2>&1 & \
	done; wait; \
	failed=0; \
	for corner in $(SKEW_CORNERS); do \
	    grep -E '^(PASS|FAIL) |^CLOCK SKEW' $(OWN_BUILD)/clock_skew/$$corner.log; \
	    grep -q "^CLOCK SKEW $$corner PASS" $(OWN_BUILD)/clock_skew/$$corner.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK SKEW FAIL"; exit 1; fi; \
	echo "CLOCK SKEW PASS"

# SPARE CELLS
# The spare clusters of a layout against the cluster mix, their reach over the rows, and
# release 1.2's and release 1.4's changes assigned onto free spares. The log is named after
# the layout, so that the spare stage's and the final layout's logs stand side by side.
SPARES_LOG = $(OWN_BUILD)/spares/$(basename $(notdir $(SIGNOFF_DEF))).log

.PHONY: check-spares
check-spares:
	@test -s "$(SIGNOFF_DEF)" || { echo "FAIL layout: '$(SIGNOFF_DEF)' is missing"; exit 1; }
	@mkdir -p $(OWN_BUILD)/spares
	@SIGNOFF_DEF=$(SIGNOFF_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init -threads 1 scripts/check_spares.tcl > $(SPARES_LOG) 2>&1; \
	    status=$$?; grep -E '^(LAYOUT|PASS|FAIL|INFO|SHARE|USED|FREE|ASSIGN|MOVE|TOTAL|SPARES) ' $(SPARES_LOG); \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SPARES_LOG))" != "SPARES PASS" ]; then grep -q '^SPARES' $(SPARES_LOG) || tail -3 $(SPARES_LOG); exit 1; fi

# SPARE REACH
# Setup at SS of a path of release 1.2's depth, built from new cells of the spare kinds on a
# layout and moved through a range of distances, with signal wires calibrated on the extraction
# of that layout (SIGNOFF_SPEF). The spare check's reach and feed limits rest on its figures.
# About seven minutes on 6_final.
SPARE_REACH_LOG = $(OWN_BUILD)/spare_reach/$(basename $(notdir $(SIGNOFF_DEF))).log

.PHONY: spare-reach
spare-reach:
	@test -s "$(SIGNOFF_DEF)" || { echo "FAIL layout: '$(SIGNOFF_DEF)' is missing"; exit 1; }
	@test -s "$(SIGNOFF_SPEF)" || { echo "FAIL parasitics: '$(SIGNOFF_SPEF)' is missing"; exit 1; }
	@mkdir -p $(OWN_BUILD)/spare_reach
	@SIGNOFF_DEF=$(SIGNOFF_DEF) SIGNOFF_SPEF=$(SIGNOFF_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OWN_PINNED) openroad -exit -no_init -threads 2 scripts/spare_reach.tcl > $(SPARE_REACH_LOG) 2>&1; \
	    status=$$?; grep -E '^(LAYOUT|CALIBRATION|INPUT|WIRE|CLOCK|PATH|REACH|LONG|FAIL|SPARE REACH) ' $(SPARE_REACH_LOG); \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SPARE_REACH_LOG))" != "SPARE REACH DONE" ]; then grep -q '^SPARE REACH' $(SPARE_REACH_LOG) || tail -3 $(SPARE_REACH_LOG); exit 1; fi
