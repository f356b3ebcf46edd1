# Bank partition, synthesis settings for OpenROAD-flow-scripts

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lwaftr_bank
export DESIGN_NICKNAME = lwaftr_bank

# sources
export VERILOG_FILES = $(addprefix $(BANK_ROOT)/rtl/, \
  lwaftr_pkg.sv \
  lwaftr_secded128_enc.sv \
  lwaftr_secded128_fix.sv \
  lwaftr_sram_256x128.sv \
  lwaftr_bank_replica.sv \
  lwaftr_bank.sv)
export SDC_FILE = $(BANK_ROOT)/constraints/lwaftr_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The Hsiao column function loops over all byte values for each data bit,
# which is past the elaborator's default unroll limit.
export SYNTH_SLANG_ARGS = --unroll-limit=1000000

# table SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries: slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_SCRIPT = $(BANK_ROOT)/flow/bank/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
