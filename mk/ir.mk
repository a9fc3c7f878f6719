# ============================================================================
# ir.mk : static IR drop of both levels, and the IR sum
# ============================================================================
# Included by the Makefile. The targets read the databases named below and
# depend on no stage target: each fails when an input is missing. Results go
# to build/ir/<level>/<load>/ (flow/common/ir.tcl says what each file holds).
#
#   ir-sources      the top's [power] sources block for sign-off, and its
#                   bump pads for the top's runs
#   ir-lane-func    the lane under the peak functional load
#   ir-lane-shift   the lane in its shift slot
#   ir-top-func     the top under the peak functional load, each lane at the
#                   load of ir-lane-func
#   ir-top-shift    the top in each of the five shift slots, the shifting
#                   lane at the load of ir-lane-shift and the others idle
#   ir-sum          the split of "Barramundi-HPF specification", section
#                   8.2, for both loads, from the results above
#   test-ir         the IR sum's own tests, and those of the lane's load
#                   pieces laid on its pin shapes (flow/common/ir_loads.tcl)
#
# Without a simulation the functional load takes the functional constraints'
# default activity, and the shift slot a stand-in (flow/common/ir.tcl); each
# result's summary.txt names the activity it used. The lane's shift slot
# comes from IR_LANE_SHIFT_VCD once that file exists.

IR_LANE_DB           ?= build/hpf_lane/final.odb
IR_TOP_DB            ?= build/hpf_top/final.odb
IR_DIR               ?= build/ir
IR_LANE_FUNC_VCD     ?=
IR_TOP_FUNC_VCD      ?=
IR_FUNC_VCD_SCOPE    ?=
IR_LANE_SHIFT_VCD    ?= build/flush/hpf_lane/shift_slot.vcd
IR_LANE_SHIFT_WINDOW ?= $(basename $(IR_LANE_SHIFT_VCD)).txt
# The top's own slot (shift_clk4) from a simulation, if given
IR_TOP_SHIFT_VCD     ?=
IR_TOP_SHIFT_WINDOW  ?= $(basename $(IR_TOP_SHIFT_VCD)).txt
IR_SLOTS             := u_lane0 u_lane1 u_lane2 u_lane3 top

IR_LANE_OUT := $(IR_DIR)/hpf_lane
IR_TOP_OUT  := $(IR_DIR)/hpf_top
IR_RUN      := openroad -no_init -exit -threads 4 flow/common/ir.tcl

# Results of the lane's runs, and of each level's run, as ir_sum reads them
IR_SUM_LANE_FUNC  ?= $(IR_LANE_OUT)/func
IR_SUM_TOP_FUNC   ?= $(IR_TOP_OUT)/func
IR_SUM_LANE_SHIFT ?= $(IR_LANE_OUT)/shift
IR_SUM_TOP_SHIFT  ?= $(foreach slot,$(IR_SLOTS),$(IR_TOP_OUT)/shift_$(slot))

.PHONY: ir-sources signoff-sources ir-lane-func ir-lane-shift ir-top-func ir-top-shift ir-sum test-ir

# $(call ir_inputs,FILES): stops with a message when one is missing
ir_inputs = @for file in $(1); do \
	  [ -f $$file ] || { echo "ir: missing input $$file"; exit 1; }; \
	done

# $(call ir_run,LOG,SETTINGS): one run of flow/common/ir.tcl, its log kept
ir_run = @mkdir -p $(IR_DIR)/logs; \
	echo "ir: $(1), log in $(IR_DIR)/logs/$(1).log"; \
	$(2) $(IR_RUN) > $(IR_DIR)/logs/$(1).log 2>&1 \
	  || { echo "ir: $(1) FAILED, see $(IR_DIR)/logs/$(1).log"; tail -5 $(IR_DIR)/logs/$(1).log; exit 1; }; \
	sed -n '/^worst\|^copy .* pins/p' $(IR_DIR)/logs/$(1).log

ir-sources:
	$(call ir_inputs,$(IR_TOP_DB))
	python3 scripts/bump_sources.py --odb $(IR_TOP_DB) --out $(IR_TOP_OUT)/sources.toml \
	  --pads $(IR_TOP_OUT)/pads.csv
	@echo "ir-sources: $(IR_TOP_OUT)/sources.toml holds the [power] block for signoff/hpf_top.toml"

