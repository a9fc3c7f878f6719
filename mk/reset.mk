# ============================================================================
# reset.mk : four-state reset simulation of both levels' routed netlists
# ============================================================================
# Included by the Makefile. The targets read the netlists named below and
# depend on no stage target: each fails when an input is missing.
# scripts/reset_sim.py does the work in Icarus; its report is
# $(RESET_DIR)/<level>/reset.txt, whose last line is
# "reset <level>: PASS" or "reset <level>: FAIL (...)". A target exits
# non-zero on FAIL, and on any failure to build or run.
#
#   reset-lane   the lane netlist, rst_n alone
#   reset-top    the top with four lane copies, rst_n alone and hresetn
#                alone, the two runs side by side
#   test-reset   the script's own tests on small netlists

RESET_LANE_NETLIST ?= build/hpf_lane/final.v
RESET_TOP_NETLIST  ?= build/hpf_top/final.v
RESET_DIR          ?= build/reset
# Runs side by side (the top has one run per reset port)
RESET_JOBS         ?= 2

RESET := python3 scripts/reset_sim.py

.PHONY: reset-lane reset-top test-reset

# $(call reset_inputs,FILES): stops with a message when one is missing
reset_inputs = @for file in $(1); do \
	  [ -f $$file ] || { echo "reset: missing input $$file"; exit 1; }; \
	done

reset-lane:
	$(call reset_inputs,$(RESET_LANE_NETLIST))
	$(RESET) --level lane --netlist $(RESET_LANE_NETLIST) --out $(RESET_DIR)/hpf_lane -j $(RESET_JOBS)

# The top netlist instantiates hpf_lane, so the lane netlist comes with it
reset-top:
	$(call reset_inputs,$(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST))
	$(RESET) --level top --netlist $(RESET_TOP_NETLIST) --netlist $(RESET_LANE_NETLIST) \
	  --out $(RESET_DIR)/hpf_top -j $(RESET_JOBS)

test-reset:
	python3 -m pytest -q tests/test_reset_sim.py
