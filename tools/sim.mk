# SIMULATOR
POPPY ?= poppy
CELL_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
SIM_BUILD = build/sim

# FOUR-STATE RESET CHECK ON THE RTL
# The simulator runs in four states from an unknown start, with TCK stopped throughout.
$(SIM_BUILD)/xcheck_rtl.f: $(RTL_FILES) $(MACRO_MODELS) tb/reset_xcheck_tb.sv
	@mkdir -p $(SIM_BUILD)
	@for file in $(RTL_FILES) $(MACRO_MODELS) tb/reset_xcheck_tb.sv; do echo $(CURDIR)/$$file; done > $@
	@echo $(CELL_SEQ_MODEL) >> $@

.PHONY: xcheck-rtl
xcheck-rtl: $(SIM_BUILD)/xcheck_rtl.f
	cd $(SIM_BUILD) && $(POPPY) sim -f xcheck_rtl.f --top reset_xcheck_tb --seed 1 +period_ns=$(CORE_PERIOD_NS) > xcheck_rtl.log 2>&1 \
	    || { grep -m5 ERROR xcheck_rtl.log; tail -3 xcheck_rtl.log; exit 1; }
	grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck_rtl.log

# RATE SWEEP OVER HOST LATENCIES
# Four runs go side by side, each over a slice of the latencies on one simulation thread.
RATE_BUILD ?= $(SIM_BUILD)/rate_sweep
RATE_SLICES = 1-16 17-32 33-48 49-63
# Each latency runs the fixed host on ten patterns, then the early and the varied host on
# the six inside the promise.
RATE_PHASES_PER_LATENCY = 22

$(RATE_BUILD)/rate_sweep.f: $(RTL_FILES) $(MACRO_MODELS) tb/caledonia_seg_tb_pkg.sv tb/rate_sweep_tb.sv
	@mkdir -p $(RATE_BUILD)
	@for file in $(RTL_FILES) $(MACRO_MODELS) tb/caledonia_seg_tb_pkg.sv tb/rate_sweep_tb.sv; do echo $(CURDIR)/$$file; done > $@
	@echo $(CELL_SEQ_MODEL) >> $@

.PHONY: rate-sweep
rate-sweep: $(RATE_BUILD)/rate_sweep.f
	@cd $(RATE_BUILD) && rm -f rate_*.log rate_sweep.txt; \
	pids=""; \
	for slice in $(RATE_SLICES); do \
	    $(POPPY) sim --threads 1 --build-threads 1 -f rate_sweep.f --top rate_sweep_tb --seed 1 \
	        +period_ns=$(CORE_PERIOD_NS) +latency_first=$${slice%-*} +latency_last=$${slice#*-} > rate_$$slice.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	phases=0; \
	for slice in $(RATE_SLICES); do \
	    phases=$$((phases + ($${slice#*-} - $${slice%-*} + 1) * $(RATE_PHASES_PER_LATENCY))); \
	    grep '^RATE L=' rate_$$slice.log >> rate_sweep.txt; \
	    grep -E '^ERROR' rate_$$slice.log; \
	    grep -E '^RATE (PASS|FAIL)' rate_$$slice.log || { echo "rate_$$slice.log has no final line"; tail -3 rate_$$slice.log; failed=1; }; \
	    grep -q '^RATE PASS' rate_$$slice.log || failed=1; \
	done; \
	lines=$$(wc -l < rate_sweep.txt); \
	[ $$lines -eq $$phases ] || { echo "$$lines of $$phases phases reported"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "RATE SWEEP FAIL ($(RATE_BUILD)/rate_sweep.txt)"; exit 1; fi; \
	echo "RATE SWEEP PASS $$phases phases ($(RATE_BUILD)/rate_sweep.txt)"

# NETLIST SIMULATION
# The netlist runs in four states from unknown, with cells modelled without delay.
NETLIST_SIM = $(OWN_PINNED) $(POPPY) sim --threads 6 -nospecify

define netlist_file_list
	@test -s "$(SIGNOFF_NETLIST)" || { echo "FAIL netlist: '$(SIGNOFF_NETLIST)' is missing"; exit 1; }
	@mkdir -p $(OWN_BUILD)/$(1)
	@for file in $(abspath $(SIGNOFF_NETLIST) $(NETLIST_MODELS) $(2)); do echo $$file; done > $(OWN_BUILD)/$(1)/files.f
	@echo "netlist $(SIGNOFF_NETLIST)"
endef

# SCAN SHIFT ON THE NETLIST
scan-shift:
	$(call netlist_file_list,scan_shift,tb/scan_shift_tb.sv)
	@tclsh scripts/scan_chain_args.tcl $(or $(SCAN_CHAINS),$(call chains_of,$(SIGNOFF_NETLIST))) > $(OWN_BUILD)/scan_shift/chains.args
	@cd $(OWN_BUILD)/scan_shift && $(NETLIST_SIM) -f files.f -f chains.args --top scan_shift_tb --seed 1 > scan_shift.log 2>&1; \
	    status=$$?; grep -E '(PASS|FAIL) chain|SCAN SHIFT' scan_shift.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' scan_shift.log; then grep -q 'SCAN SHIFT' scan_shift.log || tail -3 scan_shift.log; exit 1; fi

# MEMORY BIST THROUGH THE TAP ON THE NETLIST
mbist:
	$(call netlist_file_list,mbist,tb/mbist_tap_tb.sv)
	@cd $(OWN_BUILD)/mbist && $(NETLIST_SIM) -f files.f --top mbist_tap_tb --seed 1 +period_ns=$(CORE_PERIOD_NS) > mbist.log 2>&1; \
	    status=$$?; grep -E '(PASS|FAIL) |MBIST' mbist.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^MBIST PASS' mbist.log; then grep -q 'MBIST' mbist.log || tail -3 mbist.log; exit 1; fi

# FOUR-STATE RESET CHECK ON THE NETLIST
xcheck-netlist:
	$(call netlist_file_list,xcheck_netlist,tb/reset_xcheck_tb.sv)
	@cd $(OWN_BUILD)/xcheck_netlist && $(NETLIST_SIM) -f files.f --top reset_xcheck_tb --seed 1 +period_ns=$(CORE_PERIOD_NS) > xcheck_netlist.log 2>&1; \
	    status=$$?; grep -m5 -E 'unknown|XCHECK|watchdog' xcheck_netlist.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' xcheck_netlist.log; then grep -q 'unknown\|XCHECK\|watchdog' xcheck_netlist.log || tail -3 xcheck_netlist.log; exit 1; fi
