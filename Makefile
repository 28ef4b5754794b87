SHELL = /bin/bash
.DEFAULT_GOAL = all

include flow/flow.mk
include tools/sim.mk
-include model/model.mk

# TARGETS
.PHONY: all ci signoff bench
all: flow-place

bench:
	signoff run signoff/caledonia_seg.toml --only design,bench --out build/signoff-bench

ci:
	bash .ci/run

signoff: flow-place xcheck-rtl
	signoff run signoff/caledonia_seg.toml
