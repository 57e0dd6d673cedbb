# ============================================================================
# top.mk: flow targets of the mem_slice top level
# ============================================================================

TOP_HOME      ?= $(CURDIR)/build/mem_slice
TOP_ABSTRACTS := $(TOP_HOME)/abstract
TOP_CORES     ?= 4

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform overwrites
# DONT_USE_CELLS, so the whole list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The partitions' layouts come from where their views are taken
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/mem_slice/config.mk \
           WORK_HOME=$(TOP_HOME) \
           ABSTRACT_DIR=$(TOP_ABSTRACTS) \
           TILE_RESULTS=$(call abstract_results,mem_tile) \
           SEQUENCER_RESULTS=$(call abstract_results,mem_seq) \
           NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

# Views come from the partition's latest database, or from the stage that
# ABSTRACT_SOURCE names, in one session for each corner.
ABSTRACT_STAGES := 3_place 4_cts 5_route 6_final
ABSTRACT_VIEWS  := slow:WC fast:BC typ:TC

abstract_home    = $(or $(ABSTRACT_HOME_$(1)),$(CURDIR)/build/$(1))
abstract_config  = $(or $(ABSTRACT_CONFIG_$(1)),$(CURDIR)/flow/$(1)/config.mk)
abstract_base    = $(call abstract_home,$(1))/results/asap7/$(1)/base
abstract_latest  = $(lastword $(wildcard $(foreach stage,$(ABSTRACT_STAGES),$(call abstract_base,$(1))/$(stage).odb)))
abstract_stage   = $(or $(ABSTRACT_SOURCE),$(basename $(notdir $(call abstract_latest,$(1)))))

# The final layout comes from the partition's final variant
abstract_variant = $(if $(filter 6_final,$(call abstract_stage,$(1))),$(final_variant_$(1)),base)
abstract_results = $(call abstract_home,$(1))/results/asap7/$(1)/$(call abstract_variant,$(1))

define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1):
	@test -n "$$(call abstract_stage,$(1))" || \
	  { echo "abstract-$(1): no database in $$(call abstract_results,$(1))"; exit 1; }
	@for view in $(ABSTRACT_VIEWS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
	    DESIGN_CONFIG=$$(call abstract_config,$(1)) \
	    WORK_HOME=$$(call abstract_home,$(1)) \
	    FLOW_VARIANT=$$(call abstract_variant,$(1)) \
	    NUM_CORES=$(TOP_CORES) CORNERS= CORNER=$$$${view#*:} \
	    ABSTRACT_CORNER=$$$${view%:*} \
	    ABSTRACT_STAGE=$$(call abstract_stage,$(1)) \
	    ABSTRACT_DIR=$(TOP_ABSTRACTS) \
	    LOG_DIR=$(TOP_ABSTRACTS)/logs \
	    RUN_SCRIPT=$(CURDIR)/flow/mem_slice/abstract.tcl \
	    RUN_LOG_NAME_STEM=$(1)_$$$${view%:*} || exit 1; \
	done

$(TOP_ABSTRACTS)/$(1).lef $(TOP_ABSTRACTS)/$(1)_slow.clock:
	$(MAKE) --no-print-directory abstract-$(1)
endef

$(foreach partition,mem_tile mem_seq,$(eval $(call abstract_rules,$(partition))))

.PHONY: mem_slice-abstracts
mem_slice-abstracts: abstract-mem_tile abstract-mem_seq

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

TOP_VIEWS   := $(foreach partition,mem_tile mem_seq,$(TOP_ABSTRACTS)/$(partition).lef \
                 $(TOP_ABSTRACTS)/$(partition)_slow.clock)
TOP_RESULTS  = $(TOP_HOME)/results/asap7/mem_slice/base

# Make follows the databases but not the hook scripts. FROM=STAGE (synth,
# floorplan, place, cts, route or finish) clears that stage, so that it and
# every later one run again.
top_restart = $(if $(FROM),$(TOP_ORFS) clean_$(FROM))

.PHONY: mem_slice-synth mem_slice-floorplan mem_slice-place mem_slice-report
.PHONY: mem_slice-cts mem_slice-route mem_slice-final mem_slice-picture mem_slice-signoff mem_slice-clean

# A partition view older than the RTL shows as a port that Yosys resizes
mem_slice-synth: $(TOP_VIEWS)
	$(TOP_ORFS) synth
	@! grep "Resizing cell port" $(TOP_HOME)/logs/asap7/mem_slice/base/1_1_yosys_canonicalize.log

mem_slice-floorplan: mem_slice-synth
	$(TOP_ORFS) floorplan

mem_slice-place: mem_slice-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_HOME)/placed.odb

# Cells, scan chain ends and slow-corner timing of the placed top, with
# placement and with global-route parasitics
mem_slice-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mem_slice/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place

# Partition clock trunk, delays on the top's trees, repair at both corners,
# then the stream input port buffers that flat hold at FF needs as delay
# cells (stream_inputs.tcl), with flat slack estimated from the top's timing
# on the partitions' views
STREAM_INPUT_RUN = STREAM_HOLD_TARGET=8 STREAM_SETUP_MARGIN=20

mem_slice-cts: $(TOP_VIEWS)
	$(top_restart)
	$(TOP_ORFS) cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mem_slice/stream_inputs.tcl \
	  RUN_LOG_NAME_STEM=4_2_stream_inputs $(STREAM_INPUT_RUN)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_HOME)/cts.odb

