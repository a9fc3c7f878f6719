# ============================================================================
# flat.mk : flat timing of hpf_top across the lane boundary
# ============================================================================
# Included by the Makefile. flat-top times hpf_top with the lane's netlist and
# parasitics in each of the four copies, in every mode at SS and FF, one sta
# session for each (flow/common/flat_sta.tcl), then sets the figures beside
# sign-off's hierarchical ones (scripts/flat_summary.py).
#
#   make flat-top          from both levels' sign-off runs
#   make flat-dev          func at SS from the placed databases, with
#                          parasitics estimated from placement and ideal
#                          clocks; not sign-off figures
#   make flat-bad-inputs   each input check of the script seen to fail once
#
# A SPEF path holds {corner}, which each session replaces with its corner.

FLAT_DIR            ?= build/flat
FLAT_MODES          ?= func shift capture
FLAT_CORNERS        ?= SS FF
FLAT_LANE_NETLIST   ?= build/signoff/hpf_lane/layout/final.v
FLAT_TOP_NETLIST    ?= build/signoff/hpf_top/layout/final.v
FLAT_LANE_SPEF      ?= build/signoff/hpf_lane/parasitics/{corner}.spef
FLAT_TOP_SPEF       ?= build/signoff/hpf_top/parasitics/{corner}.spef
FLAT_MENDED_LIBERTY ?= build/signoff/hpf_top/liberty
FLAT_SIGNOFF_REPORT ?= build/signoff/hpf_top/report.json
FLAT_CLOCKS         ?= propagated
FLAT_SOURCE         ?= sign-off runs of hpf_lane and hpf_top: final netlists and extracted SPEF
FLAT_UNANNOTATED    ?= 5
# --judge makes negative flat slack fail the summary (make signoff sets it)
FLAT_JUDGE          ?=

# Six sessions run three at a time, with 4 threads each, so that the
# machine's other jobs keep their share. On the placed inputs a session
# peaked at 2.2 GB with ideal clocks and 4.7 GB with propagated ones.
FLAT_JOBS           ?= 3
FLAT_THREADS        ?= 4
# In OpenSTA a search from an input that gates or selects a clock ahead of
# its reference pin never ends. The script searches through the lane pins,
# never from an input, and a session that still hangs fails by time-out
# instead of holding the run.
FLAT_TIMEOUT_S      ?= 3600

# The sessions and the summary run in a make of their own, which reads the
# same makefile as this one.
FLAT_MAKE           := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FLAT_SCRIPT         := flow/common/flat_sta.tcl
FLAT_SUMMARY        := scripts/flat_summary.py
FLAT_REPORTS         = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_spef   = $(if $(1),$(subst {corner},$(2),$(1)))

.PHONY: flat-top flat-reports flat-summary flat-dev flat-dev-inputs flat-bad-inputs

flat-top:
	$(FLAT_MAKE) -j $(FLAT_JOBS) flat-reports
	$(FLAT_MAKE) flat-summary

flat-reports: $(FLAT_REPORTS)

# One session: MODE_CORNER.txt. The stage is redone when the content of an
# input or a setting changes.
$(FLAT_DIR)/%.txt: FORCE_FLAT
	$(call stage,flat_$*,$@,$(FLAT_SCRIPT) flow/common/library.tcl constraints/hpf_top.common.sdc \
	  constraints/hpf_top.$(call flat_mode,$*).sdc /opt/signoff/sdc.tcl \
	  $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) \
	  $(call flat_spef,$(FLAT_LANE_SPEF),$(call flat_corner,$*)) \
	  $(call flat_spef,$(FLAT_TOP_SPEF),$(call flat_corner,$*)) \
	  $(shell find $(FLAT_MENDED_LIBERTY) -name '*_$(call flat_corner,$*)_*.lib' 2>/dev/null | sort),\
	  $(FLAT_CLOCKS) $(FLAT_SOURCE) $(FLAT_UNANNOTATED) $(FLAT_MENDED_LIBERTY),\
	  FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LANE_NETLIST='$(FLAT_LANE_NETLIST)' FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' \
	  FLAT_LANE_SPEF='$(call flat_spef,$(FLAT_LANE_SPEF),$(call flat_corner,$*))' \
	  FLAT_TOP_SPEF='$(call flat_spef,$(FLAT_TOP_SPEF),$(call flat_corner,$*))' \
	  FLAT_MENDED_LIBERTY='$(FLAT_MENDED_LIBERTY)' FLAT_CLOCKS='$(FLAT_CLOCKS)' \
	  FLAT_SOURCE='$(FLAT_SOURCE)' FLAT_UNANNOTATED='$(FLAT_UNANNOTATED)' FLAT_OUT='$@' \
	  /usr/bin/time -f 'flat_$*: %e s wall and %M kB peak' \
	  timeout $(FLAT_TIMEOUT_S) sta -no_init -exit -threads $(FLAT_THREADS) $(FLAT_SCRIPT),$(FLAT_DIR)/logs)

FORCE_FLAT:

