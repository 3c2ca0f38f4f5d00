# ORFS settings for the bank partition's synthesis

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# design
export DESIGN_NAME = orris_ic_bank
export DESIGN_NICKNAME = orris_ic_bank
export PLATFORM = asap7

export VERILOG_FILES ?= $(BANK_ROOT)/rtl/orris_ic_pkg.sv \
                        $(sort $(wildcard $(BANK_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(BANK_ROOT)/rtl/bank/*.sv)) \
                        $(BANK_ROOT)/rtl/orris_ic_bank.sv
export SDC_FILE = $(BANK_ROOT)/constraints/orris_ic_bank/func.sdc

# SRAM macros
BANK_SRAMS = fakeram_32x46 fakeram7_64x256 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach m,$(BANK_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BANK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
# The platform maps at the fast corner unless told otherwise.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