# The committed copy that the top's sign-off configuration includes
signoff-sources: ir-sources
	cp $(IR_TOP_OUT)/sources.toml signoff/hpf_top.sources.toml

ir-lane-func:
	$(call ir_inputs,$(IR_LANE_DB) $(IR_LANE_FUNC_VCD))
	$(call ir_run,lane_func,IR_LEVEL=hpf_lane IR_DB=$(IR_LANE_DB) IR_WORKLOAD=func \
	  IR_OUT=$(IR_LANE_OUT)/func IR_VCD=$(IR_LANE_FUNC_VCD) IR_VCD_SCOPE=$(IR_FUNC_VCD_SCOPE))

ir-lane-shift:
	$(call ir_inputs,$(IR_LANE_DB))
	@if [ -f $(IR_LANE_SHIFT_VCD) ]; then \
	  echo "ir-lane-shift: shift slot from $(IR_LANE_SHIFT_VCD)"; \
	else \
	  echo "ir-lane-shift: no $(IR_LANE_SHIFT_VCD), so the shift slot is the stand-in"; \
	fi
	$(call ir_run,lane_shift,IR_LEVEL=hpf_lane IR_DB=$(IR_LANE_DB) IR_WORKLOAD=shift \
	  IR_OUT=$(IR_LANE_OUT)/shift \
	  IR_VCD=$$([ -f $(IR_LANE_SHIFT_VCD) ] && echo $(IR_LANE_SHIFT_VCD)) IR_WINDOW=$(IR_LANE_SHIFT_WINDOW))

ir-top-func: ir-sources
	$(call ir_inputs,$(IR_LANE_OUT)/func/power.txt $(IR_LANE_OUT)/func/loads.csv $(IR_TOP_FUNC_VCD))
	$(call ir_run,top_func,IR_LEVEL=hpf_top IR_DB=$(IR_TOP_DB) IR_WORKLOAD=func \
	  IR_OUT=$(IR_TOP_OUT)/func IR_PADS=$(IR_TOP_OUT)/pads.csv IR_LANE=$(IR_LANE_OUT)/func \
	  IR_VCD=$(IR_TOP_FUNC_VCD) IR_VCD_SCOPE=$(IR_FUNC_VCD_SCOPE))

ir-top-shift: ir-sources
	$(call ir_inputs,$(IR_LANE_OUT)/shift/power.txt $(IR_LANE_OUT)/shift/loads.csv $(IR_TOP_SHIFT_VCD))
	@mkdir -p $(IR_DIR)/logs; \
	for slot in $(IR_SLOTS); do \
	  vcd=""; window=""; \
	  if [ $$slot = top ] && [ -n "$(IR_TOP_SHIFT_VCD)" ]; then \
	    vcd=$(IR_TOP_SHIFT_VCD); window=$(IR_TOP_SHIFT_WINDOW); \
	  fi; \
	  log=$(IR_DIR)/logs/top_shift_$$slot.log; \
	  echo "ir: top_shift_$$slot, log in $$log"; \
	  IR_LEVEL=hpf_top IR_DB=$(IR_TOP_DB) IR_WORKLOAD=shift IR_SLOT=$$slot \
	    IR_OUT=$(IR_TOP_OUT)/shift_$$slot IR_PADS=$(IR_TOP_OUT)/pads.csv IR_LANE=$(IR_LANE_OUT)/shift \
	    IR_VCD=$$vcd IR_WINDOW=$$window $(IR_RUN) > $$log 2>&1 \
	    || { echo "ir: top_shift_$$slot FAILED, see $$log"; tail -5 $$log; exit 1; }; \
	  sed -n '/^worst\|^copy .* pins/p' $$log; \
	done

ir-sum:
	python3 scripts/ir_sum.py --load func $(IR_SUM_LANE_FUNC) $(IR_SUM_TOP_FUNC) \
	  --load shift $(IR_SUM_LANE_SHIFT) $(IR_SUM_TOP_SHIFT)

test-ir:
	python3 -m pytest -q tests/test_ir_sum.py tests/test_ir_loads.py