mem_slice-route: $(TOP_VIEWS)
	$(top_restart)
	$(TOP_ORFS) route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_HOME)/routed.odb

# Fill, extraction, final netlist and the GDS with the partitions merged
mem_slice-final: $(TOP_VIEWS)
	$(top_restart)
	rm -rf $(TOP_HOME)/results/asap7/mem_slice/repair
	$(TOP_ORFS) finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_HOME)/final.odb

# ----------------------------------------------------------------------------
# Repair on the routed top
# ----------------------------------------------------------------------------

# With STREAM_HOLD=1, flat timing of the routed top gives each stream
# input's slack, from which the func step swaps the stream input port
# buffers (stream_hold.tcl). It is off by default, because the reroute of
# the side strips that the swaps need did not finish clean (run 43).
STREAM_HOLD        ?= 0
STREAM_HOLD_HOME    = $(TOP_HOME)/stream_hold
STREAM_HOLD_TARGET ?= 5
STREAM_HOLD_SETUP  ?= 20
STREAM_HOLD_RUN     = ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/mem_slice/stream_hold.tcl \
	STREAM_HOLD_TARGET=$(STREAM_HOLD_TARGET) STREAM_SETUP_MARGIN=$(STREAM_HOLD_SETUP) \
	STREAM_HOLD_FAST_TABLE=$(STREAM_HOLD_HOME)/ports_func_FF.txt \
	STREAM_HOLD_SLOW_TABLE=$(STREAM_HOLD_HOME)/ports_func_SS.txt

.PHONY: mem_slice-repair mem_slice-stream-slack
mem_slice-stream-slack:
	$(MAKE) --no-print-directory flat-ports FLAT_HOME=$(STREAM_HOLD_HOME) FLAT_THREADS=$(TOP_CORES) \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef

# The clock was balanced in the base variant's final report, so that hook
# stays out of the repair variant's. In shift mode the top's registers fed
# from ports get the flat hold margin (input_hold.tcl).
INPUT_HOLD_RUN = ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/mem_slice/input_hold.tcl

mem_slice-repair: $(if $(filter 1,$(STREAM_HOLD)),mem_slice-stream-slack)
	$(call repair_steps,$(TOP_ORFS) PRE_FINAL_REPORT_TCL= ECO_ROUTE_ROUNDS=40,$(TOP_HOME),mem_slice,constraints/mem_slice.sdc,constraints/mem_slice_shift.sdc,$(if $(filter 1,$(STREAM_HOLD)),$(STREAM_HOLD_RUN)),$(INPUT_HOLD_RUN))

# Layout picture for the run records, one pixel a micron. The PNG in runs/ is
# made by this target.
mem_slice-picture:
	$(call check_session,mem_slice,flow/common/picture.tcl,$(or $(DATABASE),$(TOP_RESULTS)/6_final.odb),PICTURE=$(CURDIR)/runs/mem_slice_routed.png PICTURE_SCALE=1)

mem_slice-signoff: mem_slice-final mem_slice-repair
	signoff run signoff/mem_slice.toml -j $(TOP_CORES) --out build/signoff/mem_slice

mem_slice-clean:
	rm -rf $(TOP_HOME)/logs $(TOP_HOME)/objects $(TOP_HOME)/reports $(TOP_HOME)/results \
	  $(TOP_HOME)/placed.odb $(TOP_HOME)/cts.odb $(TOP_HOME)/routed.odb $(TOP_HOME)/final.odb

# The sequencer's supply feeds for its own IR sign-off, from the V6 vias of
# the top's grid over it
.PHONY: mem_slice-feed-points
mem_slice-feed-points:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mem_slice/feed_points.tcl \
	  RUN_LOG_NAME_STEM=feed_points FEED_POINTS=$(TOP_HOME)/feed_points.toml
	cat $(TOP_HOME)/feed_points.toml
