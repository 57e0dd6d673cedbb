# ============================================================================
# eco.mk: late change builds on patched copies of the RTL
# ============================================================================

ECO_THREADS ?= 4

# ----------------------------------------------------------------------------
# ECO 1, gather base: timing reserve before RTL freeze
# ----------------------------------------------------------------------------

ECO1_HOME  := build/mem_tile_eco1
ECO1_PATCH := eco/gather_base/rtl.patch
ECO1_RTL   := $(addprefix $(ECO1_HOME)/,$(sort $(wildcard rtl/*.v)))
ECO1_SDC   := constraints/mem_tile_func.sdc

.PHONY: eco1-rtl eco1-place eco1-reserve

eco1-rtl: $(ECO1_HOME)/rtl/tile_row.v

$(ECO1_HOME)/rtl/tile_row.v: $(wildcard rtl/*.v) $(ECO1_PATCH)
	rm -rf $(ECO1_HOME)/rtl
	mkdir -p $(ECO1_HOME)
	cp -r rtl $(ECO1_HOME)/rtl
	patch -p1 -d $(ECO1_HOME) < $(ECO1_PATCH)

# The patched tile goes through placement with the base settings.
eco1-place: eco1-rtl
	$(call orfs,mem_tile,$(ECO1_HOME),$(ECO_THREADS)) VERILOG_FILES="$(ECO1_RTL)" place
	cp $(call results,$(ECO1_HOME),mem_tile)/3_place.odb $(ECO1_HOME)/placed.odb

build/mem_tile/placed.odb:
	$(MAKE) --no-print-directory mem_tile-place

# The base session only measures. The patched one then judges both.
ECO1_BASE_RUN    := TIMING_SDC=$(ECO1_SDC) ECO_DESIGN=base RUN_LOG_NAME_STEM=eco_reserve_base
ECO1_PATCHED_RUN := TIMING_SDC=$(ECO1_SDC) ECO_DESIGN=patched RUN_LOG_NAME_STEM=eco_reserve_patched

eco1-reserve: eco1-place build/mem_tile/placed.odb
	rm -f $(ECO1_HOME)/eco_reserve*
	$(call session,mem_tile,$(ECO1_HOME),$(ECO_THREADS),scripts/eco_reserve.tcl,build/mem_tile/placed.odb,$(ECO1_BASE_RUN))
	$(call session,mem_tile,$(ECO1_HOME),$(ECO_THREADS),scripts/eco_reserve.tcl,$(ECO1_HOME)/placed.odb,$(ECO1_PATCHED_RUN))

# ----------------------------------------------------------------------------
# Revisions: patched copies, bench and synthesis
# ----------------------------------------------------------------------------

# A revision is a copy of the base's RTL, bench, model and documents in
# build/REVISION, with every patch in eco/REVISION applied in name order. The
# base's own files are never patched, so make still rebuilds its database.
# The revision's sign-off reads its own design description in designs/,
# which names the copy's files and the revision's bench runs.
ECO_SOURCES := rtl tb model doc

# $(call revision_rules,REVISION,LEVEL)
define revision_rules
ECO_PATCHES_$(1) := $$(sort $$(wildcard eco/$(1)/*.patch))
ECO_RTL_$(1)     := $$(addprefix build/$(1)/,$$(sort $$(wildcard rtl/*.v)))

.PHONY: $(1)-copy $(1)-bench $(1)-synth $(1)-xprop
$(1)-copy: build/$(1)/copy.done

build/$(1)/copy.done: $$(wildcard $$(addsuffix /*,$(ECO_SOURCES))) $$(ECO_PATCHES_$(1))
	rm -rf $$(addprefix build/$(1)/,$(ECO_SOURCES)) $$@
	mkdir -p build/$(1)
	cp -r $(ECO_SOURCES) build/$(1)/
	for patch in $$(ECO_PATCHES_$(1)); do \
	  echo "$(1): $$$$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d build/$(1) -i $(CURDIR)/$$$$patch || exit 1; \
	done
	touch $$@

# The revision's testbench on its patched RTL
$(1)-bench: $(1)-copy
	signoff run signoff/$(2)_$(1).toml --only lock,design,bench -j $$(ECO_THREADS) \
	  --out build/signoff/$(2)_$(1)_bench

# The four-state run on the patched RTL
$(1)-xprop:
	$$(MAKE) --no-print-directory check-xprop RTL_PATCH=eco/$(1)/rtl.patch CHECK_HOME=build/$(1)/checks
endef

$(eval $(call revision_rules,gather_base,mem_tile))
$(eval $(call revision_rules,uncorr_flag,mem_slice))

# Equivalence compares each ECO's layout with its patched RTL synthesized
# again in the base's settings. The top reads the base's partition views.
gather_base-synth: gather_base-copy
	$(call orfs,mem_tile,build/gather_base,$(ECO_THREADS)) VERILOG_FILES="$(ECO_RTL_gather_base)" synth

ECO_TOP_RTL := $(filter %/mem_slice.v %/clock_gate.v %/sync_2ff.v $(addprefix %/,$(notdir $(wildcard rtl/top_*.v))),$(ECO_RTL_uncorr_flag))

uncorr_flag-synth: uncorr_flag-copy
	$(MAKE) --no-print-directory mem_slice-synth TOP_HOME=$(CURDIR)/build/uncorr_flag \
	  TOP_ABSTRACTS=$(TOP_ABSTRACTS) TOP_CORES=$(ECO_THREADS) \
	  TOP_RTL="$(addprefix $(CURDIR)/,$(ECO_TOP_RTL))"

# ----------------------------------------------------------------------------
# ECO scripts on the routed databases
# ----------------------------------------------------------------------------

# Each ECO runs as a flow variant named after its revision, in the folder of
# the level that it changes. The cone of the changed register pins is taken
# from the revision's synthesized netlist, the ECO script swaps it into a
# copy of the routed database, eco_route.tcl routes the changed nets, and the
# flow's final report and GDS follow.
# $(call eco_steps,ORFS,BUILD,DESIGN,REVISION,START,SDC,PINS,SCRIPT_VARIABLES)
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN  ?= 10
eco_results = $(1)/results/asap7/$(2)/$(3)
eco_lists   = ECO_NETS=$(abspath $(call eco_results,$(1),$(2),$(3)))/7_nets.txt \
	ECO_CELLS=$(abspath $(call eco_results,$(1),$(2),$(3)))/7_cells.txt
define eco_steps
	rm -rf $(call eco_results,$(2),$(3),$(4)) $(2)/logs/asap7/$(3)/$(4) $(2)/reports/asap7/$(3)/$(4)
	mkdir -p $(call eco_results,$(2),$(3),$(4))
	cp $(5)/6_final.odb $(call eco_results,$(2),$(3),$(4))/7_0_routed.odb
	cp $(5)/6_final.spef $(call eco_results,$(2),$(3),$(4))/7_0_routed.spef
	cp $(5)/6_1_fill.sdc $(call eco_results,$(2),$(3),$(4))/6_1_fill.sdc
	cp $(6) $(call eco_results,$(2),$(3),$(4))/7_func.sdc
	touch $(call eco_results,$(2),$(3),$(4))/7_nets.txt $(call eco_results,$(2),$(3),$(4))/7_cells.txt
	$(1) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_cone.tcl RUN_LOG_NAME_STEM=7_0_cone \
	  ECO_NETLIST=$(abspath build/$(4))/results/asap7/$(3)/base/1_2_yosys.v \
	  ECO_PINS='$(7)' ECO_CONE=$(abspath $(call eco_results,$(2),$(3),$(4)))/7_cone.txt
	$(1) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/eco/$(4)/eco.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  $(call eco_lists,$(2),$(3),$(4)) ECO_PINS='$(7)' ECO_PREFIX=$(4)_ \
	  ECO_CONE=$(abspath $(call eco_results,$(2),$(3),$(4)))/7_cone.txt \
	  ECO_SPEF=$(abspath $(call eco_results,$(2),$(3),$(4)))/7_0_routed.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT=7_0_routed.odb ECO_SDC=7_func.sdc ECO_OUTPUT=7_1_eco.odb $(8)
	$(1) FLOW_VARIANT=$(4) run $(call eco_lists,$(2),$(3),$(4)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=7_2_route \
	  ECO_INPUT=7_1_eco.odb ECO_SDC=6_1_fill.sdc ECO_OUTPUT=6_1_fill.odb ECO_FROZEN_CLOCK_WIRES=1
	$(1) FLOW_VARIANT=$(4) do-6_report do-gds
	cp $(call eco_results,$(2),$(3),$(4))/6_1_fill.sdc $(call eco_results,$(2),$(3),$(4))/6_final.sdc
endef

# ECO 1 replaces the cone of the row registers' D pins
GATHER_BASE_PINS := {u_row.read_row* D} {u_row.write_row* D}

.PHONY: gather_base-eco
gather_base-eco: build/gather_base/results/asap7/mem_tile/base/1_2_yosys.v
	$(call eco_steps,$(call orfs,mem_tile,build/mem_tile,$(ECO_THREADS)),build/mem_tile,mem_tile,gather_base,$(call final_results,mem_tile),constraints/mem_tile_func.sdc,$(GATHER_BASE_PINS))

build/gather_base/results/asap7/mem_tile/base/1_2_yosys.v:
	$(MAKE) --no-print-directory gather_base-synth

# ECO 2 adds the flags, clear select bits and mask, and replaces the cones of
# the registers that the new fields reach: the clear toggle and select, the
# interrupt flag, and the AXI4-Lite read bits 0 to 3 and responses.
UNCORR_FLAG_PINS := {u_errors.uncorrectable_flags* D} {u_regs.clear_select* D} {u_regs.clear_toggle* D} \
	{u_regs.irq_flag* D} {u_regs.irq_mask* D} {u_axi.read_slave_error* D} {u_axi.write_slave_error* D} \
	{u_axi.read_buffer?[0-3]??_* D}

# The AXI4-Lite address reaches the read buffer with hold to fix at FF and
# about 20 ps of setup at SS, so the repair may spend down to 10 ps of it
uncorr_flag-eco: ECO_SETUP_MARGIN = 10

.PHONY: uncorr_flag-eco
uncorr_flag-eco: build/uncorr_flag/results/asap7/mem_slice/base/1_2_yosys.v
	$(call eco_steps,$(TOP_ORFS) PRE_FINAL_REPORT_TCL=,$(TOP_HOME),mem_slice,uncorr_flag,$(TOP_HOME)/results/asap7/mem_slice/repair,constraints/mem_slice.sdc,$(UNCORR_FLAG_PINS))

build/uncorr_flag/results/asap7/mem_slice/base/1_2_yosys.v:
	$(MAKE) --no-print-directory uncorr_flag-synth
