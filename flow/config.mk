# Synthesis settings for OpenROAD-flow-scripts

# design
ORB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ORB_DESIGN_JSON ?= $(ORB_ROOT)/design.json

export DESIGN_NAME = orb_top
export DESIGN_NICKNAME = orb
export PLATFORM = asap7
export VERILOG_FILES := $(addprefix $(ORB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ORB_DESIGN_JSON)'))['files']))"))
export SDC_FILE = $(ORB_ROOT)/flow/orb_func.sdc

# ABC maps for the core clock target of 941 ps; the placement stage reads the
# constraints themselves.
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HDL_FRONTEND = slang

# slow corner, SS 0.63 V 100 C, as the specification's targets
export CORNER = WC

# threshold voltages
# LVT first gives the flops and clock buffers, and ABC and repair may take
# RVT or SLVT. With RVT first, 8x8 multipliers missed 800 ps by 160 ps on ASAP7;
# with this order and the settings below they met it at 16% SLVT (limit 28%).
export ASAP7_USE_VT = LVT RVT SLVT

# arithmetic
# The stock full-adder map (FAx1, HAxp5) builds slow ripple chains, so adders
# are left to Yosys's carry-lookahead map and to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC keeps its speed script. The area script (ABC_AREA = 1) maps for delay
# and was 100 ps faster on multipliers, but for 57% more area and 36% SLVT,
# over the 28% limit.
export ABC_AREA = 0

# hierarchy
# Units above 1,000 NAND2 equivalents keep their module, so placement and
# reports can find a unit's cells by name, and registers of different lanes
# are not merged into one flop that serves the whole die.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Arrays kept in flops or logic may reach 5,120 bits, the BRIEF pattern table
# (256 pairs of 20 bits); ORFS stops at 4,096 by default to catch a memory left
# out of an SRAM.
export SYNTH_MEMORY_MAX_BITS = 5120

# SRAM macros, the platform's own LEF and Liberty (typical view only)
ORB_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ORB_DESIGN_JSON)'))['macros']))")
export ADDITIONAL_LEFS = $(foreach macro,$(ORB_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ORB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
