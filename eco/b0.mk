B0_STAGE := $(STAGE)/b0
B0_CONFIG := signoff/knitting_smmu_b0.toml

# the routed a0 database before fill (after its close stage), its extraction, and its final layout that every round
# is counted against; the swaps moved no wire, so the repaired database's extraction stands for it
B0_START ?= $(STAGE)/5_6_close.odb
B0_SPEF ?= $(STAGE)/5_3_eco.spef
A0_DEF ?= $(STAGE)/6_final.def

B0_BACKEND := cd $(PROJECT) && STAGE_DIR=$(B0_STAGE) DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS)
B0_ROUND := cd $(PROJECT) && STAGE_DIR=$(B0_STAGE) B0_START=$(B0_START) B0_SPEF=$(B0_SPEF) \
	B0_SDC=$(B0_STAGE)/constraints/func.sdc DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS)

.PHONY: b0-sdc b0-config b0-round-1 b0-round-1-placed b0-finish b0-gds b0-touched b0-touched-placed \
	b0-touched-fails slvt-share-b0 scan-shift-b0 rtl-cosim-b0 signoff-b0 views-b0 views-b0-scan-arcs

# the a0 constraints with the b0 period; a hunk that needs an offset or fuzz fails the rule
B0_SDC := $(B0_STAGE)/constraints/func.sdc $(B0_STAGE)/constraints/shift.sdc
$(B0_SDC) &: eco/b0_sdc.patch constraints/func.sdc constraints/shift.sdc
	rm -rf $(B0_STAGE)/constraints
	mkdir -p $(B0_STAGE)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(B0_STAGE)/constraints/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(B0_STAGE) < eco/b0_sdc.patch > $(B0_STAGE)/sdc_patch.log \
		&& ! grep -i hunk $(B0_STAGE)/sdc_patch.log \
		|| { cat $(B0_STAGE)/sdc_patch.log; rm -rf $(B0_STAGE)/constraints; exit 1; }

b0-sdc: $(B0_SDC)

# the b0 configuration as far as it can be judged before a b0 database exists
b0-config: $(B0_SDC)
	signoff validate $(B0_CONFIG)
	signoff lock

# round 1: Vt swaps (a cell that they upsize is put back), then sizing and hold only where the swaps fall short,
# legalized around the unchanged cells and every signal net rerouted; a round of swaps alone moves no wire
B0_ROUND_1_INPUTS := $(B0_START) $(B0_SPEF) $(B0_SDC) constraints/flow_scan.sdc eco/b0_round_1.tcl flow/placed_cells.tcl flow/corners.tcl
# a round of Vt swaps alone lists them, and eco/b0_swap.tcl applies them to the routed database
B0_SWAP := cd $(PROJECT) && STAGE_DIR=$(B0_STAGE) B0_START=$(B0_START) openroad -no_init -exit -threads $(BACKEND_THREADS)
$(B0_STAGE)/b0_1.odb: $(B0_ROUND_1_INPUTS) eco/b0_swap.tcl
	$(call stage,rm -f $(B0_STAGE)/b0_1_swaps.txt $@ && $(B0_ROUND) -log $(B0_STAGE)/b0_1.log eco/b0_round_1.tcl \
		&& { test ! -f $(B0_STAGE)/b0_1_swaps.txt || $(B0_SWAP) -log $(B0_STAGE)/b0_1_swap.log eco/b0_swap.tcl; })

# the same round stopped before its route, with the repaired placement written out
$(B0_STAGE)/b0_1_placed.odb $(B0_STAGE)/b0_1_placed.def &: $(B0_ROUND_1_INPUTS)
	$(call stage,export B0_NO_ROUTE=1 && $(B0_ROUND) -log $(B0_STAGE)/b0_1_placed.log eco/b0_round_1.tcl)

b0-round-1: $(B0_STAGE)/b0_1.odb

b0-round-1-placed: $(B0_STAGE)/b0_1_placed.odb

# the close stage of flow/close.tcl on the last round, against the b0 constraints, read on that round's own
# extraction, since a round may reroute; its swaps applied with every wire kept, it then stands as the stage's
# repaired database, so that the a0 fill and stream serve unchanged
$(B0_STAGE)/b0_1.spef: $(B0_STAGE)/b0_1.odb flow/extract.tcl
	$(call stage,export EXTRACT=b0_1 && $(B0_BACKEND) -log $(B0_STAGE)/b0_1_extract.log flow/extract.tcl)

$(B0_STAGE)/b0_close_swaps.txt: $(B0_STAGE)/b0_1.odb $(B0_STAGE)/b0_1.spef $(B0_SDC) flow/close.tcl flow/corners.tcl \
		constraints/flow_scan.sdc
	$(call stage,export CLOSE_FROM=$(B0_STAGE)/b0_1.odb CLOSE_SPEF=$(B0_STAGE)/b0_1.spef CLOSE_SWAPS=$@ \
		SDC_DIR=$(B0_STAGE)/constraints && $(B0_BACKEND) -log $(B0_STAGE)/b0_close_swaps.log flow/close.tcl)

