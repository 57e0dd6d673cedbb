# ============================================================================
# partitions.mk: flow targets of mem_tile and mem_seq
# ============================================================================

PARTITIONS   := mem_tile mem_seq
FLOW_THREADS ?= 4
CI_THREADS   ?= 8

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one partition: $(call orfs,PARTITION,BUILD,THREADS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2) NUM_CORES=$(3) \
	DONT_USE_CELLS="$(PARTITION_DONT_USE)"

# An own script in the flow's settings, on one database:
# $(call session,PARTITION,BUILD,THREADS,SCRIPT,DATABASE[,VARIABLES])
session = $(call orfs,$(1),$(2),$(3)) run RUN_SCRIPT=$(4) \
	RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) FLOW_DATABASE=$(5) FLOW_REPORTS=$(2) $(6)

results = $(1)/results/asap7/$(2)/base

# Flow variant that holds each level's final layout. The top and the tile
# are repaired after routing (repair_steps below). The sequencer needs no
# repair.
final_variant_mem_tile  := repair
final_variant_mem_seq   := base
final_variant_mem_slice := repair
final_results = build/$(1)/results/asap7/$(1)/$(final_variant_$(1))

# Make follows the RTL, the SDC and the stage databases, but not the hook
# scripts. FROM=STAGE (synth, floorplan, place, cts, route or finish) clears
# that stage, so that it and every later one run again.
FROM ?=
restart = $(if $(FROM),$(call orfs,$(1),build/$(1),$(FLOW_THREADS)) clean_$(FROM))

# ----------------------------------------------------------------------------
# Repair on a routed database
# ----------------------------------------------------------------------------

# A flow variant of its own: timing repair on the final database with its
# extracted parasitics, once in shift and once in functional mode, each in a
# session of its own, then the changed nets routed and the final report and
# GDS made again.
# $(call repair_steps,ORFS,BUILD,DESIGN,FUNC_SDC,SHIFT_SDC,FUNC_VARIABLES,SHIFT_VARIABLES)
REPAIR_HOLD_MARGIN  ?= 10
REPAIR_SETUP_MARGIN ?= 20
repair_logs = $(2)/logs/asap7/$(3)/repair $(2)/reports/asap7/$(3)/repair
repair_lists = ECO_NETS=$(abspath $(1))/results/asap7/$(2)/repair/7_nets.txt \
	ECO_CELLS=$(abspath $(1))/results/asap7/$(2)/repair/7_cells.txt
define repair_steps
	rm -rf $(2)/results/asap7/$(3)/repair $(call repair_logs,$(1),$(2),$(3))
	mkdir -p $(2)/results/asap7/$(3)/repair
	cp $(2)/results/asap7/$(3)/base/6_final.odb $(2)/results/asap7/$(3)/repair/7_0_routed.odb
	cp $(2)/results/asap7/$(3)/base/6_final.spef $(2)/results/asap7/$(3)/repair/7_0_routed.spef
	cp $(2)/results/asap7/$(3)/base/6_final.sdc $(2)/results/asap7/$(3)/repair/6_1_fill.sdc
	cp $(4) $(2)/results/asap7/$(3)/repair/7_func.sdc
	cp $(5) $(2)/results/asap7/$(3)/repair/7_shift.sdc
	touch $(2)/results/asap7/$(3)/repair/7_nets.txt $(2)/results/asap7/$(3)/repair/7_cells.txt
	$(1) FLOW_VARIANT=repair run $(call repair_lists,$(2),$(3)) \
	  ECO_SPEF=$(abspath $(2))/results/asap7/$(3)/repair/7_0_routed.spef \
	  ECO_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) ECO_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=7_1_shift \
	  ECO_MODE=shift ECO_INPUT=7_0_routed.odb ECO_SDC=7_shift.sdc ECO_OUTPUT=7_1_shift.odb $(7)
	$(1) FLOW_VARIANT=repair run $(call repair_lists,$(2),$(3)) \
	  ECO_SPEF=$(abspath $(2))/results/asap7/$(3)/repair/7_0_routed.spef \
	  ECO_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) ECO_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=7_2_func \
	  ECO_MODE=func ECO_INPUT=7_1_shift.odb ECO_SDC=7_func.sdc ECO_OUTPUT=7_2_func.odb $(6)
	$(1) FLOW_VARIANT=repair run $(call repair_lists,$(2),$(3)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=7_3_route \
	  ECO_INPUT=7_2_func.odb ECO_SDC=7_func.sdc ECO_OUTPUT=6_1_fill.odb
	$(1) FLOW_VARIANT=repair do-6_report do-gds
	cp $(2)/results/asap7/$(3)/repair/6_1_fill.sdc $(2)/results/asap7/$(3)/repair/6_final.sdc
endef

.PHONY: partitions
partitions: mem_tile-grt mem_seq-place

# ----------------------------------------------------------------------------
# Stages of each partition
# ----------------------------------------------------------------------------

define partition_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-signoff
.PHONY: $(1)-check $(1)-gpl-check $(1)-clean $(1)-picture

$(1)-synth:
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) synth

$(1)-floorplan:
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) floorplan
	cp $(call results,build/$(1),$(1))/2_floorplan.odb build/$(1)/floorplan.odb

