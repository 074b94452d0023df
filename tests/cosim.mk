NETLIST ?= $(STAGE)/6_final.v
COSIM_DIR := $(BUILD)/rtl_cosim
COSIM_CYCLES ?= 400000

.PHONY: rtl-cosim rtl-cosim-fails

# the netlist's drain_start and outputs against the RTL, cycle by cycle
rtl-cosim: $(NETLIST)
	scripts/rtl_cosim $(NETLIST) $(COSIM_DIR) $(COSIM_CYCLES)

# the same check on a netlist whose drain_start never sets must fail on drain_start
rtl-cosim-fails: $(NETLIST)
	mkdir -p $(COSIM_DIR)_fails
	python3 tests/cases/drain_start_tied_low.py $(NETLIST) $(COSIM_DIR)_fails/tied_low.v
	! scripts/rtl_cosim $(COSIM_DIR)_fails/tied_low.v $(COSIM_DIR)_fails $(COSIM_CYCLES) > $(COSIM_DIR)_fails/check.log 2>&1
	tail -1 $(COSIM_DIR)_fails/check.log
	tail -1 $(COSIM_DIR)_fails/check.log | grep -qE '^RTL COSIM FAIL cycle [0-9]+ u_regs\.drain_start rtl [0-9a-f]+ netlist [0-9a-f]+$$'
