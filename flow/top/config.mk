# lwaftr_top on asap7: synthesis in OpenROAD-flow-scripts

export DESIGN_NAME = lwaftr_top
export DESIGN_NICKNAME = lwaftr_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_VIEWS ?= $(PROJECT_DIR)/views/lwaftr_bank

# Sources
# The bank is a hardened block here: its own sources are left out and its
# Liberty view stands in for it, while the top's design file list keeps them
# for simulation.
BANK_SOURCES = lwaftr_bank.sv lwaftr_bank_replica.sv lwaftr_sram_256x128.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out $(addprefix rtl/,$(BANK_SOURCES)),$(shell $(PYTHON_EXE) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/lwaftr_top.json)))
export SYNTH_HDL_FRONTEND = slang
# The Hsiao column functions loop over every byte value for each data bit,
# past the elaborator's default unroll limit.
export SYNTH_SLANG_ARGS = --unroll-limit=1000000
export SDC_FILE = $(PROJECT_DIR)/constraints/lwaftr_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros and the hardened bank
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(BANK_VIEWS)/lwaftr_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(BANK_VIEWS)/lwaftr_bank_SS.lib

# Mapping
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# ABC inside the generic pass gave slow logic on this kit, so both are off.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/top/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# Threads
export NUM_CORES = 4
