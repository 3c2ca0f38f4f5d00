# Top level flow, included by the top Makefile and run from the repository root
#
# File dates mean nothing in a fresh checkout, so each stage keeps a hash of its
# inputs' contents and settings. The hash file is rewritten only when that hash
# changes, and a stage reruns when its hash file or the previous database is
# newer than its own output.

TOP_BUILD := build/orris_ic
TOP_THREADS := 4
# The stages from the clock tree on run beside no bank stage, and detailed
# routing takes most of their time.
TOP_LATE_THREADS := 8
# Detailed routing runs alone and takes 14 of the machine's 15 cores.
TOP_ROUTE_THREADS := 14
TOP_VT := RVT LVT
# The ECO may spend SLVT on failing paths, so it and every stage after it know
# that flavour too.
TOP_ECO_VT := RVT LVT SLVT
# the second ECO's edits of the routed database
TOP_ECO_EDITS := flow/orris_ic/eco_edits.tcl flow/orris_ic/eco_hold.tcl flow/orris_ic/eco_repeaters.tcl flow/common/eco_clock_split.tcl flow/common/eco_upsize.tcl
# Synthesis, floorplan and scan read the placed bank's views, so that CI can run
# them early. Placement and every later stage read the routed bank's views,
# because the placed views give the bank's outputs a negative clock-to-output
# delay against an ideal top clock.
TOP_PLACE_VIEWS := build/orris_ic_bank/views_place
TOP_BANK_VIEWS := build/orris_ic_bank/views

