# ============================================================================
# test.mk : the test command of the README and of continuous integration
# ============================================================================
# Included by the Makefile. Each part stops the run on its own failure. A
# sign-off run exits non-zero on SIGNOFF FAIL or ERROR, and PARTIAL is the
# best verdict that --only and --early give.

SIGNOFF_J ?= 4

.PHONY: test test-model test-scripts test-formal test-functions test-lane-function test-top-function \
        test-lane-flow test-lane-early test-top-early

# The parts run side by side, four at a time, each part's output kept
# together: the lane's placement (8 threads) and the sign-off runs of the
# benches set the run's length. The two bench runs go one after the other:
# run side by side with each other and the placement, the lane's mutants
# could not start a bench ("Text file busy", a CI run at commit 62991be).
# A failing part stops the run once the parts already started have ended.
TEST_PARTS := test-model test-scripts test-formal test-functions \
              test-lane-flow test-lane-early test-top-early
TEST_J     ?= 4

test:
	$(MAKE) --no-print-directory -j $(TEST_J) --output-sync=target $(TEST_PARTS)
	@echo "make test: every part passed"

# Reference model and own layout scripts
test-model:
	python3 -m pytest -q tests/test_model.py

test-scripts:
	python3 -m pytest -q tests/test_scripts.py tests/test_ir_sum.py tests/test_flat_summary.py tests/test_gds.py tests/test_lef_pieces.py \
	  tests/test_ir_loads.py tests/test_pdn_m7.py
	python3 -m pytest -q tests/test_scan_flush.py
	python3 -m pytest -q tests/test_scan_enable.py tests/test_scan_chains.py
	python3 -m pytest -q tests/test_reset_sim.py tests/test_handoff.py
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
# takes one window too many.
FORMAL_QDEPTHS := 4 5 6

test-formal:
	cd tests/formal && sby -f -d ../../build/formal/hpf_testclk hpf_testclk.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_testclk_broken hpf_testclk_broken.sby
	cd tests/formal && sby -f -d ../../build/formal/scan_si scan_si.sby
	cd tests/formal && sby -f -d ../../build/formal/scan_si_broken scan_si_broken.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_bankq_free hpf_bankq_free.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_bankq_free_broken hpf_bankq_free_broken.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_hitbuf_head hpf_hitbuf_head.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_hitbuf_head_broken hpf_hitbuf_head_broken.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_lanecfg_cmd hpf_lanecfg_cmd.sby
	cd tests/formal && sby -f -d ../../build/formal/hpf_lanecfg_cmd_broken hpf_lanecfg_cmd_broken.sby
	@for depth in $(FORMAL_QDEPTHS); do \
	  mkdir -p build/formal/package/$$depth; \
	  sed -E "s/(localparam int HPF_QDEPTH *= *)[0-9]+;/\1$$depth;/" $(RTL_PACKAGE) > build/formal/package/$$depth/hpf_pkg.sv; \
	  grep -q "HPF_QDEPTH *= *$$depth;" build/formal/package/$$depth/hpf_pkg.sv || { echo "depth $$depth: package copy not changed"; exit 1; }; \
	done
	cd tests/formal && for depth in $(FORMAL_QDEPTHS); do \
	  sby -f -d ../../build/formal/hpf_xbar_done_q$$depth hpf_xbar_done.sby q$$depth || exit 1; \
	done
	cd tests/formal && sby -f -d ../../build/formal/hpf_xbar_done_broken hpf_xbar_done_broken.sby

# The segment table's index checks on the lane bench, and the same checks
# seen to fail on a table that frees its entries one probe early. The top
# bench's rst_n check in test mode, and the same check seen to fail on a
# release without the tester's hold and on one at the rise of shift_clk4.
# Its check of the other inputs' change window, seen to fail on inputs
# driven 5 ns after the rise of shift_clk4 and on inputs driven at the rise.
test-functions:
	python3 -m pytest -q tests/test_lane_index.py
	python3 -m pytest -q tests/test_rstn_multicycle.py
	$(MAKE) --no-print-directory test-lane-function
	$(MAKE) --no-print-directory test-top-function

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
