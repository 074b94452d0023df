# D0: the frozen RTL at 1.052 ns on A0's outline and pins. A0's stage rules run in a build folder of D0's own,
# with D0's constraints (A0's with the D0 patch applied to copies), its values passed to the stage scripts, and
# its own scripts for the stages that differ, each of which sources A0's script and adds to it. A0, B0 and C0
# pass none of these and keep their inputs.
D0_BUILD ?= $(BUILD)/d0
D0_CONFIG := signoff/knitting_smmu_d0.toml
D0_SDC_DIR := $(D0_BUILD)/constraints
D0_SDC := $(D0_SDC_DIR)/func.sdc $(D0_SDC_DIR)/shift.sdc
D0_PINS := flow/d0/a0_pins.def

include flow/d0/outline.mk flow/d0/place.mk flow/d0/hold.mk

D0_STAGE_VALUES := CORE_SITES=$(D0_CORE_SITES) CORE_ROWS=$(D0_CORE_ROWS) PLACE_DENSITY=$(D0_PLACE_DENSITY) \
	HOLD_MARGIN=$(D0_HOLD_MARGIN)
D0_FLOORPLAN_VALUES := CORE_SITES=$(D0_CORE_SITES) CORE_ROWS=$(D0_CORE_ROWS) MAX_DIE_AREA=30968

# pins come from A0's final database, and the port registers' clock spread is held to 30 ps; fill starts from
# D0's repaired database, as D0 was released, without the clock swaps that A0 added later
D0_MAKE := PINS_DEF=$(D0_PINS) PORT_SPREAD_PS=30 $(MAKE) --no-print-directory BUILD=$(D0_BUILD) D0_BUILD=$(D0_BUILD) \
	CONFIG=$(D0_CONFIG) SDC_DIR=$(D0_SDC_DIR) FLOORPLAN_INPUTS=flow/d0/outline.mk PLACE_INPUTS=flow/d0/place.mk \
	HOLD_INPUTS=flow/d0/hold.mk SYNTH_INPUTS=flow/d0/synth.tcl \
	"SYNTH_OVERRIDES=ABC_CLOCK_PERIOD_IN_PS=1052 SDC_FILE=$(CURDIR)/$(D0_SDC_DIR)/func.sdc SYNTH_SCRIPT=$(CURDIR)/flow/d0/synth.tcl" \
	"PINS_TCL=flow/d0/pins.tcl $(D0_PINS)" \
	"GLOBAL_PLACE_TCL=flow/d0/global_place.tcl flow/global_place.tcl flow/d0/port_paths.tcl flow/d0/split_net.tcl \
		flow/d0/slvt_cap.tcl" \
	"CTS_TCL=flow/d0/cts.tcl flow/cts.tcl flow/d0/hold_setup_margin.tcl flow/d0/slvt_cap.tcl" \
	"GLOBAL_ROUTE_TCL=flow/d0/global_route.tcl flow/global_route.tcl flow/d0/hold_setup_margin.tcl flow/d0/wide_nets.tcl \
		flow/d0/split_net.tcl flow/d0/slvt_cap.tcl" \
	"STAGE_VALUES=$(D0_STAGE_VALUES)" "FLOORPLAN_VALUES=$(D0_FLOORPLAN_VALUES)" \
	"EARLY_OUT=--out $(BUILD)/signoff/knitting_smmu_d0_early" FINISH_FROM=5_3_eco

# A0's constraints with the D0 period; a hunk that needs an offset or fuzz fails the rule
$(D0_SDC) &: eco/d0_sdc.patch constraints/func.sdc constraints/shift.sdc
	rm -rf $(D0_SDC_DIR)
	mkdir -p $(D0_SDC_DIR)
	cp constraints/func.sdc constraints/shift.sdc $(D0_SDC_DIR)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(D0_BUILD) < eco/d0_sdc.patch > $(D0_BUILD)/sdc_patch.log \
		&& ! grep -i hunk $(D0_BUILD)/sdc_patch.log \
		|| { cat $(D0_BUILD)/sdc_patch.log; rm -rf $(D0_SDC_DIR); exit 1; }

