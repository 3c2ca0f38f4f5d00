# Orris-IC implementation
#
#   make test          what CI runs (see README)
#   make model         protocol models (rumur), outside CI
#   make bench         testbench runs and mutants at both levels through signoff
#   make bank-place    bank flow through detailed placement and its floorplan check
#   make top-place     top flow through placement
#   make views         hand-off views of both levels, each read back
#   make signoff       both levels to GDS, the sign-off command at each, then our own checks

SHELL := /bin/bash
.DEFAULT_GOAL := test
.PHONY: test test-function test-flow model bench early-bank early-top pictures signoff

SIGNOFF_OUT := build/signoff

include flow/common/gds.mk
include flow/orris_ic_bank.mk
include flow/orris_ic.mk
include tests/gate/gate.mk
include scripts/flat.mk
include flow/views.mk

model:
	$(MAKE) -C model/protocol

# testbench and mutants, bank first
bench:
	signoff run signoff/orris_ic_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench_bank
	signoff run signoff/orris_ic.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench_top

# constraints and taps before routing
early-bank: bank-place
	signoff run signoff/orris_ic_bank.toml --early $(BANK_BUILD)/6_place.odb --out $(SIGNOFF_OUT)/early_bank

# The top is checked after scan stitching, because before it the scan ports
# drive nothing and their exceptions match no path.
early-top: $(TOP_BUILD)/4_scan.odb
	signoff run signoff/orris_ic.toml --early $(TOP_BUILD)/4_scan.odb --out $(SIGNOFF_OUT)/early_top

# CI: the bench and the flow run side by side
test-function: bench

# The bank's own early checks and the top's stages up to scan both start from
# the placed bank, so they run side by side.
test-flow:
	$(MAKE) --no-print-directory -j2 early-bank early-top

test:
	@mkdir -p build
	$(MAKE) --no-print-directory test-function > build/test-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory test-flow; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/test-function.log; \
	echo "test: flow exit $$flow_status, function exit $$function_status"; \
	[ $$flow_status -eq 0 ] && [ $$function_status -eq 0 ]

# The top's stamps wait for the bank views whose contents they hash. The late
# stages hash the placed views too, and in a clean build make reaches their
# stamps before any placed-view target.
$(foreach stage,$(TOP_PLACE_STAGES),$(TOP_BUILD)/$(stage).hash): bank-views-place
$(foreach stage,$(TOP_LATE_STAGES),$(TOP_BUILD)/$(stage).hash): bank-views bank-views-place
$(TOP_BUILD)/9_final_gds.hash: bank-final

# layout pictures for the README: the routed bank and the routed top
pictures: bank-final top-final
	openroad -python -exit scripts/layout_picture.py $(BANK_BUILD)/10_final.odb doc/layout/orris_ic_bank.png
	openroad -python -exit scripts/layout_picture.py $(TOP_BUILD)/9_final.odb doc/layout/orris_ic.png

# Our own checks of the final layouts and netlists. Each one prints PASS or FAIL
# lines and exits non-zero on a FAIL; the summary lists every check.
CHECKS_OUT := build/checks
OWN_CHECKS := layout-bank layout-top ir-bank ir-top gate-shift-bank gate-shift-top gate-bist \
              gate-xcheck-bank gate-xcheck-top flat-timing clock-report

.PHONY: checks layout-bank layout-top ir-bank ir-top test-descriptions
layout-bank: bank-final
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(BANK_BUILD)/10_final.odb openroad -no_init -exit scripts/check_layout.tcl \
	  > $(CHECKS_OUT)/layout_bank.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/layout_bank.txt; exit $$status

layout-top: top-final
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(TOP_BUILD)/9_final.odb openroad -no_init -exit scripts/check_layout.tcl \
	  > $(CHECKS_OUT)/layout_top.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/layout_top.txt; exit $$status

# Activity comes from the sign-off command's workload run at each level, and
# the top takes each bank's load from the bank's own run.
ir-bank: bank-final
	IR_ODB=$(BANK_BUILD)/10_final.odb IR_ACTIVITY=$(SIGNOFF_OUT)/orris_ic_bank/activity/activity.tcl \
	  openroad -no_init -exit -threads 2 scripts/ir_drop.tcl

ir-top: top-final ir-bank
	IR_ODB=$(TOP_BUILD)/9_final.odb IR_ACTIVITY=$(SIGNOFF_OUT)/orris_ic/activity/activity.tcl \
	  openroad -no_init -exit -threads 2 scripts/ir_drop.tcl

# Chain and BIST descriptions for the test floor, committed in doc/test/. The
# top's are written from the bank's, so the bank goes first.
test-descriptions: bank-final top-final
	openroad -python -exit scripts/test_description.py $(BANK_BUILD)/10_final.odb doc/test
	openroad -python -exit scripts/test_description.py $(TOP_BUILD)/9_final.odb doc/test --bank-description doc/test

checks:
	@mkdir -p $(CHECKS_OUT)
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_OUT)/$$check.log 2>&1; then \
	    echo "PASS $$check"; else echo "FAIL $$check, see $(CHECKS_OUT)/$$check.log"; fi; \
	done | tee $(CHECKS_OUT)/summary.txt
	@! grep -q '^FAIL' $(CHECKS_OUT)/summary.txt

# Sign-off: both levels from this checkout to GDS, the command at each level, bank
# first since the top's levels check reads the bank's run, then the test-floor
# descriptions, our own checks and the hand-off views.
# The descriptions are written before the checks, because the scan shift checks
# compare them with the final netlists.
# A failing level does not stop the rest, and the target fails at the end.
signoff: bank-final top-final
	@status=0; \
	signoff run signoff/orris_ic_bank.toml --record || status=1; \
	signoff run signoff/orris_ic.toml --record || status=1; \
	$(MAKE) --no-print-directory test-descriptions || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
