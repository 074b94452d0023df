B0_STAGE := $(STAGE)/b0
B0_CONFIG := signoff/knitting_smmu_b0.toml

# the final a0 layout that every round is counted against
A0_DEF ?= $(STAGE)/6_final.def

.PHONY: b0-sdc b0-config b0-touched-fails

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

# the a0 layout with 4% of its instances resized must be refused
b0-touched-fails: $(A0_DEF)
	mkdir -p $(B0_STAGE)
	python3 tests/cases/resize_four_percent.py $(A0_DEF) $(B0_STAGE)/resized.def
	! scripts/eco_touched $(A0_DEF) $(B0_STAGE)/resized.def
