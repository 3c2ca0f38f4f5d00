# Bank partition flow, included by the top Makefile and run from the repository root

# A fresh checkout gives every file a new date, so stages follow content instead. Each
# stage keeps a hash of its inputs and settings, rewritten only when it changes, and
# is rebuilt when that hash file or the previous stage's output is newer than its own.

BANK_BUILD := build/orris_ic_bank
BANK_THREADS := 8
# The route clean-up, which routes the whole bank again, runs alone.
BANK_CLEAN_THREADS := 14
BANK_VT := LVT RVT
# The ECO may spend SLVT on failing paths, so it and every stage after it know
# that flavour too.
BANK_ECO_VT := LVT RVT SLVT

BANK_RTL := rtl/orris_ic_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
            $(sort $(wildcard rtl/bank/*.sv)) rtl/orris_ic_bank.sv
BANK_SDC := $(wildcard constraints/orris_ic_bank/*.sdc)
BANK_SETTINGS := $(filter-out %/finish.tcl %/eco_edits.tcl,$(wildcard flow/orris_ic_bank/*.tcl))
BANK_FINISH := flow/orris_ic_bank/finish.tcl
BANK_ECO_EDITS := flow/orris_ic_bank/eco_edits.tcl

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4
# is barred because it has no scan twin; synthesis then maps to DFFHQN flops.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_ORFS_WORK := $(abspath $(BANK_BUILD)/synth)
BANK_ORFS_NETLIST := $(BANK_ORFS_WORK)/results/asap7/orris_ic_bank/base/1_2_yosys.v
BANK_TOOLS := $(shell yosys -V 2>&1; openroad -version 2>&1)

BANK_ENV := FLOW_DESIGN=orris_ic_bank FLOW_DESIGN_DIR=flow/orris_ic_bank FLOW_COMMON_DIR=flow/common \
            FLOW_BUILD_DIR=$(BANK_BUILD) FLOW_THREADS=$(BANK_THREADS) FLOW_VT="$(BANK_VT)" \
            FLOW_NETLIST=$(BANK_BUILD)/1_synth.v FLOW_SDC=constraints/orris_ic_bank/flow.sdc \
            FLOW_DONT_USE="$(BANK_DONT_USE)" FLOW_LOAD=flow/common/load.tcl
BANK_OPENROAD := openroad -no_init -exit -threads $(BANK_THREADS)

# stage stamps
# $(1) stage, $(2) input files, $(3) settings that are not in a file
define bank_stamp
$(BANK_BUILD)/$(1).hash: bank-always
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(1) stage, $(2) script, $(3) further environment
define bank_run
	@echo "$(1): running"
	@start=$$(date +%s); \
	if ! $(BANK_ENV) $(3) $(BANK_OPENROAD) $(2) > $(BANK_BUILD)/logs/$(1).log 2>&1; then \
	  tail -30 $(BANK_BUILD)/logs/$(1).log; echo "$(1): FAILED, see $(BANK_BUILD)/logs/$(1).log"; exit 1; fi; \
	if grep -q 'STA-164[78]\]\|STA-1650\]' $(BANK_BUILD)/logs/$(1).log; then \
	  grep -m5 'STA-164[78]\]\|STA-1650\]' $(BANK_BUILD)/logs/$(1).log; \
	  echo "$(1): FAILED, the SPEF names pins, cells or nets that the database does not have"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

BANK_COMMON := flow/common/load.tcl $(BANK_SETTINGS) $(BANK_SDC)

$(eval $(call bank_stamp,1_synth,$(BANK_RTL) flow/orris_ic_bank/config.mk,$(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,2_floorplan,$(BANK_COMMON) flow/common/floorplan.tcl flow/common/macro_place.tcl flow/common/pins.tcl flow/common/tapcell.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,3_grid,$(BANK_COMMON) flow/common/pdn.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,4_place_global,$(BANK_COMMON) flow/common/global_place.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,5_repair,$(BANK_COMMON) flow/common/repair.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,6_place,$(BANK_COMMON) flow/common/detail_place.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,6_place_report,$(BANK_COMMON) flow/common/report_timing.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
BANK_LATE := $(BANK_COMMON) $(BANK_FINISH)
$(eval $(call bank_stamp,7_cts,$(BANK_LATE) flow/common/cts.tcl flow/common/cts_split.tcl flow/common/eco_clock_split.tcl flow/common/clock_arrival.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,8_grt,$(BANK_LATE) flow/common/global_route.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,9_route,$(BANK_LATE) flow/common/detail_route.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,9_eco,$(BANK_LATE) flow/common/extract.tcl flow/common/eco.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,9_fix,$(BANK_LATE) flow/common/eco_route.tcl flow/common/eco_upsize.tcl $(BANK_ECO_EDITS),$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,9_clean,$(BANK_LATE) flow/common/route_clean.tcl,$(BANK_CLEAN_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,9_slew,$(BANK_LATE) flow/common/extract.tcl flow/common/eco_route.tcl flow/common/eco_upsize.tcl flow/common/eco_slew.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,10_final,$(BANK_LATE) flow/common/final.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS) from-9_slew))
$(eval $(call bank_stamp,10_final_gds,flow/common/gds.mk,$(BANK_ECO_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,views_place,$(BANK_COMMON) flow/common/views.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_VT) $(BANK_TOOLS)))
$(eval $(call bank_stamp,views,$(BANK_LATE) flow/common/views.tcl flow/common/mode_sdc.tcl,$(BANK_THREADS) $(BANK_DONT_USE) $(BANK_ECO_VT) $(BANK_TOOLS)))

# synthesis by ORFS
$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/1_synth.hash
	@echo "1_synth: running"
	@rm -rf $(BANK_ORFS_WORK)
	@start=$$(date +%s); \
	if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp make -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/orris_ic_bank/config.mk) WORK_HOME=$(BANK_ORFS_WORK) \
	    NUM_CORES=$(BANK_THREADS) ASAP7_USE_VT="$(BANK_VT)" DONT_USE_CELLS="$(BANK_DONT_USE)" \
	    VERILOG_FILES="$(abspath $(BANK_RTL))" $(BANK_ORFS_NETLIST) > $(BANK_BUILD)/logs/1_synth.log 2>&1; then \
	  tail -30 $(BANK_BUILD)/logs/1_synth.log; echo "1_synth: FAILED, see $(BANK_BUILD)/logs/1_synth.log"; exit 1; fi; \
	echo "1_synth: done in $$(( $$(date +%s) - start )) s"
	@cp $(BANK_ORFS_WORK)/reports/asap7/orris_ic_bank/base/synth_stat.txt $(BANK_BUILD)/reports/1_synth_stat.txt
	@cp $(BANK_ORFS_NETLIST) $@

# our own stages
$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/2_floorplan.hash $(BANK_BUILD)/1_synth.v
	$(call bank_run,2_floorplan,flow/common/floorplan.tcl)

$(BANK_BUILD)/3_grid.odb: $(BANK_BUILD)/3_grid.hash $(BANK_BUILD)/2_floorplan.odb
	$(call bank_run,3_grid,flow/common/pdn.tcl)

$(BANK_BUILD)/4_place_global.odb: $(BANK_BUILD)/4_place_global.hash $(BANK_BUILD)/3_grid.odb
	$(call bank_run,4_place_global,flow/common/global_place.tcl)

$(BANK_BUILD)/5_repair.odb: $(BANK_BUILD)/5_repair.hash $(BANK_BUILD)/4_place_global.odb
	$(call bank_run,5_repair,flow/common/repair.tcl)

$(BANK_BUILD)/6_place.odb: $(BANK_BUILD)/6_place.hash $(BANK_BUILD)/5_repair.odb
	$(call bank_run,6_place,flow/common/detail_place.tcl)

# reports and checks on the placed database
$(BANK_BUILD)/reports/6_place_summary.txt: $(BANK_BUILD)/6_place_report.hash $(BANK_BUILD)/6_place.odb
	$(call bank_run,6_place_report,flow/common/report_timing.tcl,FLOW_REPORT_STAGE=6_place FLOW_REPORT_SDC=constraints/orris_ic_bank/func.sdc)
	@cat $@

# views of the placed bank, for the top's trial stages in CI
BANK_PLACE_VIEWS := FLOW_PREVIOUS=6_place FLOW_SPEF= FLOW_VIEWS_DIR=$(BANK_BUILD)/views_place
$(BANK_BUILD)/views_place/orris_ic_bank.lef: $(BANK_BUILD)/views_place.hash $(BANK_BUILD)/6_place.odb
	@mkdir -p $(BANK_BUILD)/views_place
	$(call bank_run,views_place_slow,flow/common/views.tcl,$(BANK_PLACE_VIEWS) FLOW_VIEW_CORNER=slow)
	$(call bank_run,views_place_fast,flow/common/views.tcl,$(BANK_PLACE_VIEWS) FLOW_VIEW_CORNER=fast)

# clock tree, routing and the final database
$(BANK_BUILD)/7_cts.odb: $(BANK_BUILD)/7_cts.hash $(BANK_BUILD)/6_place.odb
	$(call bank_run,7_cts,flow/common/cts.tcl)
	$(call bank_run,7_cts_split,flow/common/cts_split.tcl)

$(BANK_BUILD)/8_grt.odb: $(BANK_BUILD)/8_grt.hash $(BANK_BUILD)/7_cts.odb
	$(call bank_run,8_grt,flow/common/global_route.tcl,FLOW_PREVIOUS=7_cts FLOW_STAGE=8_grt)

$(BANK_BUILD)/9_route.odb: $(BANK_BUILD)/9_route.hash $(BANK_BUILD)/8_grt.odb
	$(call bank_run,9_route,flow/common/detail_route.tcl,FLOW_PREVIOUS=8_grt FLOW_STAGE=9_route)

$(BANK_BUILD)/10_final.odb: $(BANK_BUILD)/10_final.hash $(BANK_BUILD)/9_slew.odb
	$(call bank_run,10_final,flow/common/final.tcl,FLOW_PREVIOUS=9_slew FLOW_STAGE=10_final FLOW_VT="$(BANK_ECO_VT)")

# The first ECO swaps threshold flavours against the extracted parasitics of the
# routed database. The second ECO and the final stage follow it.
$(BANK_BUILD)/9_eco.odb: $(BANK_BUILD)/9_eco.hash $(BANK_BUILD)/9_route.odb
	$(call bank_run,9_eco_extract,flow/common/extract.tcl,FLOW_PREVIOUS=9_route FLOW_STAGE=9_eco FLOW_VT="$(BANK_ECO_VT)")
	$(call bank_run,9_eco,flow/common/eco.tcl,FLOW_PREVIOUS=9_route FLOW_STAGE=9_eco FLOW_VT="$(BANK_ECO_VT)")

# The second ECO sizes cells up on paths under the setup margin that the swaps
# left and down where slack is wide, to the utilization target
# (eco_edits.tcl), then repairs what the swaps cannot, slew on cells of the
# fastest flavour and hold, with buffers whose nets alone are routed again.
$(BANK_BUILD)/9_fix.odb: $(BANK_BUILD)/9_fix.hash $(BANK_BUILD)/9_eco.odb
	$(call bank_run,9_fix,flow/common/eco_route.tcl,FLOW_PREVIOUS=9_eco FLOW_STAGE=9_fix FLOW_VT="$(BANK_ECO_VT)" FLOW_SPEF=$(BANK_BUILD)/9_eco_before.spef \
	  FLOW_ECO_EDITS=$(BANK_ECO_EDITS))

# The second ECO's route can leave violations between its nets and the fixed
# wires beside them; the whole bank is then routed again (route_clean.tcl).
$(BANK_BUILD)/9_clean.odb: $(BANK_BUILD)/9_clean.hash $(BANK_BUILD)/9_fix.odb
	$(call bank_run,9_clean,flow/common/route_clean.tcl,FLOW_THREADS=$(BANK_CLEAN_THREADS) FLOW_PREVIOUS=9_fix FLOW_STAGE=9_clean FLOW_VT="$(BANK_ECO_VT)" FLOW_ROUTE_REPORT=9_fix_drc.rpt)

# The third ECO takes the drivers of pins still over their slew limit on the
# final wires one size up (eco_slew.tcl), with their nets routed again.
$(BANK_BUILD)/9_slew.odb: $(BANK_BUILD)/9_slew.hash $(BANK_BUILD)/9_clean.odb
	$(call bank_run,9_slew_extract,flow/common/extract.tcl,FLOW_PREVIOUS=9_clean FLOW_STAGE=9_slew FLOW_VT="$(BANK_ECO_VT)")
	$(call bank_run,9_slew,flow/common/eco_route.tcl,FLOW_PREVIOUS=9_clean FLOW_STAGE=9_slew FLOW_VT="$(BANK_ECO_VT)" FLOW_SPEF=$(BANK_BUILD)/9_slew_before.spef \
	  FLOW_ECO_EDITS=flow/common/eco_slew.tcl)

$(BANK_BUILD)/10_final.gds: $(BANK_BUILD)/10_final_gds.hash $(BANK_BUILD)/10_final.odb
	$(call gds_stream,$(BANK_BUILD),orris_ic_bank,10_final,$(BANK_ECO_VT),,)

# views for the top: abstract and one Liberty file per corner, each corner in a
# session of its own (the typical one serves signoff's typical corner and power)
BANK_FINAL_VIEWS := FLOW_PREVIOUS=10_final FLOW_SPEF=$(BANK_BUILD)/10_final.spef FLOW_VIEWS_DIR=$(BANK_BUILD)/views FLOW_VT="$(BANK_ECO_VT)"
$(BANK_BUILD)/views/orris_ic_bank.lef: $(BANK_BUILD)/views.hash $(BANK_BUILD)/10_final.odb
	@mkdir -p $(BANK_BUILD)/views
	$(call bank_run,views_slow,flow/common/views.tcl,$(BANK_FINAL_VIEWS) FLOW_VIEW_CORNER=slow)
	$(call bank_run,views_typical,flow/common/views.tcl,$(BANK_FINAL_VIEWS) FLOW_VIEW_CORNER=typical)
	$(call bank_run,views_fast,flow/common/views.tcl,$(BANK_FINAL_VIEWS) FLOW_VIEW_CORNER=fast)
	$(call bank_run,sdc_func,flow/common/mode_sdc.tcl,FLOW_PREVIOUS=10_final FLOW_VT="$(BANK_ECO_VT)" FLOW_MODE=func FLOW_SDC=constraints/orris_ic_bank/func.sdc)
	$(call bank_run,sdc_shift,flow/common/mode_sdc.tcl,FLOW_PREVIOUS=10_final FLOW_VT="$(BANK_ECO_VT)" FLOW_MODE=shift FLOW_SDC=constraints/orris_ic_bank/shift.sdc)
	$(call bank_run,sdc_capture,flow/common/mode_sdc.tcl,FLOW_PREVIOUS=10_final FLOW_VT="$(BANK_ECO_VT)" FLOW_MODE=capture FLOW_SDC=constraints/orris_ic_bank/capture.sdc)
	$(call bank_run,sdc_bist,flow/common/mode_sdc.tcl,FLOW_PREVIOUS=10_final FLOW_VT="$(BANK_ECO_VT)" FLOW_MODE=bist FLOW_SDC=constraints/orris_ic_bank/bist.sdc)

.PHONY: bank-synth bank-floorplan bank-place bank-route bank-eco bank-final bank-views bank-views-place bank-always
bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/3_grid.odb
bank-place: $(BANK_BUILD)/reports/6_place_summary.txt
	$(call bank_run,check_floorplan,scripts/check_floorplan.tcl,FLOW_CHECK_STAGE=6_place)
	@grep -E '^(PASS|FAIL)' $(BANK_BUILD)/logs/check_floorplan.log
bank-route: $(BANK_BUILD)/9_route.odb
bank-eco: $(BANK_BUILD)/9_clean.odb
bank-final: $(BANK_BUILD)/10_final.gds $(BANK_BUILD)/views/orris_ic_bank.lef
bank-views: $(BANK_BUILD)/views/orris_ic_bank.lef
bank-views-place: $(BANK_BUILD)/views_place/orris_ic_bank.lef
bank-always:
