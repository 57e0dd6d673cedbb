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

# 120 x 158.76 um on the placement grid: 2222 sites of 0.054 um by 588 rows
# of 0.27 um. The height is the 84 um macro band plus, on each side, 128
# slots of 0.256 um (32.768 um), 2 um to the die edge and about 2.6 um to the
# band. The core stands ten sites inside the west and east edges and one row
# inside the south and north edges, so that no rail end becomes a supply pin.
# TILE_HEIGHT gives another outline of the same floorplan, for studies.
TILE_HEIGHT     ?= 158.760
export DIE_AREA  = 0 0 119.988 $(TILE_HEIGHT)
export CORE_AREA = 0.540 0.270 119.448 $(shell awk "BEGIN {printf \"%.3f\", $(TILE_HEIGHT) - 0.27}")

# STREAM_SLOT_PLAN graded spaces the stream slots by the crossing tracks of
# each part of the edge, for studies of shorter outlines (pins.tcl).
export STREAM_SLOT_PLAN ?= split

export FOOTPRINT_TCL       = flow/mem_tile/pins.tcl
export MACRO_PLACEMENT_TCL = flow/mem_tile/macros.tcl
export PDN_TCL             = flow/mem_tile/pdn.tcl
export POST_PDN_TCL        = flow/mem_tile/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about a third of each logic region. At 0.35 they spread over
# its full width, so the middle, where the stream crossings already take most
# horizontal tracks, keeps within capacity.
export PLACE_DENSITY ?= 0.35
export SCAN_CHAINS   = clk {0 1 2}

# In run 18 the slew of nets placed longer than 80 um rose up to 4.5 times
# from placement to the routed tile, and that of shorter nets 1.6 times (99th
# percentile). Nets are split at 80 um and placement repair keeps half of the
# slew and capacitance limits in hand (specification, section 6.7).
export PRE_RESIZE_TCL        = flow/common/pre_resize.tcl
export PLACE_MAX_WIRE_LENGTH = 80
export PLACE_SLEW_MARGIN     = 50
export PLACE_CAP_MARGIN      = 50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Hold is repaired on the tree with the flow's margin of 10 ps, and at global
# route with 5 ps. The 25 ps that the drift to the routed tile asks for took
# 12,141 hold buffers and stopped at the buffer cap (specification, section
# 6.7).
export GLOBAL_ROUTE_HOLD_MARGIN = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The flow's own repair at global route times the ports against the clock
# tree's reference register, 25 ps off the routed mean, and put 599 hold
# buffers on the stream registers. The incremental route that followed ran
# for over 90 minutes on one thread in the stream bands. The global-route
# hook repairs design rules and timing once, after the SDC is read again.
export SKIP_INCREMENTAL_REPAIR = 1

# At the platform's 25% the router ended with 39 to 70 tracks of overflow on
# M4 and M2, one or two tracks in each cell of the column beside the west pin
# band's southern end. The stream pins there take their tracks from that
# column, which the adjustment already counts as blocked.
export GLOBAL_ROUTE_LAYER_ADJUSTMENT = 0.20