# Sign-off's report may come or go, so the summary is always written afresh.
flat-summary:
	python3 $(FLAT_SUMMARY) --folder $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --signoff-report $(FLAT_SIGNOFF_REPORT) $(FLAT_JUDGE)

# ----------------------------------------------------------------------------
# Development inputs
# ----------------------------------------------------------------------------
# Before the routed layouts exist: each level's netlist written from its
# placed database, and parasitics estimated from placement with the flow's
# layer values. The top's placed netlist holds the lane as a black box, and
# the session links the lane's netlist in its place. The placed databases
# have no clock tree, so clocks are ideal. One estimate serves every corner,
# as the kit has one RC set.
FLAT_DEV := build/flat/dev

flat-dev-inputs: $(FLAT_DEV)/hpf_lane.v $(FLAT_DEV)/hpf_top.v

$(FLAT_DEV)/%.v: build/%/place.odb flow/common/corners.tcl flow/common/library.tcl
	@mkdir -p $(FLAT_DEV)
	@printf '%s\n' \
	  '# Written by mk/flat.mk: a placed netlist and estimated parasitics for flat timing' \
	  'source flow/common/corners.tcl' \
	  'read_db $<' \
	  'load_corners SS' \
	  'set_flow_rc' \
	  'write_verilog $@' \
	  'estimate_parasitics -placement -spef_file $(FLAT_DEV)/$*.spef' > $(FLAT_DEV)/$*.write.tcl
	openroad -no_init -exit -threads $(FLAT_THREADS) $(FLAT_DEV)/$*.write.tcl > $(FLAT_DEV)/$*.write.log 2>&1 \
	  || { tail -20 $(FLAT_DEV)/$*.write.log; exit 1; }
	@test -s $(FLAT_DEV)/$*.spef || { echo "no estimated SPEF for $*"; exit 1; }

flat-dev: flat-dev-inputs
	$(FLAT_MAKE) flat-top FLAT_DIR=$(FLAT_DEV) FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_LANE_NETLIST=$(FLAT_DEV)/hpf_lane.v FLAT_TOP_NETLIST=$(FLAT_DEV)/hpf_top.v \
	  FLAT_LANE_SPEF=$(FLAT_DEV)/hpf_lane.spef FLAT_TOP_SPEF=$(FLAT_DEV)/hpf_top.spef \
	  FLAT_MENDED_LIBERTY=build/signoff/hpf_top.early/liberty FLAT_CLOCKS=ideal \
	  FLAT_SOURCE='placed netlists (build/hpf_lane/place.odb, build/hpf_top/place.odb), parasitics estimated from placement, ideal clocks: not sign-off'

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each run must end non-zero with its own message, on the development
# inputs: a missing SPEF, a lane netlist with ports and no cells, the top's
# SPEF read into the lane copies (the lanes' nets then have no parasitics),
# and the kit's clock-gate Liberty in shift mode (registers without their
# active edge).
FLAT_BAD := $(FLAT_DEV)/bad

flat_expect_fail = \
	echo "flat-bad-inputs: $(1)"; \
	if env FLAT_CORNER=SS FLAT_CLOCKS=ideal FLAT_SOURCE='bad input: $(1)' FLAT_OUT=$(FLAT_BAD)/$(1).txt \
	     FLAT_LANE_NETLIST=$(FLAT_DEV)/hpf_lane.v FLAT_TOP_NETLIST=$(FLAT_DEV)/hpf_top.v \
	     FLAT_LANE_SPEF=$(FLAT_DEV)/hpf_lane.spef FLAT_TOP_SPEF=$(FLAT_DEV)/hpf_top.spef \
	     FLAT_MODE=func FLAT_MENDED_LIBERTY=build/signoff/hpf_top.early/liberty $(2) \
	     timeout $(FLAT_TIMEOUT_S) sta -no_init -exit -threads $(FLAT_THREADS) $(FLAT_SCRIPT) \
	     > $(FLAT_BAD)/$(1).log 2>&1; then \
	  echo "  passed, but should have failed"; exit 1; \
	fi; \
	grep -q '$(3)' $(FLAT_BAD)/$(1).log || { echo "  failed without '$(3)'"; tail -5 $(FLAT_BAD)/$(1).log; exit 1; }; \
	test ! -e $(FLAT_BAD)/$(1).txt || { echo "  left a report"; exit 1; }; \
	echo "  failed as expected: $$(grep -m1 'flat:' $(FLAT_BAD)/$(1).log | cut -c1-150)"

flat-bad-inputs: flat-dev-inputs
	@mkdir -p $(FLAT_BAD)
	@$(call flat_expect_fail,missing_spef,FLAT_TOP_SPEF=$(FLAT_BAD)/none.spef,missing or empty top SPEF)
	@$(call flat_expect_fail,lane_without_cells,FLAT_LANE_NETLIST=tests/cases/flat_lane_ports_only.v,holds no cells)
	@$(call flat_expect_fail,lane_spef_of_top,FLAT_LANE_SPEF=$(FLAT_DEV)/hpf_top.spef,loaded drivers without parasitics)
	@$(call flat_expect_fail,kit_gate_in_shift,FLAT_MODE=shift FLAT_MENDED_LIBERTY=,get no active edge)
