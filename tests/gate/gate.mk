# Gate-level simulation of the netlists, included by the top Makefile and run from the repository root
#
# The netlists default to the final ones, and the scan descriptions to those in
# doc/test/. gate-netlists writes netlists and descriptions of the placed
# databases, which the checks take in their place, for example
#   make gate-shift-bank GATE_BANK_NETLIST=build/gatesim/netlists/orris_ic_bank.v \
#     GATE_DESCRIPTION=build/gatesim/netlists

GATE_BUILD := build/gatesim
GATE_BANK_NETLIST ?= build/orris_ic_bank/10_final.v
GATE_TOP_NETLIST ?= build/orris_ic/9_final.v
GATE_BANK_ODB ?= build/orris_ic_bank/6_place.odb
GATE_TOP_ODB ?= build/orris_ic/5_place.odb
GATE_DESCRIPTION ?= doc/test
GATE_JOBS ?= 3
GATE_BIST_LIMIT := 20000

GATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_SRAMS := $(sort $(wildcard model/sram/*.v))
GATE_BENCH := model/orris_ic_model.sv tb/orris_ic_tb_pkg.sv tb/orris_ic_tb_jtag.sv tb/orris_ic_tb.sv
GATE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style
GATE_IVERILOG := iverilog -g2012

# $(1) check, $(2) folder, $(3) netlists
# Every check writes its own cell models, checked against the cells of its netlists.
define gate_cells
	@mkdir -p $(2)
	@python3 tests/gate/cells.py $(GATE_KIT) tests/cases/cells_seq.v $(2)/cells.v $(3) -- $(GATE_SRAMS) \
	  || { echo "$(1): FAIL, no cell models"; exit 1; }
endef

# $(1) check, $(2) folder, $(3) top module, $(4) netlists
define gate_trace
	@python3 tests/gate/scan_chains.py $(3) $(2)/chains.txt $(2)/traced_cells.csv $(GATE_DESCRIPTION) $(4) \
	  > $(2)/trace.log 2>&1; status=$$?; cat $(2)/trace.log; \
	[ $$status -eq 0 ] || { echo "$(1): FAIL, chains not traced or not as described in $(GATE_DESCRIPTION)"; exit 1; }
endef

# $(1) check, $(2) folder, $(3) top module, $(4) sources and options
define gate_verilate
	@echo "$(1): building"
	@start=$$(date +%s); \
	if ! $(GATE_VERILATOR) --top-module $(3) -Mdir $(2)/obj $(4) > $(2)/build.log 2>&1; then \
	  tail -30 $(2)/build.log; echo "$(1): FAIL, the build stopped, see $(2)/build.log"; exit 1; fi; \
	echo "$(1): built in $$(( $$(date +%s) - start )) s"
endef

# $(1) check, $(2) folder, $(3) sources and options
define gate_icarus
	@echo "$(1): building"
	@start=$$(date +%s); \
	if ! $(GATE_IVERILOG) -s orris_ic_reset_x_tb -o $(2)/sim.vvp $(3) > $(2)/build.log 2>&1; then \
	  tail -30 $(2)/build.log; echo "$(1): FAIL, the build stopped, see $(2)/build.log"; exit 1; fi; \
	echo "$(1): built in $$(( $$(date +%s) - start )) s"
endef

# $(1) check, $(2) log, $(3) line that passes, $(4) time limit in seconds, $(5) command
# A check passes only on its own PASS line. A crash, a time-out or a missing
# line fails it.
define gate_run
	@echo "$(1): running"
	@start=$$(date +%s); \
	timeout $(4) $(5) > $(2) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then \
	  cat $(2); echo "$(1): PASS in $$seconds s"; \
	else \
	  tail -30 $(2); echo "$(1): FAIL (exit $$status) in $$seconds s, see $(2)"; exit 1; \
	fi
endef

.PHONY: gate gate-netlists gate-shift-bank gate-shift-top gate-bist gate-xcheck gate-xcheck-bank gate-xcheck-top

gate: gate-shift-bank gate-shift-top gate-bist gate-xcheck

# netlists of the placed databases, without the physical-only cells, and their
# scan descriptions, the top's after the bank's
gate-netlists:
	@mkdir -p $(GATE_BUILD)/netlists
	GATE_ODB=$(GATE_BANK_ODB) GATE_NETLIST=$(GATE_BUILD)/netlists/orris_ic_bank.v \
	  openroad -no_init -exit tests/gate/write_netlist.tcl > $(GATE_BUILD)/netlists/orris_ic_bank.log 2>&1
	openroad -python -exit scripts/test_description.py $(GATE_BANK_ODB) $(GATE_BUILD)/netlists \
	  > $(GATE_BUILD)/netlists/orris_ic_bank_description.log 2>&1
	GATE_ODB=$(GATE_TOP_ODB) GATE_NETLIST=$(GATE_BUILD)/netlists/orris_ic.v \
	  openroad -no_init -exit tests/gate/write_netlist.tcl > $(GATE_BUILD)/netlists/orris_ic.log 2>&1
	openroad -python -exit scripts/test_description.py $(GATE_TOP_ODB) $(GATE_BUILD)/netlists \
	  > $(GATE_BUILD)/netlists/orris_ic_description.log 2>&1

# scan shift through every chain, against the description once the traced chains match it
gate-shift-bank:
	$(call gate_cells,$@,$(GATE_BUILD)/shift_bank,$(GATE_BANK_NETLIST))
	$(call gate_trace,$@,$(GATE_BUILD)/shift_bank,orris_ic_bank,$(GATE_BANK_NETLIST))
	$(call gate_verilate,$@,$(GATE_BUILD)/shift_bank,orris_ic_scan_tb,\
	  $(GATE_BUILD)/shift_bank/cells.v $(GATE_BANK_NETLIST) $(GATE_SRAMS) tests/gate/scan_shift_tb.sv)
	$(call gate_run,$@,$(GATE_BUILD)/shift_bank/shift.log,SCAN SHIFT PASS,600,\
	  $(GATE_BUILD)/shift_bank/obj/Vorris_ic_scan_tb +chains=$(GATE_BUILD)/shift_bank/chains.txt)

gate-shift-top:
	$(call gate_cells,$@,$(GATE_BUILD)/shift_top,$(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST))
	$(call gate_trace,$@,$(GATE_BUILD)/shift_top,orris_ic,$(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST))
	$(call gate_verilate,$@,$(GATE_BUILD)/shift_top,orris_ic_scan_tb,+define+ORRIS_SCAN_TOP \
	  $(GATE_BUILD)/shift_top/cells.v $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST) $(GATE_SRAMS) tests/gate/scan_shift_tb.sv)
	$(call gate_run,$@,$(GATE_BUILD)/shift_top/shift.log,SCAN SHIFT PASS,1200,\
	  $(GATE_BUILD)/shift_top/obj/Vorris_ic_scan_tb +chains=$(GATE_BUILD)/shift_top/chains.txt)

# TAP-started BIST of every SRAM: the bench's own bist run on the netlists
gate-bist:
	$(call gate_cells,$@,$(GATE_BUILD)/bist,$(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST))
	$(call gate_verilate,$@,$(GATE_BUILD)/bist,orris_ic_tb,\
	  $(GATE_BUILD)/bist/cells.v $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST) $(GATE_SRAMS) $(GATE_BENCH))
	$(call gate_run,$@,$(GATE_BUILD)/bist/bist.log,BENCH PASS,3600,$(GATE_BUILD)/bist/obj/Vorris_ic_tb +test=bist)
	@cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$$/\1/p' $(GATE_BUILD)/bist/bist.log | head -1); \
	if [ -z "$$cycles" ]; then echo "$@: FAIL, no bist_cycles figure in $(GATE_BUILD)/bist/bist.log"; exit 1; \
	elif [ $$cycles -ge $(GATE_BIST_LIMIT) ]; then echo "$@: FAIL, bist_cycles $$cycles, limit $(GATE_BIST_LIMIT)"; exit 1; \
	else echo "$@: PASS, bist_cycles $$cycles, limit $(GATE_BIST_LIMIT)"; fi

# four-state reset without initialised registers
gate-xcheck: gate-xcheck-bank gate-xcheck-top

gate-xcheck-bank:
	$(call gate_cells,$@,$(GATE_BUILD)/xcheck_bank,$(GATE_BANK_NETLIST))
	$(call gate_icarus,$@,$(GATE_BUILD)/xcheck_bank,\
	  $(GATE_BUILD)/xcheck_bank/cells.v $(GATE_BANK_NETLIST) $(GATE_SRAMS) tests/gate/reset_x_tb.sv)
	$(call gate_run,$@,$(GATE_BUILD)/xcheck_bank/reset.log,RESET X PASS,600,vvp -n $(GATE_BUILD)/xcheck_bank/sim.vvp)

gate-xcheck-top:
	$(call gate_cells,$@,$(GATE_BUILD)/xcheck_top,$(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST))
	$(call gate_icarus,$@,$(GATE_BUILD)/xcheck_top,-DORRIS_XCHECK_TOP \
	  $(GATE_BUILD)/xcheck_top/cells.v $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST) $(GATE_SRAMS) tests/gate/reset_x_tb.sv)
	$(call gate_run,$@,$(GATE_BUILD)/xcheck_top/reset.log,RESET X PASS,3600,vvp -n $(GATE_BUILD)/xcheck_top/sim.vvp)
