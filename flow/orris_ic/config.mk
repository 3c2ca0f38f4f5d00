# Orris-IC top: ORFS synthesis with the bank as a hardened macro

ORRIS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = orris_ic
export DESIGN_NICKNAME = orris_ic

# sources
export SYNTH_HDL_FRONTEND = slang
export TOP_RTL_FILES ?= $(ORRIS_ROOT)/rtl/orris_ic_pkg.sv \
  $(sort $(wildcard $(ORRIS_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ORRIS_ROOT)/rtl/top/*.sv)) \
  $(ORRIS_ROOT)/rtl/orris_ic.sv
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(ORRIS_ROOT)/constraints/orris_ic/func.sdc

# Bank views. The slow view is read by Yosys, which makes every bank a
# black box, and by ABC as a timing model at the bank boundary.
export BANK_VIEWS ?= $(ORRIS_ROOT)/build/orris_ic_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/orris_ic_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/orris_ic_bank_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096

# run
export WORK_HOME = $(ORRIS_ROOT)/build/orris_ic/orfs
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
