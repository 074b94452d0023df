SKEW_THREADS := 4
clock_skew = DATABASE=$(1) SDC_DIR=$(SDC_DIR) DONT_USE='$(DONT_USE)' \
	$(if $(SPEF_SLOW)$(SPEF_FAST),SPEF_SLOW='$(SPEF_SLOW)' SPEF_FAST='$(SPEF_FAST)') \
	openroad -no_init -exit -threads $(SKEW_THREADS) scripts/clock_skew.tcl

.PHONY: clock-skew clock-skew-cts clock-skew-fails

# sram clock pins against their flip-flops, and insertion delay at the port registers, on the final database
# with the extracted parasitics of the hand-off views (the kit has one set of extraction rules for both corners)
clock-skew: SPEF_SLOW = $(STAGE)/views/knitting_smmu.spef
clock-skew: SPEF_FAST = $(STAGE)/views/knitting_smmu.spef
clock-skew: views
	cd $(PROJECT) && $(call clock_skew,$(STAGE)/6_final.odb) 2>&1 | tee $(STAGE)/clock_skew.log; exit $${PIPESTATUS[0]}

# the same on the tree before routing, with estimated parasitics
clock-skew-cts: $(STAGE)/4_cts.odb
	cd $(PROJECT) && $(call clock_skew,$(STAGE)/4_cts.odb) 2>&1 | tee $(STAGE)/clock_skew_cts.log; exit $${PIPESTATUS[0]}

# one tlb way clocked from the port ahead of the tree must fail, by name and not by a crash
clock-skew-fails: $(STAGE)/4_cts.odb
	cd $(PROJECT) && DATABASE=$(STAGE)/4_cts.odb STAGE_DIR=$(STAGE) \
		openroad -no_init -exit tests/cases/sram_clock_cut.tcl > $(STAGE)/sram_clock_cut.log 2>&1
	cd $(PROJECT) && ! $(call clock_skew,$(STAGE)/sram_clock_cut.odb) > $(STAGE)/clock_skew_cut.log 2>&1
	cd $(PROJECT) && tail -n 1 $(STAGE)/clock_skew_cut.log | grep -qx 'CLOCK SKEW FAIL'
	cd $(PROJECT) && grep -F "FAIL $$(cat $(STAGE)/sram_clock_cut.pin) at the slow corner" $(STAGE)/clock_skew_cut.log
