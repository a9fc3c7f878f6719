# ============================================================================
# Makefile : implementation flow of hpf_lane and hpf_top
# ============================================================================
# A stage is redone when the content of its inputs changes. The hash of its
# inputs is kept beside its output, because the checkout may be laid anew
# while build/ survives, and dates then say nothing.

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
export TMPDIR := /tmp

# Layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD      := openroad -no_init -exit -threads 8
# The detailed routes run alone on the machine's 15 cores, so at 12 threads;
# every other stage at 8, so that two can run side by side. A run repeats
# exactly at the same thread count.
OPENROAD_ROUTE := openroad -no_init -exit -threads 12
YOSYS         := yosys

# Sources
# Each level reads the files of the modules it instantiates, found from the
# one-module-per-file rule, so that an edit to the top's RTL does not redo
# the lane. The package comes first.
rtl_closure = $(shell todo="$(1)"; seen=""; \
  while [ -n "$$todo" ]; do \
    set -- $$todo; module=$$1; shift; todo="$$*"; \
    echo " $$seen " | grep -q " $$module " && continue; \
    seen="$$seen $$module"; \
    for name in $$(grep -owE 'hpf_[a-z0-9_]+' rtl/$$module.sv | sort -u); do \
      [ -f rtl/$$name.sv ] && todo="$$todo $$name"; \
    done; \
  done; \
  for module in $$seen; do echo rtl/$$module.sv; done | sort)

RTL_PACKAGE   := rtl/hpf_pkg.sv
LANE_RTL      ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(call rtl_closure,hpf_lane))
TOP_RTL       ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(call rtl_closure,hpf_top))
LANE_SDC      ?= constraints/hpf_lane.func.sdc
TOP_SDC       ?= constraints/hpf_top.func.sdc
LANE_SDC_ALL  := $(LANE_SDC) $(filter-out $(LANE_SDC),$(sort $(wildcard $(dir $(LANE_SDC))hpf_lane.*.sdc)))
TOP_SDC_ALL   := $(TOP_SDC) $(filter-out $(TOP_SDC),$(sort $(wildcard $(dir $(TOP_SDC))hpf_top.*.sdc)))
PERIOD_PS     := 909
QDEPTHS       := 4 5 6

