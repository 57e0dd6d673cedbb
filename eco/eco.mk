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
