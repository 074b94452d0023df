# the router's result depends on the thread count, so every back-end stage runs at this one
BACKEND_THREADS := 12
# a stage's script, followed by the files that it sources, where a configuration gives its own
CTS_TCL ?= flow/cts.tcl
GLOBAL_ROUTE_TCL ?= flow/global_route.tcl
BACKEND := cd $(PROJECT) && $(STAGE_VALUES) SDC_DIR=$(SDC_DIR) STAGE_DIR=$(STAGE) DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS)

.PHONY: cts global-route route router-markers eco eco-null clock-swap hold-swap close finish gds views b0-trial scan-shift scan-shift-fails scan-shift-placed \
	hold-correlation hold-buffers row-density row-density-final congestion-map views-scan-arcs views-scan-arcs-fails

$(STAGE)/4_cts.odb: $(STAGE)/3_3_detail_place.odb $(CTS_TCL) flow/corners.tcl $(SDC_DIR)/func.sdc \
		constraints/flow_scan.sdc $(HOLD_INPUTS)
	$(call stage,$(BACKEND) -log $(STAGE)/4_cts.log $(firstword $(CTS_TCL)))

$(STAGE)/5_1_grt.odb: $(STAGE)/4_cts.odb $(GLOBAL_ROUTE_TCL) flow/corners.tcl $(SDC_DIR)/func.sdc \
		constraints/flow_scan.sdc $(HOLD_INPUTS)
	$(call stage,$(BACKEND) -log $(STAGE)/5_1_grt.log $(firstword $(GLOBAL_ROUTE_TCL)))

# a draft route, one pass of the router, for the extraction that the repair stage reads
$(STAGE)/5_2_route.odb: $(STAGE)/5_1_grt.odb flow/detail_route.tcl
	$(call stage,$(BACKEND) -log $(STAGE)/5_2_route.log flow/detail_route.tcl)

$(STAGE)/5_2_route.spef: $(STAGE)/5_2_route.odb flow/extract.tcl
	$(call stage,$(BACKEND) -log $(STAGE)/5_2_extract.log flow/extract.tcl)

# markers that the router's checker finds on the draft route as read back; a diagnosis, not in the path
$(STAGE)/5_2_markers.txt: $(STAGE)/5_2_route.odb flow/markers.tcl
	$(call stage,$(BACKEND) -log $(STAGE)/5_2_markers.log flow/markers.tcl)

router-markers: $(STAGE)/5_2_markers.txt

# repair on the draft route's extracted parasitics; then every signal net is rerouted from its guides
ECO_INPUTS := $(STAGE)/5_2_route.odb $(STAGE)/5_2_route.spef flow/eco.tcl flow/placed_cells.tcl flow/corners.tcl \
	$(SDC_DIR)/func.sdc constraints/flow_scan.sdc
$(STAGE)/5_3_eco.odb: $(ECO_INPUTS)
	$(call stage,$(BACKEND) -log $(STAGE)/5_3_eco.log flow/eco.tcl)

# the same stage with no repair, to show that its route set-up alone routes the database clean
$(STAGE)/5_3_null.odb: $(ECO_INPUTS)
	$(call stage,export ECO_NULL=1 && $(BACKEND) -log $(STAGE)/5_3_null.log flow/eco.tcl)

$(STAGE)/5_3_eco.spef: $(STAGE)/5_3_eco.odb flow/extract.tcl
	$(call stage,export EXTRACT=5_3_eco && $(BACKEND) -log $(STAGE)/5_3_extract.log flow/extract.tcl)

# Vt swaps on the clock tree's leaf buffers that drive late port registers, listed on the repaired database and
# its extraction, then applied by B0's swap script, which keeps every wire (flow/clock_swap.tcl says why)
$(STAGE)/5_4_clock_swaps.txt: $(STAGE)/5_3_eco.odb $(STAGE)/5_3_eco.spef flow/clock_swap.tcl scripts/clock_arrival.tcl \
		flow/corners.tcl $(SDC_DIR)/func.sdc constraints/flow_scan.sdc
	$(call stage,export CORNERS=slow CLOCK_SWAPS=$@ && $(BACKEND) -log $(STAGE)/5_4_clock_swaps.log flow/clock_swap.tcl)

