# Orris-IC implementation
#
#   make test          what CI runs (see README)
#   make model         protocol models (rumur), outside CI
#   make bench         testbench runs at both levels through signoff
#   make bank-place    bank flow through placement
#   make top-place     top flow through placement

SHELL := /bin/bash
.DEFAULT_GOAL := test
.PHONY: test model bench early check-floorplan

SIGNOFF_OUT := build/signoff

include flow/orris_ic_bank.mk
include flow/orris_ic.mk

model:
	$(MAKE) -C model/protocol

# testbench, mutants and design checks, bank first
bench:
	signoff run signoff/orris_ic_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_bank
	signoff run signoff/orris_ic.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

test: bench
