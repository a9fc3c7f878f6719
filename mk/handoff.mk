# ============================================================================
# handoff.mk : hand-off folders of both levels for the chip's integration
# ============================================================================
# Included by the Makefile after views.mk, whose scripts and settings
# (VIEW_TCL, LANE_SETUP, TOP_SETUP, the stage runner) it uses. The targets
# read the databases and layouts named below and depend on no stage target:
# each fails when an input is missing.
#
#   make -j3 handoff     build/handoff/hpf_lane/ and build/handoff/hpf_top/
#   make handoff-lane    the lane's folder only
#   make handoff-top     the top's folder, with the lane's timing views
#
# Each folder holds the files that "Barramundi-HPF integration datasheet",
# section 9, names: <level>.gds, <level>.lef, <level>_{SS,TT,FF}.lib,
# <level>.v, <level>_{SS,TT,FF}.spef and <level>.{func,shift,capture}.sdc,
# and <level>.manifest, which gives each file's size, sha256 and source
# database (scripts/handoff_manifest.py).
# The views are written by flow/common/abstract.tcl into
# $(HANDOFF_DIR)/work/<level>/, with their logs in $(HANDOFF_DIR)/work/logs/,
# and copied into the folder when all are written.
#
# Each Liberty view is written in a session of its own, with its corner
# alone: with several corners loaded every view takes the slow corner's
# delays. The top's views read the lane's view of the same corner for each
# of the four lanes. Under make -j3 three sessions run at a time, each with
# HANDOFF_THREADS threads.
#
# The kit's extraction rules (rcx_patterns.rules) have one corner, so one
# extraction serves every corner: <level>_SS.spef, <level>_TT.spef and
# <level>_FF.spef are the same file under the three names that the
# integration tools expect. The extractor can scale its result (adjust_rc),
# but the kit gives no figure to scale by for any corner, so none is
# applied.

HANDOFF_LANE_DB  ?= build/hpf_lane/final.odb
HANDOFF_TOP_DB   ?= build/hpf_top/final.odb
HANDOFF_LANE_GDS ?= build/hpf_lane/final.gds
HANDOFF_TOP_GDS  ?= build/hpf_top/final.gds
HANDOFF_DIR      ?= build/handoff
HANDOFF_THREADS  ?= 4

HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_LOGS     := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MANIFEST := scripts/handoff_manifest.py

.PHONY: handoff handoff-lane handoff-top handoff-inputs-lane handoff-inputs-top \
        handoff-lane-shared handoff-top-shared \
        $(addprefix handoff-lane-,$(HANDOFF_CORNERS)) $(addprefix handoff-top-,$(HANDOFF_CORNERS))

# $(call handoff_inputs,FILES): stops with a message when one is missing
handoff_inputs = @for file in $(1); do \
	  [ -f $$file ] || { echo "handoff: missing input $$file"; exit 1; }; \
	done

# $(call handoff_job,LEVEL,SDC,VIEW,DATABASE[,MORE ENVIRONMENT])
handoff_job = FLOW_LEVEL=$(1) FLOW_SDC=$(2) FLOW_VIEW=$(3) FLOW_SOURCE=$(4) \
  FLOW_OUT=$(HANDOFF_WORK)/$(1) FLOW_THREADS=$(HANDOFF_THREADS) $(5) \
  openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/common/abstract.tcl

# Every input of both levels is looked for before the first session starts.
handoff:
	$(call handoff_inputs,$(HANDOFF_LANE_DB) $(HANDOFF_LANE_GDS) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS))
	@$(MAKE) --no-print-directory handoff-lane handoff-top

handoff-inputs-lane:
	@[ -n "$(HANDOFF_DIR)" ] || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	$(call handoff_inputs,$(HANDOFF_LANE_DB) $(HANDOFF_LANE_GDS))

