export PLATFORM = asap7
export DESIGN_NAME = knitting_smmu
export DESIGN_NICKNAME = knitting_smmu

# sources
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = NUM_WALKERS $(NUM_WALKERS)
export SDC_FILE = $(PROJECT)/constraints/func.sdc

# slow corner, lvt first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# memories
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis for speed: no adder map, no abc inside synth, then the delay script at the target period;
# state machines keep the rtl's encoding, since the register bridge's state recoded to one-hot stopped
# signoff from matching the netlist's registers with the rtl's
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1156
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 65536