$(B0_STAGE)/b0_close.odb: $(B0_STAGE)/b0_1.odb $(B0_STAGE)/b0_close_swaps.txt eco/b0_swap.tcl
	$(call stage,cd $(PROJECT) && B0_START=$(B0_STAGE)/b0_1.odb SWAPS=$(B0_STAGE)/b0_close_swaps.txt SWAPPED=$@ \
		STAGE_DIR=$(B0_STAGE) openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(B0_STAGE)/b0_close.log eco/b0_swap.tcl)

$(B0_STAGE)/5_3_eco.odb: $(B0_STAGE)/b0_close.odb
	cp $< $@

$(B0_STAGE)/6_final.odb $(B0_STAGE)/6_final.def $(B0_STAGE)/6_final.v &: $(B0_STAGE)/5_3_eco.odb flow/finish.tcl
	$(call stage,$(B0_BACKEND) -log $(B0_STAGE)/6_finish.log flow/finish.tcl)

$(B0_STAGE)/6_final.gds: $(B0_STAGE)/6_final.def flow/stream_gds.py
	cd $(PROJECT) && $(PYTHON_EXE) flow/stream_gds.py knitting_smmu $(B0_STAGE)/6_final.def $(B0_STAGE)/6_final.gds \
		2>&1 | tee $(B0_STAGE)/6_gds.log; exit $${PIPESTATUS[0]}

b0-finish: $(B0_STAGE)/6_final.odb

b0-gds: $(B0_STAGE)/6_final.gds

# instances that the rounds touched, against the a0 layout
b0-touched: $(A0_DEF) $(B0_STAGE)/6_final.def
	scripts/eco_touched $(A0_DEF) $(B0_STAGE)/6_final.def

b0-touched-placed: $(A0_DEF) $(B0_STAGE)/b0_1_placed.def
	scripts/eco_touched $(A0_DEF) $(B0_STAGE)/b0_1_placed.def

# the a0 layout with 4% of its instances resized must be refused
b0-touched-fails: $(A0_DEF)
	mkdir -p $(B0_STAGE)
	python3 tests/cases/resize_four_percent.py $(A0_DEF) $(B0_STAGE)/resized.def
	! scripts/eco_touched $(A0_DEF) $(B0_STAGE)/resized.def

# shift through every chain of the b0 final netlist
scan-shift-b0: $(B0_STAGE)/6_final.v
	scripts/scan_shift $(B0_STAGE)/6_final.v $(B0_STAGE)/scan_shift

# the b0 final netlist's drain_start and outputs against the RTL, cycle by cycle (tests/cosim.mk for a0)
rtl-cosim-b0: $(B0_STAGE)/6_final.v
	scripts/rtl_cosim $(B0_STAGE)/6_final.v $(BUILD)/rtl_cosim_b0 $(COSIM_CYCLES)

# SLVT share of the last round's cells, against the specification's 28%
slvt-share-b0: $(B0_STAGE)/6_final.def
	scripts/slvt_share $(B0_STAGE)/6_final.def 28

signoff-b0: $(B0_STAGE)/6_final.odb $(B0_STAGE)/6_final.gds $(B0_SDC) b0-touched b0-touched-fails
	signoff run $(B0_CONFIG) -j 4 --out $(BUILD)/signoff/knitting_smmu_b0

# the b0 views, written against the b0 constraints, one corner and one mode a session
views-b0: $(B0_STAGE)/6_final.odb $(B0_STAGE)/6_final.v $(B0_STAGE)/6_final.gds $(B0_SDC) flow/views.tcl
	cd $(PROJECT) && CORNERS=slow STAGE_DIR=$(B0_STAGE) VIEWS_SDC=$(B0_STAGE)/constraints/func.sdc DONT_USE='$(DONT_USE)' \
		openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(B0_STAGE)/views_slow.log flow/views.tcl
	cd $(PROJECT) && CORNERS=fast STAGE_DIR=$(B0_STAGE) VIEWS_SDC=$(B0_STAGE)/constraints/func.sdc DONT_USE='$(DONT_USE)' \
		openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(B0_STAGE)/views_fast.log flow/views.tcl
	cd $(PROJECT) && CORNERS=slow VIEWS_MODE=shift STAGE_DIR=$(B0_STAGE) VIEWS_SDC=$(B0_STAGE)/constraints/shift.sdc \
		DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(B0_STAGE)/views_shift_slow.log flow/views.tcl
	cd $(PROJECT) && CORNERS=fast VIEWS_MODE=shift STAGE_DIR=$(B0_STAGE) VIEWS_SDC=$(B0_STAGE)/constraints/shift.sdc \
		DONT_USE='$(DONT_USE)' openroad -no_init -exit -threads $(BACKEND_THREADS) -log $(B0_STAGE)/views_shift_fast.log flow/views.tcl
	cp $(B0_STAGE)/6_final.v $(B0_STAGE)/views/knitting_smmu.v
	cp $(B0_STAGE)/6_final.gds $(B0_STAGE)/views/knitting_smmu.gds

views-b0-scan-arcs: views-b0
	scripts/scan_arcs $(B0_STAGE)/views/knitting_smmu_shift_slow.lib $(B0_STAGE)/views/knitting_smmu_shift_fast.lib