COMMON_TCL    := $(addprefix flow/common/,library.tcl corners.tcl stage.tcl pins.tcl)
REPORT_TCL    := flow/common/reports.tcl
# The timing ECO that the route stage runs in the router's session
ROUTE_ECO_TCL := flow/common/route_eco.tcl flow/common/eco_timing.tcl flow/common/clock_balance.tcl
# The cell-adding ECO stage between the route and the final stage; it
# swaps clock buffers through eco_swap.tcl's footprint guard
ECO_CELLS_TCL := flow/common/eco_stage.tcl flow/common/eco_cells.tcl flow/common/eco_swap.tcl flow/common/scan_d_pins.tcl
SYNTH_TCL     := flow/synth/synth.tcl flow/common/library.tcl
LANE          := build/hpf_lane
TOP           := build/hpf_top

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call stage,NAME,OUTPUT,INPUT FILES,SETTINGS,COMMAND[,LOG FOLDER])
# The log of each stage goes to logs/NAME.log beside the output, or to the
# folder given.
define stage
	@mkdir -p $(or $(6),$(dir $(2))logs)
	@log=$(or $(6),$(dir $(2))logs)/$(1).log; \
	hash=$$( { cat $(3); echo '$(4)'; } | sha256sum | cut -c1-16 ); \
	if [ -f $(2) ] && [ "$$(cat $(2).inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  echo "$(1): running, log in $$log"; \
	  rm -f $(2).inputs; \
	  start=$$(date +%s); \
	  ( $(5) ) > $$log 2>&1 || { echo "$(1): FAILED, see $$log"; tail -20 $$log; exit 1; }; \
	  [ -f $(2) ] || { echo "$(1): FAILED, $(2) not written"; exit 1; }; \
	  echo $$hash > $(2).inputs; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# $(call openroad,LEVEL,SDC,SCRIPT)
openroad = FLOW_LEVEL=$(1) FLOW_SDC=$(2) $(OPENROAD) $(3)
openroad_route = FLOW_LEVEL=$(1) FLOW_SDC=$(2) $(OPENROAD_ROUTE) $(3)

.PHONY: lane top clean \
        synth-lane scan-lane floorplan-lane pdn-lane place-lane depth-lane \
        stitch-lane clock-lane groute-lane route-lane eco-lane final-lane \
        synth-top scan-top floorplan-top pdn-top place-top \
        stitch-top clock-top groute-top route-top eco-top final-top

lane: final-lane views-lane gds-lane
top: final-top gds-top

# ----------------------------------------------------------------------------
# hpf_lane
# ----------------------------------------------------------------------------
LANE_SETUP := flow/hpf_lane/setup.tcl $(COMMON_TCL)
LANE_BACKEND := $(LANE_SETUP) flow/hpf_lane/backend.tcl

synth-lane:
	$(call stage,synth-lane,$(LANE)/synth.v,$(LANE_RTL) $(SYNTH_TCL),$(LANE_RTL) $(PERIOD_PS),\
	  SYNTH_TOP=hpf_lane SYNTH_FILES="$(LANE_RTL)" SYNTH_OUT=$(LANE) SYNTH_PERIOD_PS=$(PERIOD_PS) \
	  $(YOSYS) -c flow/synth/synth.tcl)

scan-lane: synth-lane
	$(call stage,scan-lane,$(LANE)/scan.odb,$(LANE)/synth.v.inputs flow/scan/swap.tcl $(LANE_SETUP),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/scan/swap.tcl))

floorplan-lane: scan-lane
	$(call stage,floorplan-lane,$(LANE)/floorplan.odb,$(LANE)/scan.odb.inputs flow/hpf_lane/floorplan.tcl $(REPORT_TCL) $(LANE_SETUP),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/hpf_lane/floorplan.tcl))

pdn-lane: floorplan-lane
	$(call stage,pdn-lane,$(LANE)/pdn.odb,$(LANE)/floorplan.odb.inputs flow/hpf_lane/pdn.tcl $(LANE_SETUP),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/hpf_lane/pdn.tcl))

place-lane: pdn-lane
	$(call stage,place-lane,$(LANE)/place.odb,$(LANE)/pdn.odb.inputs $(LANE_SDC_ALL) flow/hpf_lane/place.tcl flow/common/place.tcl $(LANE_SETUP),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/hpf_lane/place.tcl))
	$(call stage,report-lane,$(LANE)/reports/place_timing.summary.txt,$(LANE)/place.odb.inputs flow/common/place_report.tcl $(REPORT_TCL) $(LANE_SETUP),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/place_report.tcl),$(LANE)/logs)

# Scan chains, clock tree, routing and the final database
# The stages after placement share their scripts with the top.
stitch-lane: place-lane
	$(call stage,stitch-lane,$(LANE)/stitch.odb,$(LANE)/place.odb.inputs flow/scan/stitch.tcl $(LANE_BACKEND),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/scan/stitch.tcl))

clock-lane: stitch-lane
	$(call stage,clock-lane,$(LANE)/clock.odb,$(LANE)/stitch.odb.inputs flow/common/clock.tcl flow/common/clock_balance.tcl flow/scan/leaf_order.tcl $(LANE_SDC_ALL) $(LANE_BACKEND),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/clock.tcl))

# The global route stage makes the ECO stage's clock-pin edits for a level
# that names them (flow/common/route_edits.tcl).
ROUTE_EDITS_TCL := flow/common/route_edits.tcl flow/common/eco_cells.tcl flow/common/eco_swap.tcl flow/common/scan_d_pins.tcl \
                   flow/common/sram_untrim.tcl flow/common/clock_balance.tcl