$(STAGE)/5_4_clock.odb: $(STAGE)/5_3_eco.odb $(STAGE)/5_4_clock_swaps.txt eco/b0_swap.tcl
	$(call stage,cd $(PROJECT) && B0_START=$(STAGE)/5_3_eco.odb SWAPS=$(STAGE)/5_4_clock_swaps.txt SWAPPED=$@ \
		STAGE_DIR=$(STAGE) openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(STAGE)/5_4_clock.log eco/b0_swap.tcl)

clock-swap: $(STAGE)/5_4_clock.odb

# Vt swaps to a slower flavor on the scan input paths that shift-mode hold leaves under its margin at the fast
# corner, listed on the database after the clock swaps and applied by the same swap script (flow/hold_swap.tcl
# says why); every wire kept. The paths that the swaps cannot mend are listed for the close stage.
$(STAGE)/5_5_hold_swaps.txt $(STAGE)/5_5_hold_inserts.txt &: $(STAGE)/5_4_clock.odb $(STAGE)/5_3_eco.spef \
		flow/hold_swap.tcl flow/corners.tcl $(SDC_DIR)/shift.sdc
	$(call stage,export CORNERS=fast HOLD_SWAPS=$(STAGE)/5_5_hold_swaps.txt HOLD_INSERTS=$(STAGE)/5_5_hold_inserts.txt \
		&& $(BACKEND) -log $(STAGE)/5_5_hold_swaps.log flow/hold_swap.tcl)

$(STAGE)/5_5_hold.odb: $(STAGE)/5_4_clock.odb $(STAGE)/5_5_hold_swaps.txt eco/b0_swap.tcl
	$(call stage,cd $(PROJECT) && B0_START=$(STAGE)/5_4_clock.odb SWAPS=$(STAGE)/5_5_hold_swaps.txt SWAPPED=$@ \
		STAGE_DIR=$(STAGE) openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(STAGE)/5_5_hold.log eco/b0_swap.tcl)

hold-swap: $(STAGE)/5_5_hold.odb

# the last timing repair, after every route and swap: Vt swaps of the drivers of pins whose slew at SS is within
# 3% of the limit, listed on the extraction of the swapped database (whose wires are the repair stage's) and
# applied by the same swap script, every wire kept (flow/close.tcl says why)
CLOSE_INPUTS := flow/close.tcl flow/corners.tcl $(SDC_DIR)/func.sdc constraints/flow_scan.sdc
$(STAGE)/5_6_close_swaps.txt: $(STAGE)/5_5_hold.odb $(STAGE)/5_3_eco.spef $(STAGE)/5_5_hold_inserts.txt $(CLOSE_INPUTS)
	$(call stage,export CLOSE_FROM=$(STAGE)/5_5_hold.odb CLOSE_SPEF=$(STAGE)/5_3_eco.spef CLOSE_SWAPS=$@ \
		HOLD_INSERTS=$(STAGE)/5_5_hold_inserts.txt && $(BACKEND) -log $(STAGE)/5_6_close_swaps.log flow/close.tcl)

$(STAGE)/5_6_close.odb: $(STAGE)/5_5_hold.odb $(STAGE)/5_6_close_swaps.txt eco/b0_swap.tcl
	$(call stage,cd $(PROJECT) && B0_START=$(STAGE)/5_5_hold.odb SWAPS=$(STAGE)/5_6_close_swaps.txt SWAPPED=$@ \
		STAGE_DIR=$(STAGE) openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(STAGE)/5_6_close.log eco/b0_swap.tcl)

close: $(STAGE)/5_6_close.odb

# fill starts from the database after the close stage, or from a configuration's own last round (FINISH_FROM)
FINISH_FROM ?= 5_6_close
$(STAGE)/6_final.odb $(STAGE)/6_final.def $(STAGE)/6_final.v &: $(STAGE)/$(FINISH_FROM).odb flow/finish.tcl
	$(call stage,export FINISH_FROM=$(FINISH_FROM) && $(BACKEND) -log $(STAGE)/6_finish.log flow/finish.tcl)

