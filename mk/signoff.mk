# ============================================================================
# signoff.mk : every level from a clean checkout to GDS, then sign-off and
# the project's own checks, one summary line each
# ============================================================================
# Included by the Makefile after the other mk/ files.
#
#   make signoff          the lane (with its routed ECO), its views, the top
#                         and both GDS files, then every check below, then
#                         the summary; exits non-zero unless every check
#                         passes
#   make signoff-checks   the checks alone, on the databases as they stand
#   make signoff-summary  the summary of the last checks
#
# A build failure stops the target: no check can run without the databases.
# The checks then all run (make -k): a check that fails or cannot run does
# not stop the others. Each writes its log and one line to SUMMARY_DIR;
# a check that wrote no line is listed as not finished, which fails.
#
# Checks, in the order of the summary:
#   signoff-lane, signoff-top   `signoff run` on each level; PASS only on
#                               SIGNOFF PASS (SIGNOFF OPEN lists pending rows)
#   chains-lane, chains-top     chain descriptions from the routed
#                               databases, equal to the stitch's
#   flush-lane, flush-top       gate-level flush of every chain, against
#                               those descriptions
#   scan-enable-lane, -top      every scan flop's SE from scan_en
#   reset-lane, reset-top       four-state reset simulation, each reset alone
#   flat-top                    flat timing in every mode at SS and FF
#   ir                          IR of both workloads at both levels, and the
#                               IR sum
#   slvt-*, hold-*, util-*      SLVT share, hold-buffer share, utilization
#   sram-advance-*              SRAM clock advance at FF on the final
#                               database
#
# SIGNOFF_RUN_ARGS passes more arguments to `signoff run`, such as --record.

SUMMARY_DIR      ?= build/summary
SIGNOFF_RUN_J    ?= 6
SIGNOFF_RUN_ARGS ?=
# Two checks at a time: a sign-off run of the top takes 6 jobs and about
# 20 GB, and the flush and reset simulations of the top several GB each.
SIGNOFF_CHECK_J  ?= 2

SIGNOFF_CHECKS := signoff-lane signoff-top chains-lane chains-top flush-lane flush-top \
  scan-enable-lane scan-enable-top reset-lane reset-top flat-top ir \
  slvt-lane slvt-top hold-lane hold-top util-lane util-top \
  sram-advance-lane sram-advance-top
SIGNOFF_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff signoff-build signoff-checks signoff-summary \
        $(addprefix check-,$(SIGNOFF_CHECKS))

signoff:
	@rm -rf $(SUMMARY_DIR)
	$(SIGNOFF_MAKE) signoff-build
	-$(SIGNOFF_MAKE) -k -j $(SIGNOFF_CHECK_J) signoff-checks
	$(SIGNOFF_MAKE) signoff-summary

# The lane's views come before the top, whose stages read them.
signoff-build:
	$(SIGNOFF_MAKE) lane
	$(SIGNOFF_MAKE) top

signoff-checks: $(addprefix check-,$(SIGNOFF_CHECKS))

# $(call check_run,NAME,COMMAND,PATTERN): runs COMMAND with its output in
# SUMMARY_DIR/NAME.log, then writes NAME's line: PASS when the command
# exits 0, else FAIL, followed by the last log line that matches PATTERN
# (an extended regular expression), or by a note that none did.
check_run = @mkdir -p $(SUMMARY_DIR); \
	log=$(SUMMARY_DIR)/$(1).log; \
	echo "check $(1): running, log in $$log"; \
	if ( $(2) ) > $$log 2>&1; then status=PASS; else status=FAIL; fi; \
	detail=$$(grep -E '$(3)' $$log | tail -1); \
	[ -n "$$detail" ] || { detail="no summary line in $$log"; status=FAIL; }; \
	printf '%-18s %-5s %s\n' "$(1)" "$$status" "$$detail" > $(SUMMARY_DIR)/$(1).txt; \
	cat $(SUMMARY_DIR)/$(1).txt; \
	[ $$status = PASS ]

# Sign-off: the top's levels check reads the lane's report, so the lane runs
# first. `signoff run` exits 0 on SIGNOFF OPEN, which is not a pass here.
check-signoff-lane:
	$(call check_run,signoff-lane,signoff run signoff/hpf_lane.toml -j $(SIGNOFF_RUN_J) $(SIGNOFF_RUN_ARGS) \
	  && tail -1 $$log | grep -q '^SIGNOFF PASS',^SIGNOFF )

