# ============================================================================
# handoff.mk: hand-off views of every level and revision
# ============================================================================

HANDOFF_HOME    ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# Final databases. HANDOFF_BUILD moves the partitions' folder and TOP_HOME
# the top's, and HANDOFF_RESULTS_NAME moves one level or revision alone.
HANDOFF_BUILD ?= $(CURDIR)/build
HANDOFF_RESULTS_mem_tile  ?= $(HANDOFF_BUILD)/mem_tile/results/asap7/mem_tile/$(final_variant_mem_tile)
HANDOFF_RESULTS_mem_seq   ?= $(HANDOFF_BUILD)/mem_seq/results/asap7/mem_seq/$(final_variant_mem_seq)
HANDOFF_RESULTS_mem_slice ?= $(TOP_HOME)/results/asap7/mem_slice/$(final_variant_mem_slice)

# Each revision is a flow variant of the level that its ECO changes, beside
# that level's final variant
HANDOFF_REVISIONS ?= gather_base:mem_tile uncorr_flag:mem_slice
revision_level    = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_REVISIONS))))
revision_results  = $(or $(HANDOFF_RESULTS_$(1)),$(dir $(HANDOFF_RESULTS_$(call revision_level,$(1))))$(1))

# Sources of each mode's constraints
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)),constraints/$(1)_$(2).sdc)
HANDOFF_SDC_mem_slice_func := constraints/mem_slice.sdc

# The top reads the partitions' hand-off Liberty, CORNER standing for the corner
HANDOFF_BLOCK_LIBS_mem_slice = $(abspath $(HANDOFF_HOME))/mem_tile/mem_tile_CORNER.lib \
                               $(abspath $(HANDOFF_HOME))/mem_seq/mem_seq_CORNER.lib

HANDOFF_FILES = $(addprefix $(1).,gds lef v) $(1)_tt.spef \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One OpenROAD or OpenSTA session in the level's flow settings:
# $(call handoff_session,NAME,DESIGN,RESULTS,OUTPUT,SCRIPT,STEM,VARIABLES)
handoff_config = $(CURDIR)/flow/$(1)/config.mk
handoff_top    = $(if $(filter mem_slice,$(1)),ABSTRACT_DIR=$(TOP_ABSTRACTS) ADDITIONAL_LIBS= \
                   HANDOFF_BLOCK_LIBS='$(HANDOFF_BLOCK_LIBS_mem_slice)')
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run \
	DESIGN_CONFIG=$(call handoff_config,$(2)) WORK_HOME=$(abspath $(HANDOFF_HOME))/work/$(1) \
	NUM_CORES=$(HANDOFF_THREADS) $(call handoff_top,$(2)) \
	HANDOFF_RESULTS=$(3) HANDOFF_DIR=$(abspath $(4)) HANDOFF_SPEF=$(abspath $(4))/$(2)_tt.spef \
	HANDOFF_WORK=$(abspath $(HANDOFF_HOME))/work/$(1) \
	RUN_SCRIPT=$(CURDIR)/flow/common/$(5) RUN_LOG_NAME_STEM=$(6) $(7)

# $(call handoff_sdc_step,NAME,DESIGN,RESULTS,OUTPUT,MODE)
handoff_sdc_step = $(call handoff_session,$(1),$(2),$(3),$(4),handoff_sdc.tcl,sdc_$(5), \
	HANDOFF_MODE=$(5) HANDOFF_SDC=$(call handoff_sdc,$(2),$(5)) HANDOFF_OUTPUT=$(abspath $(4))/$(2)_$(5).sdc)

# $(call handoff_view_step,NAME,DESIGN,RESULTS,OUTPUT,CORNER)
handoff_view_step = $(call handoff_session,$(1),$(2),$(3),$(4),handoff_views.tcl,views_$(5), \
	HANDOFF_CORNER=$(5) HANDOFF_FUNC_SDC=$(abspath $(4))/$(2)_func.sdc)

# The read-back runs in OpenSTA alone, on the netlist and the slow views
# $(call handoff_check_step,NAME,DESIGN,RESULTS,OUTPUT,MODE)
handoff_check_step = $(call handoff_session,$(1),$(2),$(3),$(4),handoff_check.tcl,check_$(5), \
	OPENROAD_EXE=$(shell command -v sta) HANDOFF_NETLIST=$(abspath $(4))/$(2).v \
	HANDOFF_CHECK_SDC=$(or $(HANDOFF_CHECK_SDC),$(abspath $(4))/$(2)_$(5).sdc))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# A missing database fails that level's or revision's hand-off, and the
