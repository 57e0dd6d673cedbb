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
