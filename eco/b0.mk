B0_STAGE := $(STAGE)/b0

.PHONY: b0-sdc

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