$(1)-place:
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) place
	cp $(call results,build/$(1),$(1))/3_place.odb build/$(1)/placed.odb
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/report_timing.tcl,build/$(1)/placed.odb,TIMING_SDC=constraints/$(1)_func.sdc)
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/report_timing.tcl,build/$(1)/placed.odb,TIMING_SDC=constraints/$(1)_shift.sdc)
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/check_floorplan.tcl,build/$(1)/placed.odb)

$(1)-cts: $(1)-place
	$$(call restart,$(1))
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) cts
	cp $(call results,build/$(1),$(1))/4_cts.odb build/$(1)/cts.odb

# A study of the first floorplan: global route on the built tree, overflow
# and pictures. The report fails on any overflow.
$(1)-grt: $(1)-cts
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/global_route.tcl,build/$(1)/grt.odb)
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/report_route.tcl,build/$(1)/grt.odb)

$(1)-route:
	$$(call restart,$(1))
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) route
	cp $(call results,build/$(1),$(1))/4_cts.odb build/$(1)/cts.odb
	cp $(call results,build/$(1),$(1))/5_route.odb build/$(1)/routed.odb

# Fill, extraction, final netlist and GDS
$(1)-final:
	$$(call restart,$(1))
	rm -rf build/$(1)/results/asap7/$(1)/repair
	$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)) finish
	cp $(call results,build/$(1),$(1))/6_final.odb build/$(1)/final.odb

# Slew and capacitance are met before routing (specification, section 6.7),
# so the repair on the routed database only mends hold, on the few scan
# inputs that detailed routing left under their limit. A margin of 2 ps
# keeps the new buffers to those endpoints, out of the pin bands.
$(1)-repair: REPAIR_HOLD_MARGIN = 2
$(1)-repair:
	$$(call repair_steps,$$(call orfs,$(1),build/$(1),$$(FLOW_THREADS)),build/$(1),$(1),constraints/$(1)_func.sdc,constraints/$(1)_shift.sdc)

$(1)-signoff: $(1)-final $(if $(filter repair,$(final_variant_$(1))),$(1)-repair)
	signoff run signoff/$(1).toml -j $$(FLOW_THREADS) --out build/signoff/$(1)

$(1)-check:
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/check_floorplan.tcl,build/$(1)/placed.odb)

# Layout picture of the final database for the run records, two pixels a
# micron
$(1)-picture:
	$$(call session,$(1),build/$(1),$$(FLOW_THREADS),flow/common/picture.tcl,$$(or $$(DATABASE),$(call final_results,$(1))/6_final.odb),PICTURE=$(CURDIR)/runs/$(1)_routed.png PICTURE_SCALE=2)

# From the RTL through global placement in a fresh folder, as CI runs it
$(1)-gpl-check:
	rm -rf build/$(1)/ci
	$$(call orfs,$(1),build/$(1)/ci,$$(CI_THREADS)) 3_3_place_gp
	$$(call session,$(1),build/$(1)/ci,$$(CI_THREADS),flow/common/check_placed.tcl,$(call results,build/$(1)/ci,$(1))/3_3_place_gp.odb)
	$$(call session,$(1),build/$(1)/ci,$$(CI_THREADS),flow/common/check_floorplan.tcl,$(call results,build/$(1)/ci,$(1))/3_3_place_gp.odb)

$(1)-clean:
	rm -rf build/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

# ----------------------------------------------------------------------------
# Tile at its utilization target
# ----------------------------------------------------------------------------

# The same floorplan scripts at the height that 46% utilization gives from
# the routed tile's cell area (specification, section 6.6), taken through
# global route with its overflow and pictures. With the split slot plan the
# logic regions are too short for the stream slots, which stand partly beside
# the macro band. TARGET_TILE_SLOTS=graded runs the graded slot plan in a
# folder of its own.
TARGET_TILE_HEIGHT  ?= 124.74
TARGET_TILE_DENSITY ?= 0.55
TARGET_TILE_SLOTS   ?= split
TARGET_TILE_HOME    := build/mem_tile_target$(if $(filter-out split,$(TARGET_TILE_SLOTS)),_$(TARGET_TILE_SLOTS))
TARGET_TILE_ORFS     = $(call orfs,mem_tile,$(TARGET_TILE_HOME),$(FLOW_THREADS)) \
	TILE_HEIGHT=$(TARGET_TILE_HEIGHT) PLACE_DENSITY=$(TARGET_TILE_DENSITY) \
	STREAM_SLOT_PLAN=$(TARGET_TILE_SLOTS)

.PHONY: mem_tile-target-grt
mem_tile-target-grt:
	rm -rf $(TARGET_TILE_HOME)
	$(TARGET_TILE_ORFS) cts
	$(TARGET_TILE_ORFS) run RUN_SCRIPT=flow/common/global_route.tcl RUN_LOG_NAME_STEM=global_route \
	  FLOW_DATABASE=$(TARGET_TILE_HOME)/grt.odb FLOW_REPORTS=$(TARGET_TILE_HOME)
	$(TARGET_TILE_ORFS) run RUN_SCRIPT=flow/common/report_route.tcl RUN_LOG_NAME_STEM=report_route \
	  FLOW_DATABASE=$(TARGET_TILE_HOME)/grt.odb FLOW_REPORTS=$(TARGET_TILE_HOME)