# After the stage's repair the global route database is repaired for hold
# again in each mode, each in its own session, as at the top
# (flow/common/mode_hold.tcl says why): in run lane-10 the stage's hold
# repair ended at +6.0 ps and its saved database read -9.8 ps at FF, the
# figure that sign-off read in every mode. Then hold buffers that paths
# failing setup do not need are taken out (flow/common/hold_trim.tcl).
LANE_HOLD_MODES := func shift capture
lane_mode_hold = HOLD_MODE=$(1) $(call openroad,hpf_lane,constraints/hpf_lane.$(1).sdc,flow/common/mode_hold.tcl)

groute-lane: clock-lane
	$(call stage,groute-lane,$(LANE)/global_route.odb,$(LANE)/clock.odb.inputs flow/common/global_route.tcl flow/common/net_split.tcl flow/common/route_prep.tcl $(ROUTE_EDITS_TCL) flow/common/mode_hold.tcl flow/common/hold_trim.tcl flow/common/scan_d_pins.tcl $(LANE_SDC_ALL) $(LANE_BACKEND),$(LANE_HOLD_MODES),\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/global_route.tcl) $(foreach mode,$(LANE_HOLD_MODES),&& $(call lane_mode_hold,$(mode))) \
	  && $(call openroad,hpf_lane,$(LANE_SDC),flow/common/hold_trim.tcl))

route-lane: groute-lane
	$(call stage,route-lane,$(LANE)/route.odb,$(LANE)/global_route.odb.inputs flow/common/detail_route.tcl flow/common/route_prep.tcl $(ROUTE_ECO_TCL) flow/hpf_lane/route_eco.tcl $(LANE_SDC_ALL) $(LANE_BACKEND),,\
	  $(call openroad_route,hpf_lane,$(LANE_SDC),flow/common/detail_route.tcl))

# Cell-adding ECO on the routed database (flow/common/eco_cells.tcl): new
# cells placed alone, only the touched nets routed again. Its detailed
# route waits for 30 GB of free memory (flow/hpf_lane/eco_cells.tcl).
eco-lane: route-lane
	$(call stage,eco-lane,$(LANE)/eco.odb,$(LANE)/route.odb.inputs $(ECO_CELLS_TCL) flow/hpf_lane/eco_cells.tcl $(LANE_SDC_ALL) $(LANE_BACKEND),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/eco_stage.tcl))

final-lane: eco-lane
	$(call stage,final-lane,$(LANE)/final.odb,$(LANE)/eco.odb.inputs flow/common/final.tcl flow/common/power_fill.tcl flow/common/eco_swap.tcl flow/hpf_lane/eco.tcl $(LANE_SDC_ALL) $(LANE_BACKEND),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/final.tcl))
	$(call stage,report-final-lane,$(LANE)/reports/final_route.txt,$(LANE)/final.odb.inputs flow/common/final_report.tcl $(REPORT_TCL) $(LANE_BACKEND),,\
	  $(call openroad,hpf_lane,$(LANE_SDC),flow/common/final_report.tcl),$(LANE)/logs)

# Queue depth trials
# Each depth is synthesized from a copy of the package, never by a parameter
# override, and the cell counts are collected in depth/cells.txt.
depth-lane: $(foreach depth,$(QDEPTHS),depth-lane-$(depth))
	@{ printf "%-6s %8s %8s %12s\n" depth cells flops std_area_um2; \
	  for depth in $(QDEPTHS); do \
	    stat=$(LANE)/depth/$$depth/reports/synth_stat.txt; \
	    cells=$$(awk '$$NF == "cells" {print $$1; exit}' $$stat); \
	    flops=$$(awk '$$NF ~ /^DFFHQN/ {n += $$1} END {print n + 0}' $$stat); \
	    chip=$$(awk '/Chip area/ {print $$NF}' $$stat); \
	    macro=$$(awk '$$NF ~ /^fakeram/ {a += $$2} END {print a + 0}' $$stat); \
	    printf "%-6s %8s %8s %12.1f\n" $$depth $$cells $$flops $$(echo "$$chip - $$macro" | bc); \
	  done; } | tee $(LANE)/depth/cells.txt

