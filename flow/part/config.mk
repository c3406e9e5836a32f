export DESIGN_NAME = l1d_part
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PART_RTL_FILES)
export SDC_FILE = constraints/l1d_part.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# KIT MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# LIBRARIES
# Synthesis maps at the slow corner. LVT is named first, so flops and tie cells are LVT, and the RVT
# library is read for the clock gates that the RTL instantiates.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT

# MAPPING
# The stock adder map gives slow FAx1 and HAxp5 chains at this clock, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