$(STAGE)/6_final.gds: $(STAGE)/6_final.def flow/stream_gds.py
	cd $(PROJECT) && $(PYTHON_EXE) flow/stream_gds.py knitting_smmu $(STAGE)/6_final.def $(STAGE)/6_final.gds \
		2>&1 | tee $(STAGE)/6_gds.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/final_$(VARIANT).png: $(STAGE)/6_final.def flow/image.py
	cd $(PROJECT) && $(PYTHON_EXE) flow/image.py $(STAGE)/6_final.def $@

cts: $(STAGE)/4_cts.odb

global-route: $(STAGE)/5_1_grt.odb

route: $(STAGE)/5_2_route.odb

eco: $(STAGE)/5_3_eco.odb $(STAGE)/5_3_eco.spef

eco-null: $(STAGE)/5_3_null.odb

finish: $(STAGE)/6_final.odb

gds: $(STAGE)/6_final.gds $(FLOW_BUILD)/final_$(VARIANT).png

# shift through every chain of the final netlist
scan-shift: $(STAGE)/6_final.v
	scripts/scan_shift $(STAGE)/6_final.v $(STAGE)/scan_shift

# the same netlist with one chain link cut must fail
scan-shift-fails: $(STAGE)/6_final.odb
	$(BACKEND) -log $(STAGE)/scan_cut.log tests/cases/scan_link_cut.tcl
	! scripts/scan_shift $(STAGE)/scan_cut.v $(STAGE)/scan_shift_cut

# the same shift on the placed netlist, before the clock tree
$(STAGE)/3_3_detail_place.v: $(STAGE)/3_3_detail_place.odb flow/placed_netlist.tcl
	$(BACKEND) -log $(STAGE)/3_3_netlist.log flow/placed_netlist.tcl

scan-shift-placed: $(STAGE)/3_3_detail_place.v
	scripts/scan_shift $(STAGE)/3_3_detail_place.v $(STAGE)/scan_shift_placed

# hold slack at every endpoint at the fast corner, on the tree stage's and the global route's estimates and on
# the extraction of the routed database, and how much of it each estimate loses to extraction
HOLD_SLACK = cd $(PROJECT) && SDC_DIR=$(SDC_DIR) DONT_USE='$(DONT_USE)' DATABASE=$(1) PARASITICS=$(2) OUT=$(3) \
	openroad -no_init -exit -threads 4 -log $(3).log scripts/hold_slack.tcl > /dev/null
hold-correlation: $(STAGE)/4_cts.odb $(STAGE)/5_1_grt.odb $(STAGE)/5_2_route.odb $(STAGE)/5_2_route.spef
	mkdir -p $(STAGE)/hold_correlation
	$(call HOLD_SLACK,$(STAGE)/4_cts.odb,placement,$(STAGE)/hold_correlation/tree.txt)
	$(call HOLD_SLACK,$(STAGE)/5_1_grt.odb,global_route,$(STAGE)/hold_correlation/global_route.txt)
	$(call HOLD_SLACK,$(STAGE)/5_2_route.odb,$(STAGE)/5_2_route.spef,$(STAGE)/hold_correlation/extracted.txt)
	scripts/hold_correlation $(STAGE)/hold_correlation/global_route.txt $(STAGE)/hold_correlation/extracted.txt \
		"global route" | tee $(STAGE)/hold_correlation/report.txt
	scripts/hold_correlation $(STAGE)/hold_correlation/tree.txt $(STAGE)/hold_correlation/extracted.txt \
		"tree" | tee -a $(STAGE)/hold_correlation/report.txt

# hold buffers by class on the final database
hold-buffers: $(STAGE)/6_final.odb
	cd $(PROJECT) && DATABASE=$(STAGE)/6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl | grep "^hold buffers"

# standard-cell density over the rows between the keep-outs, on the placed and the final database
row-density: $(STAGE)/3_3_detail_place.odb
	cd $(PROJECT) && DATABASE=$(STAGE)/3_3_detail_place.odb openroad -no_init -exit scripts/row_density.tcl | grep "^row density"

