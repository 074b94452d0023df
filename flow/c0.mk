# C0: the frozen RTL at 1.111 ns on a smaller die. The same stage rules and scripts as A0 run in a build folder of
# C0's own, with C0's constraints (the B0 patch applied to copies of A0's) and with the values below passed to the
# stage scripts; the file that holds a value is one more input of the stages that read it, so that a changed value
# reruns the stages from there on. A0 and B0 pass none of these values and keep their inputs.
C0_BUILD ?= $(BUILD)/c0
C0_CONFIG := signoff/knitting_smmu_c0.toml
C0_SDC_DIR := $(C0_BUILD)/constraints
C0_SDC := $(C0_SDC_DIR)/func.sdc $(C0_SDC_DIR)/shift.sdc

# C0's values, each in a file of its own that is an input of the stages that read it
include flow/c0/outline.mk flow/c0/place.mk flow/c0/hold.mk

C0_STAGE_VALUES := CORE_SITES=$(C0_CORE_SITES) CORE_ROWS=$(C0_CORE_ROWS) PLACE_DENSITY=$(C0_PLACE_DENSITY) \
	HOLD_MARGIN=$(C0_HOLD_MARGIN)
# the floorplan check holds C0's outline and die goal
C0_FLOORPLAN_VALUES := CORE_SITES=$(C0_CORE_SITES) CORE_ROWS=$(C0_CORE_ROWS) MAX_DIE_AREA=28500

C0_MAKE := $(MAKE) --no-print-directory BUILD=$(C0_BUILD) C0_BUILD=$(C0_BUILD) CONFIG=$(C0_CONFIG) \
	SDC_DIR=$(C0_SDC_DIR) FLOORPLAN_INPUTS=flow/c0/outline.mk PLACE_INPUTS=flow/c0/place.mk HOLD_INPUTS=flow/c0/hold.mk \
	"SYNTH_OVERRIDES=ABC_CLOCK_PERIOD_IN_PS=1111 SDC_FILE=$(CURDIR)/$(C0_SDC_DIR)/func.sdc" \
	"STAGE_VALUES=$(C0_STAGE_VALUES)" "FLOORPLAN_VALUES=$(C0_FLOORPLAN_VALUES)" \
	"EARLY_OUT=--out $(BUILD)/signoff/knitting_smmu_c0_early" FINISH_FROM=5_4_swap

# the a0 constraints with the b0 period, as for b0; a hunk that needs an offset or fuzz fails the rule
$(C0_SDC) &: eco/b0_sdc.patch constraints/func.sdc constraints/shift.sdc
	rm -rf $(C0_SDC_DIR)
	mkdir -p $(C0_SDC_DIR)
	cp constraints/func.sdc constraints/shift.sdc $(C0_SDC_DIR)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(C0_BUILD) < eco/b0_sdc.patch > $(C0_BUILD)/sdc_patch.log \
		&& ! grep -i hunk $(C0_BUILD)/sdc_patch.log \
		|| { cat $(C0_BUILD)/sdc_patch.log; rm -rf $(C0_SDC_DIR); exit 1; }

# C0's last round, on the repaired database before fill: the Vt swaps listed in flow/c0/swaps.txt, applied by
# B0's swap script with C0's list, so that every routed wire stays. The one swap, scan_out_gate_11 from LVT to
# SLVT, takes the slew at the port buffer of scan_out[11] from 327.5 ps to 305.5 ps at the slow corner, under
# the 320 ps limit (run c0-route-1). The scan-out gate drives a 165 um wire to the south edge, and the flow's
# repairs do not see it, since the scan enable holds the gate's output constant in functional mode.
C0_STAGE := $(C0_BUILD)/flow/$(VARIANT)
$(C0_STAGE)/5_4_swap.odb: $(C0_STAGE)/5_3_eco.odb eco/b0_swap.tcl flow/c0/swaps.txt
	$(call stage,cd $(PROJECT) && B0_START=$(C0_STAGE)/5_3_eco.odb SWAPS=flow/c0/swaps.txt SWAPPED=$@ \
		STAGE_DIR=$(C0_STAGE) openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(C0_STAGE)/5_4_swap.log eco/b0_swap.tcl)

C0_TARGETS := synth floorplan place signoff-early check-floorplan check-floorplan-fails check-floorplan-channel-fails \
	slvt-share cts global-route \
	route router-markers eco eco-null finish gds views views-scan-arcs scan-shift scan-shift-fails scan-shift-placed \
	clock-skew clock-skew-cts clock-skew-fails slvt-share-final rtl-cosim rtl-cosim-fails hold-correlation hold-buffers row-density \
	row-density-final congestion-map
.PHONY: c0-sdc c0-config signoff-c0 $(addprefix c0-,$(C0_TARGETS))

c0-sdc: $(C0_SDC)

# the c0 configuration as far as it can be judged before a c0 database exists
c0-config: $(C0_SDC)
	signoff validate $(C0_CONFIG)
	signoff lock

$(addprefix c0-,$(C0_TARGETS)): c0-%: $(C0_SDC)
	$(C0_MAKE) $*

# every C0 result from a clean checkout to GDS and the views, signoff's early run on the placed database (which
# CI leaves out for time), the project's own scripts on the final database beside the bad input that each must
# refuse, then every check of signoff for knitting_smmu_c0
signoff-c0: c0-signoff-early c0-views c0-scan-shift c0-scan-shift-fails c0-clock-skew c0-clock-skew-fails c0-slvt-share-final \
		slvt-share-fails c0-rtl-cosim c0-rtl-cosim-fails xprop xprop-fails c0-check-floorplan c0-check-floorplan-fails \
		c0-check-floorplan-channel-fails \
		check-constrained-fails
	signoff run $(C0_CONFIG) -j 4 --record --out $(BUILD)/signoff/knitting_smmu_c0