TOP_RTL := rtl/orris_ic_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv)) rtl/orris_ic.sv
TOP_SDC := $(wildcard constraints/orris_ic/*.sdc)
TOP_PLACE_LIB := $(TOP_PLACE_VIEWS)/orris_ic_bank_slow.lib $(TOP_PLACE_VIEWS)/orris_ic_bank_fast.lib
TOP_BANK_LIB := $(TOP_BANK_VIEWS)/orris_ic_bank_slow.lib $(TOP_BANK_VIEWS)/orris_ic_bank_fast.lib
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/orris_ic_bank.lef

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so synthesis is kept to the DFFHQN flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS_WORK := $(abspath $(TOP_BUILD)/synth)
TOP_ORFS_NETLIST := $(TOP_ORFS_WORK)/results/asap7/orris_ic/base/1_2_yosys.v
TOP_TOOLS := $(shell yosys -V 2>&1; openroad -version 2>&1)

TOP_ENV := FLOW_BUILD_DIR=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
           FLOW_LOAD=flow/orris_ic/load.tcl FLOW_COMMON_DIR=flow/common FLOW_DESIGN_DIR=flow/orris_ic \
           FLOW_VT="$(TOP_VT)" FLOW_NETLIST=$(TOP_BUILD)/1_synth.v FLOW_SDC=constraints/orris_ic/flow.sdc \
           TMPDIR=/tmp
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

# stage stamps
# $(1) stage, $(2) input files, $(3) settings that are not in a file
define top_stamp
$(TOP_BUILD)/$(1).hash: top-always
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

# $(1) stage, $(2) bank views, $(3) further environment, $(4) script
define top_run
	@echo "top $(1): running"
	@start=$$(date +%s); \
	if ! $(TOP_ENV) FLOW_BANK_VIEWS=$(2) $(3) $(TOP_OPENROAD) $(4) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  tail -30 $(TOP_BUILD)/logs/$(1).log; echo "top $(1): FAILED, see $(TOP_BUILD)/logs/$(1).log"; exit 1; fi; \
	if grep -q 'STA-164[78]\]\|STA-1650\]' $(TOP_BUILD)/logs/$(1).log; then \
	  grep -m5 'STA-164[78]\]\|STA-1650\]' $(TOP_BUILD)/logs/$(1).log; \
	  echo "top $(1): FAILED, the SPEF names pins, cells or nets that the database does not have"; exit 1; fi; \
	echo "top $(1): done in $$(( $$(date +%s) - start )) s"
endef

TOP_COMMON := flow/orris_ic/load.tcl flow/orris_ic/settings.tcl $(TOP_SDC) $(TOP_PLACE_LIB) $(TOP_PLACE_VIEWS)/orris_ic_bank.lef

$(eval $(call top_stamp,1_synth,$(TOP_RTL) flow/orris_ic/config.mk $(TOP_PLACE_VIEWS)/orris_ic_bank_slow.lib,$(TOP_DONT_USE) $(TOP_VT) $(TOP_THREADS) $(TOP_TOOLS)))
$(eval $(call top_stamp,2_floorplan,$(TOP_COMMON) flow/orris_ic/floorplan.tcl,$(TOP_VT)))
$(eval $(call top_stamp,3_pdn,$(TOP_COMMON) flow/orris_ic/pdn.tcl,$(TOP_VT)))
$(eval $(call top_stamp,4_scan,$(TOP_COMMON) flow/orris_ic/scan.tcl,$(TOP_VT)))
TOP_LATE := $(TOP_COMMON) flow/orris_ic/finish.tcl $(TOP_BANK_LIB) $(TOP_BANK_LEF)
$(eval $(call top_stamp,5_place,$(TOP_LATE) flow/orris_ic/bind.tcl flow/orris_ic/place.tcl flow/orris_ic/spine_cells.tcl build/orris_ic_bank/reports/10_final_clock.txt,$(TOP_VT)))
$(eval $(call top_stamp,6_cts,$(TOP_LATE) flow/orris_ic/cts.tcl flow/orris_ic/cts_split.tcl flow/orris_ic/lockups.tcl flow/common/eco_clock_split.tcl flow/common/clock_arrival.tcl build/orris_ic_bank/reports/10_final_clock.txt,$(TOP_VT) $(TOP_LATE_THREADS)))
$(eval $(call top_stamp,7_grt,$(TOP_LATE) flow/orris_ic/global_route.tcl flow/orris_ic/spine_cells.tcl,$(TOP_VT) $(TOP_LATE_THREADS)))
$(eval $(call top_stamp,8_route,$(TOP_LATE) flow/orris_ic/detail_route.tcl,$(TOP_VT) $(TOP_ROUTE_THREADS)))
$(eval $(call top_stamp,8_eco,$(TOP_LATE) flow/common/flat_names.tcl flow/common/extract.tcl flow/common/eco.tcl,$(TOP_ECO_VT) $(TOP_LATE_THREADS)))
$(eval $(call top_stamp,8_fix,$(TOP_LATE) flow/common/eco_route.tcl $(TOP_ECO_EDITS),$(TOP_ECO_VT) $(TOP_ROUTE_THREADS) $(TOP_DONT_USE)))
$(eval $(call top_stamp,8_swap,$(TOP_LATE) flow/common/extract.tcl flow/orris_ic/eco_swap.tcl flow/common/eco_upsize.tcl,$(TOP_ECO_VT) $(TOP_LATE_THREADS) $(TOP_DONT_USE)))
$(eval $(call top_stamp,9_final,$(TOP_LATE) flow/common/final.tcl flow/common/clock_arrival.tcl,$(TOP_ECO_VT) $(TOP_LATE_THREADS) from-8_swap))
$(eval $(call top_stamp,9_final_gds,flow/common/gds.mk build/orris_ic_bank/10_final.gds,$(TOP_ECO_VT)))
$(eval $(call top_stamp,views,$(TOP_LATE) flow/common/mode_sdc.tcl,$(TOP_ECO_VT)))
TOP_PLACE_STAGES := 1_synth 2_floorplan 3_pdn 4_scan
TOP_LATE_STAGES := 5_place 6_cts 7_grt 8_route 8_eco 8_fix 8_swap 9_final 9_final_gds views

# synthesis by ORFS, with every bank a black box read from its slow view
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	@echo "top 1_synth: running"
	@rm -rf $(TOP_ORFS_WORK)
	@start=$$(date +%s); \
	if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp make -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/orris_ic/config.mk) WORK_HOME=$(TOP_ORFS_WORK) \
	    BANK_VIEWS=$(abspath $(TOP_PLACE_VIEWS)) NUM_CORES=$(TOP_THREADS) ASAP7_USE_VT="$(TOP_VT)" \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_RTL_FILES="$(abspath $(TOP_RTL))" \
	    do-yosys-canonicalize do-yosys > $(TOP_BUILD)/logs/1_synth.log 2>&1; then \
	  tail -30 $(TOP_BUILD)/logs/1_synth.log; echo "top 1_synth: FAILED, see $(TOP_BUILD)/logs/1_synth.log"; exit 1; fi; \
	echo "top 1_synth: done in $$(( $$(date +%s) - start )) s"
	@cp $(TOP_ORFS_WORK)/reports/asap7/orris_ic/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@cp $(TOP_ORFS_NETLIST) $@

# our own stages
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash $(TOP_BUILD)/1_synth.v
	$(call top_run,2_floorplan,$(TOP_PLACE_VIEWS),,flow/orris_ic/floorplan.tcl)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash $(TOP_BUILD)/2_floorplan.odb
	$(call top_run,3_pdn,$(TOP_PLACE_VIEWS),,flow/orris_ic/pdn.tcl)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.hash $(TOP_BUILD)/3_pdn.odb
	$(call top_run,4_scan,$(TOP_PLACE_VIEWS),,flow/orris_ic/scan.tcl)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.hash $(TOP_BUILD)/4_scan.odb
	$(call top_run,4_bind_def,$(TOP_BANK_VIEWS),FLOW_BIND_STEP=def,flow/orris_ic/bind.tcl)
	$(call top_run,4_bind,$(TOP_BANK_VIEWS),FLOW_BIND_STEP=db,flow/orris_ic/bind.tcl)
	$(call top_run,5_place,$(TOP_BANK_VIEWS),,flow/orris_ic/place.tcl)

# clock trees, routing and the final database
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.hash $(TOP_BUILD)/5_place.odb
	$(call top_run,6_cts,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS),flow/orris_ic/cts.tcl)
	$(call top_run,6_cts_split,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS),flow/orris_ic/cts_split.tcl)

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/7_grt.hash $(TOP_BUILD)/6_cts.odb
	$(call top_run,7_grt,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS),flow/orris_ic/global_route.tcl)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.hash $(TOP_BUILD)/7_grt.odb
	$(call top_run,8_route,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_ROUTE_THREADS),flow/orris_ic/detail_route.tcl)

$(TOP_BUILD)/9_final.odb: $(TOP_BUILD)/9_final.hash $(TOP_BUILD)/8_swap.odb
	$(call top_run,9_final,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_swap FLOW_STAGE=9_final FLOW_VT="$(TOP_ECO_VT)",flow/common/final.tcl)

# The swap ECO starts from the routed database with its flat names free of the
# hierarchy divider, so that the SPEF written from it reads back (flat_names.tcl).
$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/8_eco.hash $(TOP_BUILD)/8_route.odb
	$(call top_run,8_names,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_route FLOW_STAGE=8_names FLOW_VT="$(TOP_ECO_VT)",flow/common/flat_names.tcl)
	$(call top_run,8_eco_extract,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_names FLOW_STAGE=8_eco FLOW_VT="$(TOP_ECO_VT)",flow/common/extract.tcl)
	$(call top_run,8_eco,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_names FLOW_STAGE=8_eco FLOW_VT="$(TOP_ECO_VT)",flow/common/eco.tcl)

# The second ECO (eco_edits.tcl) moves a pin off a strap's end where the
# router left a spacing violation, sizes cells up on paths under a 5 ps setup
# margin in each at-speed mode, gives the registers of a leaf that miss setup
# a later clock of their own, puts repeaters halfway along the long wires of
# paths that still fail, and splits a slow clock leaf; it then repairs slew and
# hold with buffers on the extracted wires and routes the top again.
# Where the router finds a pin without an access point (DRT-1231, top run 15),
# the stage takes up the wires around it and routes again. Routed net by net,
# its route never ended clean (229 violations in top run 17, 436 in top run
# 21), so the edits now take up the wires of every net and the router routes
# the whole top again on the kept guides, at the route stage's thread count:
# 0 violations in top run 22.
$(TOP_BUILD)/8_fix.odb: $(TOP_BUILD)/8_fix.hash $(TOP_BUILD)/8_eco.odb
	$(call top_run,8_fix,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_ROUTE_THREADS) FLOW_PREVIOUS=8_eco FLOW_STAGE=8_fix FLOW_VT="$(TOP_ECO_VT)" FLOW_SPEF=$(TOP_BUILD)/8_eco_before.spef \
	  FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_ECO_EDITS=flow/orris_ic/eco_edits.tcl FLOW_ROUTE_REPORT=8_route_drc.rpt,flow/common/eco_route.tcl)

# The third ECO (eco_swap.tcl) swaps threshold flavours, mode by mode, on the
# extracted wires of the second ECO's new route, which the swap ECO did not
# judge; it routes nothing. The final stage takes its database.
$(TOP_BUILD)/8_swap.odb: $(TOP_BUILD)/8_swap.hash $(TOP_BUILD)/8_fix.odb
	$(call top_run,8_swap_extract,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_fix FLOW_STAGE=8_swap FLOW_VT="$(TOP_ECO_VT)",flow/common/extract.tcl)
	$(call top_run,8_swap,$(TOP_BANK_VIEWS),FLOW_THREADS=$(TOP_LATE_THREADS) FLOW_PREVIOUS=8_fix FLOW_STAGE=8_swap FLOW_VT="$(TOP_ECO_VT)" \
	  FLOW_DONT_USE="$(TOP_DONT_USE)",flow/orris_ic/eco_swap.tcl)

$(TOP_BUILD)/9_final.gds: $(TOP_BUILD)/9_final_gds.hash $(TOP_BUILD)/9_final.odb build/orris_ic_bank/10_final.gds
	$(call gds_stream,$(TOP_BUILD),orris_ic,9_final,$(TOP_ECO_VT),$(TOP_BANK_LEF),$(abspath build/orris_ic_bank/10_final.gds))

# constraints of every mode as the routed top reads them
$(TOP_BUILD)/views/orris_ic_func.sdc: $(TOP_BUILD)/views.hash $(TOP_BUILD)/9_final.odb
	$(call top_run,sdc_func,$(TOP_BANK_VIEWS),FLOW_PREVIOUS=9_final FLOW_VT="$(TOP_ECO_VT)" FLOW_MODE=func FLOW_SDC=constraints/orris_ic/func.sdc,flow/common/mode_sdc.tcl)
	$(call top_run,sdc_shift,$(TOP_BANK_VIEWS),FLOW_PREVIOUS=9_final FLOW_VT="$(TOP_ECO_VT)" FLOW_MODE=shift FLOW_SDC=constraints/orris_ic/shift.sdc,flow/common/mode_sdc.tcl)
	$(call top_run,sdc_capture,$(TOP_BANK_VIEWS),FLOW_PREVIOUS=9_final FLOW_VT="$(TOP_ECO_VT)" FLOW_MODE=capture FLOW_SDC=constraints/orris_ic/capture.sdc,flow/common/mode_sdc.tcl)
	$(call top_run,sdc_bist,$(TOP_BANK_VIEWS),FLOW_PREVIOUS=9_final FLOW_VT="$(TOP_ECO_VT)" FLOW_MODE=bist FLOW_SDC=constraints/orris_ic/bist.sdc,flow/common/mode_sdc.tcl)
	$(call top_run,sdc_jtag,$(TOP_BANK_VIEWS),FLOW_PREVIOUS=9_final FLOW_VT="$(TOP_ECO_VT)" FLOW_MODE=jtag FLOW_SDC=constraints/orris_ic/jtag.sdc,flow/common/mode_sdc.tcl)

# floorplan and scan targets on the placed database, checked on every call
define top_check
	@if ! $(TOP_ENV) FLOW_BANK_VIEWS=$(TOP_PLACE_VIEWS) CHECK_ODB=$(TOP_BUILD)/5_place.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl \
	    > $(TOP_BUILD)/logs/check_floorplan.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(TOP_BUILD)/logs/check_floorplan.log; tail -5 $(TOP_BUILD)/logs/check_floorplan.log; \
	  echo "top check_floorplan: FAILED"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(TOP_BUILD)/logs/check_floorplan.log | tee $(TOP_BUILD)/reports/check_floorplan.txt
endef

.PHONY: top-synth top-floorplan top-place top-route top-fix top-final top-always
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
	$(top_check)
top-route: $(TOP_BUILD)/8_route.odb
top-fix: $(TOP_BUILD)/8_fix.odb
top-final: $(TOP_BUILD)/9_final.gds $(TOP_BUILD)/views/orris_ic_func.sdc
top-always:
