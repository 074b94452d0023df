PROJECT := $(CURDIR)
FLOW_BUILD := $(BUILD)/flow
NUM_WALKERS ?= 6
THREADS ?= 8
VARIANT ?= walkers$(NUM_WALKERS)
# a configuration other than A0 passes its constraints folder, synthesis settings, the values that its stage
# scripts read from the environment, and the files that hold those values as inputs of the stages that read them
SDC_DIR ?= constraints
SYNTH_OVERRIDES ?=
include flow/outline.mk
STAGE_VALUES ?= $(A0_OUTLINE)
FLOORPLAN_VALUES ?= $(A0_OUTLINE)
FLOORPLAN_INPUTS ?= flow/outline.mk
PLACE_INPUTS ?=
HOLD_INPUTS ?=
SYNTH_INPUTS ?=
# a stage's script, followed by the files that it sources, where a configuration gives its own
PINS_TCL ?= flow/pins.tcl
GLOBAL_PLACE_TCL ?= flow/global_place.tcl
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the platform sets DONT_USE_CELLS itself, so it is given here; DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk PROJECT=$(PROJECT) \
	WORK_HOME=$(PROJECT)/$(FLOW_BUILD) FLOW_VARIANT=$(VARIANT) \
	NUM_WALKERS=$(NUM_WALKERS) NUM_CORES=$(THREADS) "RTL_FILES=$(addprefix $(PROJECT)/,$(RTL_FILES))" \
	"DONT_USE_CELLS=$(DONT_USE)" $(SYNTH_OVERRIDES)

SYNTH_DIR := $(FLOW_BUILD)/results/asap7/knitting_smmu/$(VARIANT)
STAGE := $(FLOW_BUILD)/$(VARIANT)
OPENROAD := cd $(PROJECT) && $(STAGE_VALUES) SDC_DIR=$(SDC_DIR) NUM_WALKERS=$(NUM_WALKERS) THREADS=$(THREADS) STAGE_DIR=$(STAGE) \
	SYNTH_DIR=$(SYNTH_DIR) DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(THREADS)

# a stage reruns only when the content of its inputs changed
stage = if scripts/inputs_digest check $@ $^; then touch $@; else $(1) && scripts/inputs_digest record $@ $^; fi

.PHONY: synth floorplan place flow-ci signoff-early check-floorplan check-floorplan-fails check-floorplan-channel-fails check-constrained-fails slvt-share slvt-share-fails slvt-share-final

synth: $(SYNTH_DIR)/1_synth.odb

$(SYNTH_DIR)/1_synth.odb: $(RTL_FILES) $(SDC_DIR)/func.sdc flow/config.mk $(SYNTH_INPUTS)
	$(call stage,$(ORFS) synth)

$(STAGE)/2_1_floorplan.odb: $(SYNTH_DIR)/1_synth.odb flow/floorplan.tcl $(FLOORPLAN_INPUTS)
	@mkdir -p $(STAGE)
	$(call stage,$(OPENROAD) -log $(STAGE)/2_1_floorplan.log flow/floorplan.tcl)

$(STAGE)/2_2_macros.odb: $(STAGE)/2_1_floorplan.odb flow/macros.tcl
	$(call stage,$(OPENROAD) -log $(STAGE)/2_2_macros.log flow/macros.tcl)

$(STAGE)/2_3_pins.odb: $(STAGE)/2_2_macros.odb $(PINS_TCL)
	$(call stage,$(OPENROAD) -log $(STAGE)/2_3_pins.log $(firstword $(PINS_TCL)))

$(STAGE)/2_4_taps.odb: $(STAGE)/2_3_pins.odb flow/taps.tcl
	$(call stage,$(OPENROAD) -log $(STAGE)/2_4_taps.log flow/taps.tcl)

$(STAGE)/2_5_grid.odb: $(STAGE)/2_4_taps.odb flow/grid.tcl
	$(call stage,$(OPENROAD) -log $(STAGE)/2_5_grid.log flow/grid.tcl)

