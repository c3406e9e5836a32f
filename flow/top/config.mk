export DESIGN_NAME = l1d_top
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(TOP_RTL_FILES)
export SDC_FILE = constraints/l1d_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# MACROS
# The partition is a black box here, read from its abstract at the slow corner. The register file has
# no GDS in the kit, so the later merge must accept an empty cell for it.
export TOP_ABSTRACT_DIR ?= build/l1d_top/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(TOP_ABSTRACT_DIR)/l1d_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(TOP_ABSTRACT_DIR)/l1d_part_slow.lib
export GDS_ALLOW_EMPTY = fake.*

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
