# ============================================================================
# test.mk : the test command of the README and of continuous integration
# ============================================================================
# Included by the Makefile. Each part stops the run on its own failure. A
# sign-off run exits non-zero on SIGNOFF FAIL or ERROR, and PARTIAL is the
# best verdict that --only and --early give.

SIGNOFF_J ?= 4

FORMAL_PROOFS  := hpf_testclk hpf_testclk_broken scan_si scan_si_broken \
                  hpf_bankq_free hpf_bankq_free_broken hpf_hitbuf_head hpf_hitbuf_head_broken \
                  hpf_lanecfg_cmd hpf_lanecfg_cmd_broken hpf_xbar_done_broken
FORMAL_QDEPTHS := 6 5 4
FORMAL_RUNS    := $(addprefix test-formal-,$(FORMAL_PROOFS))
FORMAL_XBAR    := $(addprefix test-formal-hpf_xbar_done_q,$(FORMAL_QDEPTHS))
SCRIPT_PARTS   := test-scripts-layout test-scripts-flush test-scripts-scan test-scripts-reset test-scripts-eco

.PHONY: test test-model test-scripts $(SCRIPT_PARTS) test-formal $(FORMAL_XBAR) $(FORMAL_RUNS) \
        test-functions test-lane-index test-rstn-multicycle test-benches test-lane-function test-top-function \
        test-lane-flow test-lane-early test-top-early test-lane test-fill

# Each part is a target of its own, and the parts share four job slots, each
# part's output kept together. Two chains set the run's length: the two
# bench sign-off runs, one after the other (test-benches), and the lane
# from synthesis through placement to its checks and its early sign-off run
# (test-lane). In the CI run of commit d4a6289 on four cores (27.5 minutes)
# they took 22.9 and 22.5 minutes, and the stall decision's proof at depth 6
# 25.4 minutes. Each chain is one job, so that it holds its slot from its
# first step to its last; when the lane's stages were jobs of their own
# (commit 8d44d0c, 21.5 minutes) the other parts took the slot in turn and
# the lane's scan stage started 6 minutes after its synthesis. The proof at
# depth 6 takes the third slot. The other parts (test-fill) run in the
# fourth and in any slot left free, at a lower priority (nice), so that they
# take the cores that the chains leave idle rather than slowing the chains
# (commit 6374425, 19.2 minutes, the four cores busy for the first 18). A
# failing part stops the run once the parts already started have ended.
TEST_CHAINS    := test-benches test-lane test-formal-hpf_xbar_done_q6
TEST_FILL      := test-top-early $(filter-out test-formal-hpf_xbar_done_q6,$(FORMAL_XBAR)) $(FORMAL_RUNS) \
                  test-lane-index test-rstn-multicycle $(SCRIPT_PARTS) test-model
TEST_J         ?= 4
TEST_FILL_NICE ?= 10

test:
	$(MAKE) --no-print-directory -j $(TEST_J) --output-sync=target $(TEST_CHAINS) test-fill
	@echo "make test: every part passed"

test-lane:
	$(MAKE) --no-print-directory test-lane-flow test-lane-early

test-fill:
	nice -n $(TEST_FILL_NICE) $(MAKE) --no-print-directory $(TEST_FILL)

# Reference model
test-model:
	python3 -m pytest -q tests/test_model.py

# Own layout scripts, in five parts that run side by side
test-scripts: $(SCRIPT_PARTS)

test-scripts-layout:
	python3 -m pytest -q tests/test_scripts.py tests/test_ir_sum.py tests/test_flat_summary.py tests/test_gds.py tests/test_lef_pieces.py \
	  tests/test_ir_loads.py tests/test_pdn_m7.py tests/test_clock_lanes.py \
	  tests/test_net_split.py tests/test_route_keep.py

test-scripts-flush:
	python3 -m pytest -q tests/test_scan_flush.py

