# ==============================================================
# config.mk : ORFS synthesis settings for tfoe
# ==============================================================

export DESIGN_NAME     = tfoe
export DESIGN_NICKNAME = tfoe
export PLATFORM        = asap7

# --------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------

export VERILOG_FILES      ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/func.sdc

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

# The stock full-adder map gives ripple chains that miss the 904 ps
# clock, so adders are left to Yosys and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Units keep their hierarchy so that cells can be counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Each lane holds its quarter-wave sine table as a 256 x 22 ROM, which
# Yosys maps to logic. The memory limit is raised to let it through.
export SYNTH_MEMORY_MAX_BITS = 8192