check-signoff-top: check-signoff-lane
	$(call check_run,signoff-top,signoff run signoff/hpf_top.toml -j $(SIGNOFF_RUN_J) $(SIGNOFF_RUN_ARGS) \
	  && tail -1 $$log | grep -q '^SIGNOFF PASS',^SIGNOFF )

check-chains-lane:
	$(call check_run,chains-lane,$(SIGNOFF_MAKE) chains-lane,^CHAINS hpf_lane|^CHAINS differs|ERROR)

check-chains-top: check-chains-lane
	$(call check_run,chains-top,$(SIGNOFF_MAKE) chains-top,^CHAINS hpf_top|^CHAINS differs|ERROR)

check-flush-lane: check-chains-lane
	$(call check_run,flush-lane,$(SIGNOFF_MAKE) flush-lane,^flush hpf_lane|^scan_flush)

check-flush-top: check-chains-top
	$(call check_run,flush-top,$(SIGNOFF_MAKE) flush-top,^flush hpf_top|^scan_flush)

check-scan-enable-lane:
	$(call check_run,scan-enable-lane,$(SIGNOFF_MAKE) scan-enable-lane,^scan enable|^scan_enable_check)

check-scan-enable-top:
	$(call check_run,scan-enable-top,$(SIGNOFF_MAKE) scan-enable-top,^scan enable|^scan_enable_check)

check-reset-lane:
	$(call check_run,reset-lane,$(SIGNOFF_MAKE) reset-lane,^reset )

check-reset-top:
	$(call check_run,reset-top,$(SIGNOFF_MAKE) reset-top,^reset )

# Flat timing reads both sign-off runs' netlists and parasitics.
check-flat-top: check-signoff-top
	$(call check_run,flat-top,$(SIGNOFF_MAKE) flat-top FLAT_JUDGE=--judge,^flat_summary)

# IR: the lane's shift slot comes from a gate-level shift simulation, then
# both workloads at both levels and the sum.
check-ir:
	$(call check_run,ir,$(SIGNOFF_MAKE) shift-vcd-lane && $(SIGNOFF_MAKE) ir-lane-func ir-lane-shift \
	  && $(SIGNOFF_MAKE) ir-top-func ir-top-shift && $(SIGNOFF_MAKE) ir-sum,^ir_sum)

# Own layout scripts and the SRAM clock advance on each level's final
# database, one rule set a level (pattern rules would not serve phony
# targets).
define level_checks
check-slvt-$(1):
	$$(call check_run,slvt-$(1),python3 scripts/vt_share.py build/hpf_$(1)/final.odb,^slvt_share_pct)

check-hold-$(1):
	$$(call check_run,hold-$(1),python3 scripts/hold_share.py build/hpf_$(1)/final.odb,^hold_buffer_share_pct)

check-util-$(1):
	$$(call check_run,util-$(1),python3 scripts/utilization.py build/hpf_$(1)/final.odb,^utilization_pct)

check-sram-advance-$(1):
	$$(call check_run,sram-advance-$(1),FLOW_LEVEL=hpf_$(1) FLOW_SDC=constraints/hpf_$(1).func.sdc \
	  ADVANCE_DB=build/hpf_$(1)/final.odb ADVANCE_OUT=$$(SUMMARY_DIR)/sram_advance_$(1) \
	  openroad -no_init -exit -threads 4 flow/common/sram_advance.tcl,^sram_advance )
endef
$(foreach level,lane top,$(eval $(call level_checks,$(level))))

# One line a check, in the order above, and a last line with the count.
signoff-summary:
	@mkdir -p $(SUMMARY_DIR); \
	failed=0; \
	{ echo "make signoff: summary ($$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit'), $$(date -u '+%Y-%m-%d %H:%M UTC'))"; \
	  for check in $(SIGNOFF_CHECKS); do \
	    if [ -f $(SUMMARY_DIR)/$$check.txt ]; then \
	      cat $(SUMMARY_DIR)/$$check.txt; \
	    else \
	      printf '%-18s %-5s %s\n' "$$check" FAIL "did not finish, see $(SUMMARY_DIR)/$$check.log"; \
	    fi; \
	  done; } > $(SUMMARY_DIR)/summary.txt; \
	failed=$$(awk 'NR > 1 && $$2 != "PASS"' $(SUMMARY_DIR)/summary.txt | wc -l); \
	total=$(words $(SIGNOFF_CHECKS)); \
	echo "make signoff: $$((total - failed)) of $$total checks passed" >> $(SUMMARY_DIR)/summary.txt; \
	cat $(SUMMARY_DIR)/summary.txt; \
	[ $$failed -eq 0 ]