D0_TARGETS := synth floorplan place signoff-early check-floorplan check-floorplan-fails check-floorplan-channel-fails \
	slvt-share cts global-route route router-markers eco eco-null finish gds views views-scan-arcs scan-shift scan-shift-fails \
	scan-shift-placed clock-skew clock-skew-cts clock-skew-fails slvt-share-final rtl-cosim rtl-cosim-fails \
	hold-correlation hold-buffers row-density row-density-final congestion-map
.PHONY: d0-sdc d0-config signoff-d0 d0-check-floorplan-pin-fails d0-clock-skew-port-fails $(addprefix d0-,$(D0_TARGETS))

d0-sdc: $(D0_SDC)

# the d0 configuration as far as it can be judged before a d0 database exists
d0-config: $(D0_SDC)
	signoff validate $(D0_CONFIG)
	signoff lock

$(addprefix d0-,$(D0_TARGETS)): d0-%: $(D0_SDC)
	$(D0_MAKE) $*

D0_STAGE := $(D0_BUILD)/flow/$(VARIANT)

# the placed database with one ptw_axi_ pin moved three tracks must be refused by the pin check, by name
d0-check-floorplan-pin-fails: d0-place
	cd $(PROJECT) && DATABASE=$(D0_STAGE)/3_3_detail_place.odb OUT=$(D0_STAGE)/moved_pin.odb \
		openroad -no_init -exit tests/cases/moved_pin.tcl > $(D0_STAGE)/moved_pin.log 2>&1
	cd $(PROJECT) && ! $(D0_FLOORPLAN_VALUES) PINS_DEF=$(D0_PINS) DATABASE=$(D0_STAGE)/moved_pin.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(D0_STAGE)/moved_pin_check.log 2>&1
	grep "FAIL pin ptw_axi_arready is at" $(D0_STAGE)/moved_pin_check.log

# every D0 result from a clean checkout to GDS and the views and signoff's early run on the placed database;
# then the project's own scripts on the final database beside the bad input that each must refuse, and every
# check of signoff for knitting_smmu_d0. An own script that fails does not stop signoff's run: make goes on
# past it (-k), names it in an error line, and the target fails at the end.
D0_OWN_CHECKS := d0-scan-shift d0-scan-shift-fails d0-clock-skew d0-clock-skew-fails d0-clock-skew-port-fails \
	d0-slvt-share-final slvt-share-fails d0-rtl-cosim d0-rtl-cosim-fails xprop xprop-fails d0-check-floorplan \
	d0-check-floorplan-fails d0-check-floorplan-channel-fails d0-check-floorplan-pin-fails check-constrained-fails
signoff-d0: d0-signoff-early d0-views
	rm -f $(D0_BUILD)/own_scripts.failed
	$(MAKE) --no-print-directory -k $(D0_OWN_CHECKS) || touch $(D0_BUILD)/own_scripts.failed
	signoff run $(D0_CONFIG) -j 4 --record --out $(BUILD)/signoff/knitting_smmu_d0
	@! test -e $(D0_BUILD)/own_scripts.failed || { echo "signoff-d0: an own script failed, named above"; exit 1; }

# the tree database with one port register clocked four buffers late must fail the port-register limit
d0-clock-skew-port-fails: d0-cts
	cd $(PROJECT) && DATABASE=$(D0_STAGE)/4_cts.odb OUT=$(D0_STAGE)/port_clock_late.odb \
		openroad -no_init -exit tests/cases/port_clock_late.tcl > $(D0_STAGE)/port_clock_late.log 2>&1
	cd $(PROJECT) && ! DATABASE=$(D0_STAGE)/port_clock_late.odb SDC_DIR=$(D0_SDC_DIR) DONT_USE='$(DONT_USE)' PORT_SPREAD_PS=30 \
		openroad -no_init -exit -threads $(SKEW_THREADS) scripts/clock_skew.tcl > $(D0_STAGE)/port_clock_late_skew.log 2>&1
	tail -n 1 $(D0_STAGE)/port_clock_late_skew.log | grep -qx 'CLOCK SKEW FAIL'
	grep "FAIL aclk port registers spread" $(D0_STAGE)/port_clock_late_skew.log
