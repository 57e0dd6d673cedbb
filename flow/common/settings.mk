# ============================================================================
# settings.mk: ORFS settings shared by the partitions
# ============================================================================

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform's default corner is the fast one.
export CORNER = WC

# Modules under 1000 gate equivalents are flattened into their parents, so
# that instances with constant inputs (the decoder's column encoders) fold.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 888.9

# LVT comes first, so flops and clock buffers are LVT. With SLVT offered as
# well, the tile came out 29.5% SLVT, over the 28% limit.
export ASAP7_USE_VT = LVT RVT

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TAPCELL_TCL        = flow/common/tapcell.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export POST_FLOORPLAN_TCL = flow/common/scan_insert.tcl
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export POST_RESIZE_TCL       = flow/common/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters of at most 20 sinks within 20 um keep the leaf nets of the
# stream registers, strung along the margins, short.
export PRE_CTS_TCL          = flow/common/pre_cts.tcl
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 20

# Port budgets follow the tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Detailed routing added enough wire to 113 stream output nets of the tile to
# take their slew from within the limit at global route to 475 ps against
# 320, so repair keeps a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

export PRE_GLOBAL_ROUTE_TCL  = flow/common/pre_global_route.tcl
# The clock leaves are balanced and timing repaired again after the flow's
# own repair, on global-route parasitics (post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/common/post_global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = flow/common/final_timing.tcl