test-scripts-scan:
	python3 -m pytest -q tests/test_scan_enable.py tests/test_scan_chains.py tests/test_leaf_order.py

test-scripts-reset:
	python3 -m pytest -q tests/test_reset_sim.py tests/test_handoff.py

test-scripts-eco:
	python3 -m pytest -q tests/test_eco_swap.py tests/test_eco_cells.py

# Ring-counter proof, and the same proof seen to fail on a divider that
# keeps an illegal start state. The scan-flop SI proof, and the same proof
# seen to fail on a flop whose mux takes SI with SE low. The bank queue's
# occupancy registers, and the same proof seen to fail on stale ones. The
# hit buffer's head valid register, and the same proof seen to fail on a
# stale one. The lane's filter RAM command registers, and the same proof seen
# to fail on read enables that a reset does not stop. The crossbar's stall
# decision against the former one at each queue depth, each from a copy of
# the package with its depth, and the same proof seen to fail on a bank that
# takes one window too many. Each proof is a target of its own, so that the
# proofs run side by side; each depth's task writes its own copy of the
# package before its proof.
test-formal: $(FORMAL_XBAR) $(FORMAL_RUNS)

$(FORMAL_RUNS): test-formal-%:
	cd tests/formal && sby -f -d ../../build/formal/$* $*.sby

$(FORMAL_XBAR): test-formal-hpf_xbar_done_q%:
	@mkdir -p build/formal/package/$*
	@sed -E "s/(localparam int HPF_QDEPTH *= *)[0-9]+;/\1$*;/" $(RTL_PACKAGE) > build/formal/package/$*/hpf_pkg.sv
	@grep -q "HPF_QDEPTH *= *$*;" build/formal/package/$*/hpf_pkg.sv || { echo "depth $*: package copy not changed"; exit 1; }
	cd tests/formal && sby -f -d ../../build/formal/hpf_xbar_done_q$* hpf_xbar_done.sby q$*

# The segment table's index checks on the lane bench, and the same checks
# seen to fail on a table that frees its entries one probe early. The top
# bench's rst_n check in test mode, and the same check seen to fail on a
# release without the tester's hold and on one at the rise of shift_clk4.
# Its check of the other inputs' change window, seen to fail on inputs
# driven 5 ns after the rise of shift_clk4 and on inputs driven at the rise.
# Then the two bench sign-off runs.
test-functions: test-lane-index test-rstn-multicycle test-benches

test-lane-index:
	python3 -m pytest -q tests/test_lane_index.py

test-rstn-multicycle:
	python3 -m pytest -q tests/test_rstn_multicycle.py

# The two bench runs go one after the other: run side by side with each
# other and the placement, the lane's mutants could not start a bench ("Text
# file busy", a CI run at commit 62991be). The top's run, the longer, goes
# first.
test-benches:
	$(MAKE) --no-print-directory test-top-function
	$(MAKE) --no-print-directory test-lane-function

# Lock, design, benches, coverage and mutants at both levels. Coverage joined
# at RTL freeze (specification, section 13.5).
test-lane-function:
	signoff run signoff/hpf_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/test_lane_function

test-top-function:
	signoff run signoff/hpf_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/test_top_function

# The lane, the main partition, through placement, then the gate on its
# database and the floorplan and scan targets
test-lane-flow: place-lane
	GATE_DB=$(LANE)/place.odb openroad -no_init -exit flow/common/gate.tcl
	python3 scripts/check_floorplan.py $(LANE)/place.odb \
	  --settings flow/hpf_lane/setup.tcl --settings flow/hpf_lane/place.tcl

# Constraints at every level: the placed lane and the synthesized top
test-lane-early: place-lane
	signoff run signoff/hpf_lane.toml --early $(LANE)/place.odb -j $(SIGNOFF_J) --out build/signoff/test_lane_early

test-top-early: synth-top
	signoff run signoff/hpf_top.toml --early $(TOP)/synth.v -j $(SIGNOFF_J) --out build/signoff/test_top_early