row-density-final: $(STAGE)/6_final.odb
	cd $(PROJECT) && DATABASE=$(STAGE)/6_final.odb openroad -no_init -exit scripts/row_density.tcl | grep "^row density"

# congestion map of the global route
$(FLOW_BUILD)/congestion_$(VARIANT).png: $(STAGE)/5_1_grt.odb flow/congestion_map.py
	cd $(PROJECT) && $(PYTHON_EXE) flow/congestion_map.py $(STAGE)/5_1_route.guide $(STAGE)/3_3_detail_place.def \
		$(STAGE)/5_1_grt.log $@

congestion-map: $(FLOW_BUILD)/congestion_$(VARIANT).png

# hand-off views, one corner and one mode a session, since with both corners loaded the fast model gets slow
# delays; the shift sessions read the parasitics that the functional session of their corner extracted
views: $(STAGE)/6_final.odb $(STAGE)/6_final.v $(STAGE)/6_final.gds flow/views.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
	cd $(PROJECT) && CORNERS=slow STAGE_DIR=$(STAGE) VIEWS_SDC=$(SDC_DIR)/func.sdc DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS) \
		-log $(STAGE)/views_slow.log flow/views.tcl
	cd $(PROJECT) && CORNERS=fast STAGE_DIR=$(STAGE) VIEWS_SDC=$(SDC_DIR)/func.sdc DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS) \
		-log $(STAGE)/views_fast.log flow/views.tcl
	cd $(PROJECT) && CORNERS=slow VIEWS_MODE=shift STAGE_DIR=$(STAGE) VIEWS_SDC=$(SDC_DIR)/shift.sdc DONT_USE='$(DONT_USE)' \
		openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(STAGE)/views_shift_slow.log flow/views.tcl
	cd $(PROJECT) && CORNERS=fast VIEWS_MODE=shift STAGE_DIR=$(STAGE) VIEWS_SDC=$(SDC_DIR)/shift.sdc DONT_USE='$(DONT_USE)' \
		openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(STAGE)/views_shift_fast.log flow/views.tcl
	cp $(STAGE)/6_final.v $(STAGE)/views/knitting_smmu.v
	cp $(STAGE)/6_final.gds $(STAGE)/views/knitting_smmu.gds

# the shift models must time every scan port on its chain's clock at both corners
views-scan-arcs: views
	scripts/scan_arcs $(STAGE)/views/knitting_smmu_shift_slow.lib $(STAGE)/views/knitting_smmu_shift_fast.lib

# the functional models, which time no scan port, and a shift model with a line it cannot read must be refused
views-scan-arcs-fails: views
	mkdir -p $(STAGE)/scan_arcs
	! scripts/scan_arcs $(STAGE)/views/knitting_smmu_slow.lib $(STAGE)/views/knitting_smmu_fast.lib > $(STAGE)/scan_arcs/func.log
	grep -F "knitting_smmu_slow.lib: scan_in[0] has no setup_rising arc related to aclk" $(STAGE)/scan_arcs/func.log
	grep -F "knitting_smmu_fast.lib: scan_out[15] has no rising_edge arc related to pclk" $(STAGE)/scan_arcs/func.log
	sed '0,/timing_type : setup_rising;/s//timing_type setup_rising/' $(STAGE)/views/knitting_smmu_shift_slow.lib \
		> $(STAGE)/scan_arcs/unreadable.lib
	! scripts/scan_arcs $(STAGE)/scan_arcs/unreadable.lib > $(STAGE)/scan_arcs/unreadable.log
	grep -F "cannot read 'timing_type setup_rising'" $(STAGE)/scan_arcs/unreadable.log

# trial repair of the globally routed database against the B0 period of 1.111 ns; writes no database
$(STAGE)/b0_func.sdc: constraints/func.sdc
	sed 's/-period 1156 /-period 1111 /' $< > $@
	grep -q -- '-period 1111 ' $@

b0-trial: $(STAGE)/5_2_route.odb $(STAGE)/5_2_route.spef $(STAGE)/b0_func.sdc eco/b0_trial.tcl
	export B0_SDC=$(STAGE)/b0_func.sdc && $(BACKEND) -log $(STAGE)/b0_trial.log eco/b0_trial.tcl
