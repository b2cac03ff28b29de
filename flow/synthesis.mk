export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
