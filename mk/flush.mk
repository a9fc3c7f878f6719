# ============================================================================
# flush.mk : gate-level scan chain flush and shift-slot dumps of both levels
# ============================================================================
# Included by the Makefile. The targets read the netlists and chain
# descriptions named below and depend on no stage target: each fails when an
# input is missing. scripts/scan_flush.py does the work; its report is
# build/flush/<level>/flush.txt.
#
#   flush-lane          flush of the lane netlist, 18 SRAM macros watched
#   flush-top           flush of the top with four lane copies, 76 macros
#   shift-vcd-lane      one 2 ns shift slot of the lane as a VCD
#   shift-vcd-top       one 2 ns shift slot of the top, on shift clock
#                       FLUSH_VCD_PHASE
#   flush-netlist-lane  the lane netlist from build/hpf_lane/stitch.odb, for
#   flush-netlist-top   a flush before the final netlists exist; use with
#                       FLUSH_LANE_NETLIST=build/flush/hpf_lane/stitch.v
#                       (and FLUSH_TOP_NETLIST=build/flush/hpf_top/stitch.v)
#   test-flush          the checker's own tests on small netlists

FLUSH_LANE_NETLIST ?= build/hpf_lane/final.v
FLUSH_TOP_NETLIST  ?= build/hpf_top/final.v
# Chain descriptions from the routed databases (make chains-lane and
# chains-top, mk/scanchk.mk). The stitch's own, from the placed databases,
# are build/hpf_lane/scan_chains.txt and build/hpf_top/scan_chains.txt; at
# the top the clock stage writes the latter again for the segments that it
# orders by leaf clock buffer (scan_leaf_order, flow/scan/leaf_order.tcl).
FLUSH_LANE_CHAINS  ?= build/hpf_lane/scan_chains.final.txt
FLUSH_TOP_CHAINS   ?= build/hpf_top/scan_chains.final.txt
FLUSH_DIR          ?= build/flush
# Verilator threads and C++ build jobs
FLUSH_JOBS         ?= 4
# Shift cycle (20 or more) and shift clock of the dumped slot
FLUSH_VCD_CYCLE    ?= 25
FLUSH_VCD_PHASE    ?= 0

FLUSH := python3 scripts/scan_flush.py

.PHONY: flush-lane flush-top shift-vcd-lane shift-vcd-top \
        flush-netlist-lane flush-netlist-top test-flush

# $(call flush_inputs,FILES): stops with a message when one is missing
flush_inputs = @for file in $(1); do \
	  [ -f $$file ] || { echo "flush: missing input $$file"; exit 1; }; \
	done

flush-lane:
	$(call flush_inputs,$(FLUSH_LANE_NETLIST) $(FLUSH_LANE_CHAINS))
	$(FLUSH) flush --mode lane --netlist $(FLUSH_LANE_NETLIST) --chains $(FLUSH_LANE_CHAINS) \
	  --macros 18 --out $(FLUSH_DIR)/hpf_lane -j $(FLUSH_JOBS)

# The top netlist instantiates hpf_lane, so the lane netlist comes with it
flush-top:
	$(call flush_inputs,$(FLUSH_TOP_NETLIST) $(FLUSH_LANE_NETLIST) $(FLUSH_TOP_CHAINS))
	$(FLUSH) flush --mode top --netlist $(FLUSH_TOP_NETLIST) --netlist $(FLUSH_LANE_NETLIST) \
	  --chains $(FLUSH_TOP_CHAINS) --macros 76 --out $(FLUSH_DIR)/hpf_top -j $(FLUSH_JOBS)

shift-vcd-lane:
	$(call flush_inputs,$(FLUSH_LANE_NETLIST))
	$(FLUSH) shift-vcd --mode lane --netlist $(FLUSH_LANE_NETLIST) --top hpf_lane \
	  --cycle $(FLUSH_VCD_CYCLE) --out $(FLUSH_DIR)/hpf_lane -j $(FLUSH_JOBS)

shift-vcd-top:
	$(call flush_inputs,$(FLUSH_TOP_NETLIST) $(FLUSH_LANE_NETLIST))
	$(FLUSH) shift-vcd --mode top --netlist $(FLUSH_TOP_NETLIST) --netlist $(FLUSH_LANE_NETLIST) \
	  --top hpf_top --cycle $(FLUSH_VCD_CYCLE) --phase $(FLUSH_VCD_PHASE) \
	  --out $(FLUSH_DIR)/hpf_top -j $(FLUSH_JOBS)

flush-netlist-lane:
	$(call flush_inputs,build/hpf_lane/stitch.odb)
	FLUSH_DB=build/hpf_lane/stitch.odb FLUSH_NETLIST=$(FLUSH_DIR)/hpf_lane/stitch.v \
	  openroad -no_init -exit -threads $(FLUSH_JOBS) scripts/scan_flush_netlist.tcl

flush-netlist-top:
	$(call flush_inputs,build/hpf_top/stitch.odb)
	FLUSH_DB=build/hpf_top/stitch.odb FLUSH_NETLIST=$(FLUSH_DIR)/hpf_top/stitch.v \
	  openroad -no_init -exit -threads $(FLUSH_JOBS) scripts/scan_flush_netlist.tcl

test-flush:
	python3 -m pytest -q tests/test_scan_flush.py
