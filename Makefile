# Orris-IC implementation
#
#   make test          what CI runs (see README)
#   make model         protocol models (rumur), outside CI
#   make bench         testbench runs and mutants at both levels through signoff
#   make bank-place    bank flow through detailed placement and its floorplan check
#   make top-place     top flow through placement

SHELL := /bin/bash
.DEFAULT_GOAL := test
.PHONY: test test-function test-flow model bench early-bank early-top pictures

SIGNOFF_OUT := build/signoff

include flow/orris_ic_bank.mk
include flow/orris_ic.mk

model:
	$(MAKE) -C model/protocol

# testbench and mutants, bank first
bench:
	signoff run signoff/orris_ic_bank.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_bank
	signoff run signoff/orris_ic.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_top

# constraints and taps before routing
early-bank: bank-place
	signoff run signoff/orris_ic_bank.toml --early $(BANK_BUILD)/6_place.odb --out $(SIGNOFF_OUT)/early_bank

# The top is checked after scan stitching, because before it the scan ports
# drive nothing and their exceptions match no path.
early-top: $(TOP_BUILD)/4_scan.odb
	signoff run signoff/orris_ic.toml --early $(TOP_BUILD)/4_scan.odb --out $(SIGNOFF_OUT)/early_top

# CI: the bench and the flow run side by side
test-function: bench

test-flow: early-bank early-top

test:
	@mkdir -p build
	$(MAKE) --no-print-directory test-function > build/test-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory test-flow; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/test-function.log; \
	echo "test: flow exit $$flow_status, function exit $$function_status"; \
	[ $$flow_status -eq 0 ] && [ $$function_status -eq 0 ]

# the top reads the placed bank's views, so its stamps wait for them
$(TOP_BUILD)/1_synth.hash $(TOP_BUILD)/2_floorplan.hash $(TOP_BUILD)/3_pdn.hash: bank-views
$(TOP_BUILD)/4_scan.hash $(TOP_BUILD)/5_place.hash: bank-views

# layout pictures for the README, drawn from the placed databases
pictures: bank-place top-place
	openroad -python -exit scripts/layout_picture.py $(BANK_BUILD)/6_place.odb doc/layout/orris_ic_bank_place.png
	openroad -python -exit scripts/layout_picture.py $(TOP_BUILD)/5_place.odb doc/layout/orris_ic_place.png