# others go on (make -k).
# $(call handoff_steps,NAME,DESIGN,RESULTS,OUTPUT)
define handoff_steps
	@mkdir -p $(HANDOFF_HOME)
	@test -f $(3)/6_final.odb -a -f $(3)/6_final.spef -a -f $(3)/6_final.gds -a -f $(3)/6_final.v || \
	  { echo "handoff $(1): FAIL, no routed database with its SPEF, GDS and netlist in $(3)" | \
	    tee -a $(HANDOFF_HOME)/summary.log; exit 1; }
	rm -rf $(4) $(HANDOFF_HOME)/work/$(1)
	mkdir -p $(4)

	cp $(3)/6_final.gds $(4)/$(2).gds
	cp $(3)/6_final.v $(4)/$(2).v
	cp $(3)/6_final.spef $(4)/$(2)_tt.spef

	$(call handoff_sdc_step,$(1),$(2),$(3),$(4),func)
	$(call handoff_sdc_step,$(1),$(2),$(3),$(4),shift)

	$(call handoff_view_step,$(1),$(2),$(3),$(4),ss)
	$(call handoff_view_step,$(1),$(2),$(3),$(4),tt)
	$(call handoff_view_step,$(1),$(2),$(3),$(4),ff)

	$(call handoff_check_step,$(1),$(2),$(3),$(4),func)
	$(call handoff_check_step,$(1),$(2),$(3),$(4),shift)

	cd $(4) && ls $(call HANDOFF_FILES,$(2)) > /dev/null
	touch $(HANDOFF_HOME)/work/$(1)/views.done
	echo "handoff $(1): PASS, views of $(3) in $(4)" | tee -a $(HANDOFF_HOME)/summary.log
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

HANDOFF_REVISION_NAMES := $(foreach revision,$(HANDOFF_REVISIONS),$(firstword $(subst :, ,$(revision))))

.PHONY: handoff $(addprefix handoff-,mem_tile mem_seq mem_slice $(HANDOFF_REVISION_NAMES))
handoff:
	mkdir -p $(HANDOFF_HOME)
	rm -f $(HANDOFF_HOME)/summary.log
	$(MAKE) --no-print-directory -k $(addprefix handoff-,mem_tile mem_seq mem_slice $(HANDOFF_REVISION_NAMES))

handoff-mem_tile handoff-mem_seq:
	$(call handoff_steps,$(@:handoff-%=%),$(@:handoff-%=%),$(HANDOFF_RESULTS_$(@:handoff-%=%)),$(HANDOFF_HOME)/$(@:handoff-%=%))

# The top and its revision read the partitions' views. make handoff makes
# those first, and a partition without views stops the top's hand-off.
HANDOFF_BLOCKS := $(HANDOFF_HOME)/work/mem_tile/views.done $(HANDOFF_HOME)/work/mem_seq/views.done
$(HANDOFF_BLOCKS):
	@echo "handoff: no views of $(notdir $(patsubst %/,%,$(dir $@))), from make handoff-$(notdir $(patsubst %/,%,$(dir $@)))" | \
	  tee -a $(HANDOFF_HOME)/summary.log; exit 1

handoff-mem_slice: $(HANDOFF_BLOCKS)
	$(call handoff_steps,mem_slice,mem_slice,$(HANDOFF_RESULTS_mem_slice),$(HANDOFF_HOME)/mem_slice)

define handoff_revision_rules
handoff-$(1): $(if $(filter mem_slice,$(2)),$(HANDOFF_BLOCKS))
	$$(call handoff_steps,$(1),$(2),$$(call revision_results,$(1)),$(HANDOFF_HOME)/$(1)/$(2))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rules,$(firstword $(subst :, ,$(revision))),$(word 2,$(subst :, ,$(revision))))))

# One SDC read back on a level's hand-off netlist, for instance to see the
# check fail on a bad input:
# make handoff-check HANDOFF_CHECK_DESIGN=mem_seq HANDOFF_CHECK_SDC=FILE
.PHONY: handoff-check
handoff-check:
	$(call handoff_check_step,check,$(HANDOFF_CHECK_DESIGN),,$(HANDOFF_HOME)/$(HANDOFF_CHECK_DESIGN),func)