depth-lane-%:
	@mkdir -p $(LANE)/depth/$*
	@sed -E 's/(localparam int HPF_QDEPTH *= *)[0-9]+;/\1$*;/' $(RTL_PACKAGE) > $(LANE)/depth/$*/hpf_pkg.sv
	@grep -q "HPF_QDEPTH *= *$*;" $(LANE)/depth/$*/hpf_pkg.sv || { echo "depth $*: package copy not changed"; exit 1; }
	$(call stage,depth-lane-$*,$(LANE)/depth/$*/synth.v,$(LANE)/depth/$*/hpf_pkg.sv $(filter-out $(RTL_PACKAGE),$(LANE_RTL)) $(SYNTH_TCL),$*,\
	  SYNTH_TOP=hpf_lane SYNTH_FILES="$(LANE)/depth/$*/hpf_pkg.sv $(filter-out $(RTL_PACKAGE),$(LANE_RTL))" \
	  SYNTH_OUT=$(LANE)/depth/$* SYNTH_PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth/synth.tcl)

# ----------------------------------------------------------------------------
# hpf_top
# ----------------------------------------------------------------------------
# The lane is a black box in synthesis and a hardened macro from its
# placed abstract in every later stage.
TOP_SETUP  := flow/hpf_top/setup.tcl $(COMMON_TCL)
TOP_BACKEND  := $(TOP_SETUP) flow/hpf_top/backend.tcl
LANE_VIEWS := $(foreach corner,SS TT FF,$(LANE)/abstract/hpf_lane_$(corner).lib.inputs)

synth-top:
	$(call stage,synth-top,$(TOP)/synth.v,$(TOP_RTL) $(SYNTH_TCL),$(TOP_RTL) $(PERIOD_PS) hpf_lane,\
	  SYNTH_TOP=hpf_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=hpf_lane SYNTH_OUT=$(TOP) \
	  SYNTH_PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth/synth.tcl)

scan-top: synth-top views-lane
	$(call stage,scan-top,$(TOP)/scan.odb,$(TOP)/synth.v.inputs $(LANE_VIEWS) flow/scan/swap.tcl $(TOP_SETUP),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/scan/swap.tcl))

floorplan-top: scan-top
	$(call stage,floorplan-top,$(TOP)/floorplan.odb,$(TOP)/scan.odb.inputs flow/hpf_top/floorplan.tcl $(REPORT_TCL) $(TOP_SETUP),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/hpf_top/floorplan.tcl))

# The grid places M5 pairs beside the route stage's pin-edge clearances, so
# it reads backend.tcl; only the settings that set those zones are hashed,
# so that another change to backend.tcl does not redo the grid and placement.
TOP_PDN_ZONES = $(shell grep -E '^set (sram_pin_via_clear_um|sram_route_moves_um|pin_edge_blocks) ' flow/hpf_top/backend.tcl)

pdn-top: floorplan-top
	$(call stage,pdn-top,$(TOP)/pdn.odb,$(TOP)/floorplan.odb.inputs flow/hpf_top/pdn.tcl flow/hpf_top/pdn_pairs.tcl flow/hpf_top/pdn_m7.tcl $(TOP_SETUP),$(TOP_PDN_ZONES),\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/hpf_top/pdn.tcl))

place-top: pdn-top
	$(call stage,place-top,$(TOP)/place.odb,$(TOP)/pdn.odb.inputs $(TOP_SDC_ALL) flow/hpf_top/place.tcl flow/common/place.tcl flow/common/channel_ends.tcl $(TOP_SETUP),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/hpf_top/place.tcl))
	$(call stage,report-top,$(TOP)/reports/place_timing.summary.txt,$(TOP)/place.odb.inputs flow/common/place_report.tcl $(REPORT_TCL) $(TOP_SETUP),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/place_report.tcl),$(TOP)/logs)