$(STAGE)/2_6_scan.odb: $(STAGE)/2_5_grid.odb flow/scan.tcl
	$(call stage,$(OPENROAD) -log $(STAGE)/2_6_scan.log flow/scan.tcl)

$(STAGE)/3_1_global_place.odb: $(STAGE)/2_6_scan.odb $(GLOBAL_PLACE_TCL) flow/corner.tcl $(SDC_DIR)/func.sdc $(PLACE_INPUTS)
	$(call stage,$(OPENROAD) -log $(STAGE)/3_1_global_place.log $(firstword $(GLOBAL_PLACE_TCL)))

$(STAGE)/3_2_stitch.odb: $(STAGE)/3_1_global_place.odb flow/stitch.tcl
	$(call stage,$(OPENROAD) -log $(STAGE)/3_2_stitch.log flow/stitch.tcl)

$(STAGE)/3_3_detail_place.odb: $(STAGE)/3_2_stitch.odb flow/detail_place.tcl flow/corner.tcl $(SDC_DIR)/func.sdc
	$(call stage,$(OPENROAD) -log $(STAGE)/3_3_detail_place.log flow/detail_place.tcl)
	scripts/check_constrained $(STAGE)/3_3_detail_place.log

$(FLOW_BUILD)/placed_$(VARIANT).png: $(STAGE)/3_3_detail_place.odb flow/image.py
	cd $(PROJECT) && $(PYTHON_EXE) flow/image.py $(STAGE)/3_3_detail_place.def $@

floorplan: $(STAGE)/2_6_scan.odb

place: $(STAGE)/3_3_detail_place.odb $(FLOW_BUILD)/placed_$(VARIANT).png

# ci goes on to the legalized placement, since keep-outs and taps are judged on legal rows and
# the constrained check reads this stage's log; on the global placement, cells overlap the
# keep-outs of all twelve macros and 1,423 cells lie off the rows
flow-ci: $(STAGE)/3_3_detail_place.odb

signoff-early: $(STAGE)/3_3_detail_place.odb
	signoff run $(CONFIG) --early $(STAGE)/3_3_detail_place.odb $(EARLY_OUT)

check-floorplan: $(STAGE)/3_3_detail_place.odb
	cd $(PROJECT) && $(FLOORPLAN_VALUES) DATABASE=$(STAGE)/3_3_detail_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the kept bad floorplan must be refused by the check itself, not by a crash
check-floorplan-fails:
	mkdir -p $(FLOW_BUILD)
	cd $(PROJECT) && ! $(FLOORPLAN_VALUES) DATABASE=tests/cases/bad_floorplan.def openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/bad_floorplan.log 2>&1
	grep FAIL $(FLOW_BUILD)/bad_floorplan.log
	grep -q "^floorplan check: [0-9]* failures" $(FLOW_BUILD)/bad_floorplan.log

# the placed database with one tlb way moved into the channel that its pins face must be refused by name
check-floorplan-channel-fails: $(STAGE)/3_3_detail_place.odb
	cd $(PROJECT) && DATABASE=$(STAGE)/3_3_detail_place.odb OUT=$(STAGE)/narrow_channel.odb \
		openroad -no_init -exit tests/cases/narrow_channel.tcl > $(STAGE)/narrow_channel.log 2>&1
	cd $(PROJECT) && ! $(FLOORPLAN_VALUES) DATABASE=$(STAGE)/narrow_channel.odb openroad -no_init -exit \
		scripts/check_floorplan.tcl > $(STAGE)/narrow_channel_check.log 2>&1
	grep "FAIL macro .* faces a channel of" $(STAGE)/narrow_channel_check.log

# a placement log with an unconstrained data input must be refused
check-constrained-fails:
	! scripts/check_constrained tests/cases/unconstrained_endpoint.log

# SLVT share of the placed cells, against the specification's 28%
slvt-share: $(STAGE)/3_3_detail_place.odb
	scripts/slvt_share $(STAGE)/3_3_detail_place.def 28

slvt-share-fails:
	! scripts/slvt_share tests/cases/slvt_heavy.def 28

slvt-share-final: $(STAGE)/6_final.def
	scripts/slvt_share $(STAGE)/6_final.def 28
