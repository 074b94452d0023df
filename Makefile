SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
CONFIG := signoff/knitting_smmu.toml
BUILD := build

.PHONY: all ci check-lock check-function xprop xprop-fails signoff handoff

all: place

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/skew.mk
include eco/b0.mk
include flow/c0.mk
include flow/d0.mk
include tests/cosim.mk


check-lock:
	signoff lock

# function checks of the RTL: bench, coverage and mutants
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# the same steps as .ci/run, in one make call
ci: check-function xprop xprop-fails flow-ci signoff-early check-floorplan check-floorplan-fails check-constrained-fails slvt-share slvt-share-fails

# four-state check: no control output unknown after reset
XPROP_DIR := $(BUILD)/xprop
RTL_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(XPROP_DIR)/xprop.vvp: tests/xprop_tb.sv $(RTL_LIST) $(wildcard views/*.sv)
	mkdir -p $(XPROP_DIR)
	iverilog -g2012 -o $@ -s xprop_tb tests/xprop_tb.sv $(wildcard views/*.sv) $(RTL_LIST) > $(XPROP_DIR)/build.log 2>&1 \
		|| { tail -20 $(XPROP_DIR)/build.log; exit 1; }

xprop: $(XPROP_DIR)/xprop.vvp
	vvp -n $< | grep -v '^VCD' | tail -3

# the same bench with no reset applied must fail
xprop-fails: $(XPROP_DIR)/xprop.vvp
	! vvp -n $< +no_reset > $(XPROP_DIR)/no_reset.log 2>&1
	grep -q "0 passed, 1 failed" $(XPROP_DIR)/no_reset.log

# every result from a clean checkout to GDS for A0 and then for the B0 rounds on it, the project's own scripts on
# both final databases, then every check of signoff for both configurations; each own script runs beside the bad
# input it must refuse. One make of three jobs runs both halves, so that A0's own scripts and signoff run while the
# B0 round, which starts from A0's routed database, goes on; each signoff run has six cores, its output in a log
# that is printed when it ends, and the target fails when either half does.
SIGNOFF_A0_INPUTS := views scan-shift scan-shift-fails clock-skew clock-skew-fails slvt-share-final slvt-share-fails \
	rtl-cosim rtl-cosim-fails xprop xprop-fails check-floorplan check-floorplan-fails check-constrained-fails
SIGNOFF_B0_INPUTS := views-b0 b0-touched b0-touched-fails slvt-share-b0 scan-shift-b0 rtl-cosim-b0
.PHONY: signoff-a0-release signoff-b0-release
signoff:
	+$(MAKE) -j 3 signoff-a0-release signoff-b0-release

signoff-a0-release: $(SIGNOFF_A0_INPUTS)
	mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) -j 6 --record > $(BUILD)/signoff/knitting_smmu.log 2>&1; status=$$?; \
	cat $(BUILD)/signoff/knitting_smmu.log; exit $$status

signoff-b0-release: $(SIGNOFF_B0_INPUTS)
	mkdir -p $(BUILD)/signoff
	signoff run $(B0_CONFIG) -j 6 --record --out $(BUILD)/signoff/knitting_smmu_b0 \
		> $(BUILD)/signoff/knitting_smmu_b0.log 2>&1; status=$$?; cat $(BUILD)/signoff/knitting_smmu_b0.log; exit $$status

# the block's views for the next level, for a0 and b0: GDS, abstract LEF, Liberty at both corners in func and in
# shift, netlist, SPEF and the SDC of both modes
handoff: views views-b0 views-scan-arcs views-scan-arcs-fails views-b0-scan-arcs
	ls -l $(STAGE)/views $(B0_STAGE)/views
