# ============================================================================
# scanchk.mk : scan checks on the routed databases and netlists of both levels
# ============================================================================
# Included by the Makefile. The targets read the files named below and
# depend on no stage target: each fails when an input is missing.
#
#   scan-enable-lane  every scan flop's SE driven from scan_en, in the lane's
#                     final netlist (scripts/scan_enable_check.py); the
#                     ground of the functional mode's false path to SI
#   scan-enable-top   the same in the top's final netlist, with the lanes as
#                     black boxes whose scan_en pins are checked too
#   chains-lane       the lane's chain descriptions from its routed database
#                     (flow/scan/chains.tcl), compared with the stitch's,
#                     into build/hpf_lane/scan_chains.final.txt
#   chains-top        the same at the top, through the lanes by the lane's
#                     routed description (run chains-lane first); the top's
#                     scan_chains.txt is the clock stage's, which orders the
#                     top's segments by leaf (scan_leaf_order)
#   test-scanchk      the checks' own tests on small cases
#
# The scan flush (mk/flush.mk) reads the chains-* descriptions by default.

SCANCHK_LANE_NETLIST ?= build/hpf_lane/final.v
SCANCHK_TOP_NETLIST  ?= build/hpf_top/final.v
SCANCHK_LANE_LEF     ?= build/hpf_lane/abstract/hpf_lane.lef
SCANCHK_DIR          ?= build/scanchk

CHAINS_LANE_DB       ?= build/hpf_lane/final.odb
CHAINS_LANE_STITCH   ?= build/hpf_lane/scan_chains.txt
CHAINS_LANE_OUT      ?= build/hpf_lane/scan_chains.final.txt
CHAINS_TOP_DB        ?= build/hpf_top/final.odb
CHAINS_TOP_STITCH    ?= build/hpf_top/scan_chains.txt
CHAINS_TOP_OUT       ?= build/hpf_top/scan_chains.final.txt
# The lanes' chains as the lane's routed database gives them
CHAINS_TOP_BLOCK     ?= $(CHAINS_LANE_OUT)
# OpenROAD threads of the walk
CHAINS_JOBS          ?= 4

SCAN_ENABLE := python3 scripts/scan_enable_check.py

.PHONY: scan-enable-lane scan-enable-top chains-lane chains-top test-scanchk

# $(call scanchk_inputs,FILES): stops with a message when one is missing
scanchk_inputs = @for file in $(1); do \
	  [ -f $$file ] || { echo "scan check: missing input $$file"; exit 1; }; \
	done

scan-enable-lane:
	$(call scanchk_inputs,$(SCANCHK_LANE_NETLIST))
	$(SCAN_ENABLE) $(SCANCHK_LANE_NETLIST) --top hpf_lane --report $(SCANCHK_DIR)/hpf_lane/scan_enable.txt

scan-enable-top:
	$(call scanchk_inputs,$(SCANCHK_TOP_NETLIST) $(SCANCHK_LANE_LEF))
	$(SCAN_ENABLE) $(SCANCHK_TOP_NETLIST) --top hpf_top --lef $(SCANCHK_LANE_LEF) \
	  --report $(SCANCHK_DIR)/hpf_top/scan_enable.txt

chains-lane:
	$(call scanchk_inputs,$(CHAINS_LANE_DB) $(CHAINS_LANE_STITCH))
	@mkdir -p $(SCANCHK_DIR)/hpf_lane
	FLOW_LEVEL=hpf_lane CHAINS_DB=$(CHAINS_LANE_DB) CHAINS_STITCH=$(CHAINS_LANE_STITCH) \
	  CHAINS_OUT=$(CHAINS_LANE_OUT) openroad -no_init -exit -threads $(CHAINS_JOBS) flow/scan/chains.tcl \
	  2>&1 | tee $(SCANCHK_DIR)/hpf_lane/chains.log

chains-top:
	$(call scanchk_inputs,$(CHAINS_TOP_DB) $(CHAINS_TOP_STITCH) $(CHAINS_TOP_BLOCK))
	@mkdir -p $(SCANCHK_DIR)/hpf_top
	FLOW_LEVEL=hpf_top CHAINS_DB=$(CHAINS_TOP_DB) CHAINS_STITCH=$(CHAINS_TOP_STITCH) \
	  CHAINS_BLOCK=$(CHAINS_TOP_BLOCK) CHAINS_OUT=$(CHAINS_TOP_OUT) \
	  openroad -no_init -exit -threads $(CHAINS_JOBS) flow/scan/chains.tcl \
	  2>&1 | tee $(SCANCHK_DIR)/hpf_top/chains.log

test-scanchk:
	python3 -m pytest -q tests/test_scan_enable.py tests/test_scan_chains.py tests/test_leaf_order.py
