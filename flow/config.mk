export DESIGN_NAME = dir_slice
export DESIGN_NICKNAME = dir_slice
export PLATFORM = asap7

# SOURCES
# The top-level Makefile passes RTL_FILES and PROJECT_DIR on the command line.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
# The first flavour gives the flops and the clock buffers. RVT stays in, since the
# port driver cells are RVT, and SLVT is left to the mapper for the critical paths.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map gives slow arithmetic on ASAP7 at this size. flow/synth.tcl runs no ABC
# pre-mapping, as synth -noabc would.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
