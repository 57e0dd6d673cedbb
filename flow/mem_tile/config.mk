# ============================================================================
# config.mk: ORFS settings of the bank tile
# ============================================================================

export DESIGN_NAME     = mem_tile
export DESIGN_NICKNAME = mem_tile

include flow/common/settings.mk

export VERILOG_FILES   ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE         = constraints/mem_tile.sdc
export PARTITION_SDC    = constraints/mem_tile.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 120 x 144 um rounded to the placement grid: 2222 sites of 0.054 um by 533
# rows of 0.27 um. The core stands ten sites inside the west and east edges and
# one row inside the south and north edges, so that no rail end becomes a
# supply pin.
export DIE_AREA  = 0 0 119.988 143.910
export CORE_AREA = 0.540 0.270 119.448 143.640

export FOOTPRINT_TCL       = flow/mem_tile/pins.tcl
export MACRO_PLACEMENT_TCL = flow/mem_tile/macros.tcl
export PDN_TCL             = flow/common/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = clk {0 1 2}