stitch-top: place-top
	$(call stage,stitch-top,$(TOP)/stitch.odb,$(TOP)/place.odb.inputs $(LANE)/scan_chains.txt flow/scan/stitch.tcl $(TOP_BACKEND),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/scan/stitch.tcl))

clock-top: stitch-top
	$(call stage,clock-top,$(TOP)/clock.odb,$(TOP)/stitch.odb.inputs flow/common/clock.tcl flow/common/clock_balance.tcl flow/common/clock_lanes.tcl flow/scan/leaf_order.tcl $(TOP_SDC_ALL) $(TOP_BACKEND),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/clock.tcl))

# After the functional repair the global route database is repaired for
# hold again in the functional constraints and then in the shift and
# capture ones, each in its own session; hold buffers that failing setup
# paths do not need are taken out (flow/common/hold_trim.tcl), and its
# functional timing is reported (flow/common/mode_hold.tcl says why).
TOP_HOLD_MODES := func shift capture
mode_hold = HOLD_MODE=$(1) $(call openroad,hpf_top,constraints/hpf_top.$(1).sdc,flow/common/mode_hold.tcl)
route_case = CASE_DB=$(TOP)/global_route.odb CASE_GRT=1 CASE_OUT=$(TOP)/reports/route_case \
  $(call openroad,hpf_top,$(TOP_SDC),flow/common/case_timing.tcl)

groute-top: clock-top
	$(call stage,groute-top,$(TOP)/global_route.odb,$(TOP)/clock.odb.inputs flow/common/global_route.tcl flow/common/net_split.tcl flow/common/route_prep.tcl $(ROUTE_EDITS_TCL) flow/common/mode_hold.tcl flow/common/hold_trim.tcl flow/common/scan_d_pins.tcl flow/common/case_timing.tcl $(TOP_SDC_ALL) $(TOP_BACKEND),$(TOP_HOLD_MODES),\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/global_route.tcl) $(foreach mode,$(TOP_HOLD_MODES),&& $(call mode_hold,$(mode))) \
	  && $(call openroad,hpf_top,$(TOP_SDC),flow/common/hold_trim.tcl) && $(route_case))

route-top: groute-top
	$(call stage,route-top,$(TOP)/route.odb,$(TOP)/global_route.odb.inputs flow/common/detail_route.tcl flow/common/route_prep.tcl flow/common/route_keep.tcl $(ROUTE_ECO_TCL) flow/hpf_top/route_eco.tcl $(TOP_SDC_ALL) $(TOP_BACKEND),,\
	  $(call openroad_route,hpf_top,$(TOP_SDC),flow/common/detail_route.tcl))

eco-top: route-top
	$(call stage,eco-top,$(TOP)/eco.odb,$(TOP)/route.odb.inputs $(ECO_CELLS_TCL) flow/hpf_top/eco_cells.tcl $(TOP_SDC_ALL) $(TOP_BACKEND),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/eco_stage.tcl))

final-top: eco-top
	$(call stage,final-top,$(TOP)/final.odb,$(TOP)/eco.odb.inputs flow/common/final.tcl flow/common/power_fill.tcl flow/common/eco_swap.tcl flow/hpf_top/eco.tcl $(TOP_SDC_ALL) $(TOP_BACKEND),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/final.tcl))
	$(call stage,report-final-top,$(TOP)/reports/final_route.txt,$(TOP)/final.odb.inputs flow/common/final_report.tcl $(REPORT_TCL) $(TOP_BACKEND),,\
	  $(call openroad,hpf_top,$(TOP_SDC),flow/common/final_report.tcl),$(TOP)/logs)

clean:
	rm -rf $(LANE) $(TOP)

include mk/views.mk
include mk/flat.mk
include mk/flush.mk
include mk/ir.mk
include mk/reset.mk
include tests/test.mk
include mk/signoff.mk
include mk/scanchk.mk
include mk/handoff.mk
