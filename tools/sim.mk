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
	cd $(SIM_BUILD) && $(POPPY) sim -f xcheck_rtl.f --top reset_xcheck_tb --seed 1 > xcheck_rtl.log 2>&1 \
	    || { grep -m5 ERROR xcheck_rtl.log; tail -3 xcheck_rtl.log; exit 1; }
	grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck_rtl.log