handoff-inputs-top:
	@[ -n "$(HANDOFF_DIR)" ] || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	$(call handoff_inputs,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The shared session writes the LEF, netlist, SPEF, the mode constraints and
# the record of the views; the database's path is a setting, since the record
# names it.
handoff-lane-shared: handoff-inputs-lane
	$(call stage,handoff-lane-shared,$(HANDOFF_WORK)/hpf_lane/hpf_lane.views.txt,$(HANDOFF_LANE_DB) $(LANE_SDC_ALL) $(VIEW_TCL) $(LANE_SETUP),$(HANDOFF_LANE_DB),\
	  $(call handoff_job,hpf_lane,$(LANE_SDC),shared,$(HANDOFF_LANE_DB)),$(HANDOFF_LOGS))

$(addprefix handoff-lane-,$(HANDOFF_CORNERS)): handoff-lane-%: handoff-lane-shared
	$(call stage,handoff-lane-$*,$(HANDOFF_WORK)/hpf_lane/hpf_lane_$*.lib,$(HANDOFF_WORK)/hpf_lane/hpf_lane.views.txt.inputs $(VIEW_TCL) $(LANE_SETUP),$*,\
	  $(call handoff_job,hpf_lane,$(LANE_SDC),liberty,$(HANDOFF_LANE_DB),FLOW_CORNER=$*),$(HANDOFF_LOGS))

handoff-top-shared: handoff-inputs-top
	$(call stage,handoff-top-shared,$(HANDOFF_WORK)/hpf_top/hpf_top.views.txt,$(HANDOFF_TOP_DB) $(TOP_SDC_ALL) $(VIEW_TCL) $(TOP_SETUP),$(HANDOFF_TOP_DB),\
	  $(call handoff_job,hpf_top,$(TOP_SDC),shared,$(HANDOFF_TOP_DB)),$(HANDOFF_LOGS))

# The lanes are timed by the lane's view of the same corner, written above.
$(addprefix handoff-top-,$(HANDOFF_CORNERS)): handoff-top-%: handoff-top-shared handoff-lane-%
	$(call stage,handoff-top-$*,$(HANDOFF_WORK)/hpf_top/hpf_top_$*.lib,$(HANDOFF_WORK)/hpf_top/hpf_top.views.txt.inputs $(HANDOFF_WORK)/hpf_lane/hpf_lane_$*.lib.inputs $(VIEW_TCL) $(TOP_SETUP),$*,\
	  $(call handoff_job,hpf_top,$(TOP_SDC),liberty,$(HANDOFF_TOP_DB),FLOW_CORNER=$* FLOW_BLOCK_VIEWS=$(HANDOFF_WORK)/hpf_lane),$(HANDOFF_LOGS))

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------
# $(call handoff_folder,LEVEL,GDS,DATABASE[,BLOCK VIEWS])
# The folder is put together beside its place and moved there when the
# manifest is written, so that a folder in place is always whole. The one
# SPEF is copied under each corner's name.
define handoff_folder
	@[ -n "$(HANDOFF_DIR)" ] || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	@views=$(HANDOFF_WORK)/$(1); folder=$(HANDOFF_DIR)/$(1); partial=$$folder.partial; \
	start=$$(date +%s); \
	rm -rf $$partial && mkdir -p $$partial && \
	cp $(2) $$partial/$(1).gds && \
	cp $$views/$(1).lef $$views/$(1).v $$partial/ && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $$views/$(1)_$$corner.lib $$partial/ && \
	  cp $$views/$(1).spef $$partial/$(1)_$$corner.spef || exit 1; \
	done && \
	for sdc in $$views/$(1).*.sdc; do \
	  [ "$$sdc" = "$$views/$(1).views.sdc" ] || cp $$sdc $$partial/ || exit 1; \
	done && \
	python3 $(HANDOFF_MANIFEST) --level $(1) --folder $$partial --record $$views/$(1).views.txt \
	  --source $(3) --gds $(2) $(foreach lib,$(4),--block-lib $(lib)) && \
	rm -rf $$folder && mv $$partial $$folder && \
	echo "handoff: $$folder written in $$(( $$(date +%s) - start )) s"
endef

handoff-lane: $(addprefix handoff-lane-,$(HANDOFF_CORNERS))
	$(call handoff_folder,hpf_lane,$(HANDOFF_LANE_GDS),$(HANDOFF_LANE_DB))

handoff-top: $(addprefix handoff-top-,$(HANDOFF_CORNERS))
	$(call handoff_folder,hpf_top,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_DB),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/hpf_lane/hpf_lane_$(corner).lib))
