# ============================================================================
# config.mk: ORFS settings of the mem_slice top level
# ============================================================================

export DESIGN_NAME = mem_slice
export PLATFORM    = asap7

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(TOP_ROOT)/flow/mem_slice
export ABSTRACT_DIR ?= $(TOP_ROOT)/build/mem_slice/abstract

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The partitions and their SRAMs enter as abstracts, never as RTL
TOP_RTL ?= $(TOP_ROOT)/rtl/mem_slice.v \
           $(sort $(wildcard $(TOP_ROOT)/rtl/top_*.v)) \
           $(TOP_ROOT)/rtl/clock_gate.v \
           $(TOP_ROOT)/rtl/sync_2ff.v

export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = $(TOP_ROOT)/constraints/mem_slice.sdc
export TOP_SDC         = $(TOP_ROOT)/constraints/mem_slice.sdc
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/mem_tile.lef $(ABSTRACT_DIR)/mem_seq.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/mem_tile_slow.lib $(ABSTRACT_DIR)/mem_seq_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# As in the partitions: no stock adder map, whose half adders left ripple
# carries in the error counters, and LVT first for flops and clock buffers
export CORNER         = WC
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT   = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Placement and repair see both corners, each with the partitions' own view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/mem_tile_slow.lib $(ABSTRACT_DIR)/mem_seq_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/mem_tile_fast.lib $(ABSTRACT_DIR)/mem_seq_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip holds the sequencer 2.88 um above the south edge, with the south
# band's logic beside it, and four tiles with a channel of about 8 um below
# each, taken from the views and rounded up to whole rows. The floorplan
# shares what the rounding adds among the channels.
TOP_VIEW_LEFS := $(ABSTRACT_DIR)/mem_seq.lef $(ABSTRACT_DIR)/mem_tile.lef
TOP_HEIGHT    := $(shell awk -v sequencer=$(word 1,$(TOP_VIEW_LEFS)) -v tile=$(word 2,$(TOP_VIEW_LEFS)) \
                   '$$1 == "SIZE" && !(FILENAME in size) {size[FILENAME] = $$4} \
                    END {printf "%.2f", 0.27 * int((2.88 + size[sequencer] + 4 * (8 + size[tile])) / 0.27 + 0.999)}' \
                   $(TOP_VIEW_LEFS))

# Rows start two rows above the south edge. The south pins stand on M5 at
# the edge, and with rows from the first row up the lowest rail could not
# reach the M5 straps above those pins. Rows stop 1 um short of the
# partitions above and below, and 0.5 um beside them, which leaves 4.5 um of
# rows in each side strip for the port buffers and the supply columns
# (pdn.tcl).
export DIE_AREA           = 0 0 130 $(TOP_HEIGHT)
export CORE_AREA          = 0 0.54 130 $(TOP_HEIGHT)
export MACRO_ROWS_HALO_X  = 0.5
export MACRO_ROWS_HALO_Y  = 1
export MACRO_PLACE_HALO   = 0.5 1
export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement starts by removing buffers, port buffers included.
# Routability-driven placement spent most of the stage's time on the first
# runs' congestion estimate above the partitions. Timing repair keeps every
# buffer for the same reason.
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_BUFFER_REMOVAL    = 1
export SKIP_REPORT_METRICS    = 1
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl

# Chains 14 and 15 hold the top's own flops, one for each clock
export SCAN_CHAINS = clk {14} ctl_clk {15}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partitions' clk pins leave the clock net before the tree is built, and
# each band's registers get a tap of their own (pre_cts.tcl). post_cts.tcl
# drives the partitions from a trunk, delays each tap to the partitions'
# registers and reads the SDC again before repair.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_ROOT)/flow/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/common/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Final report and layout
# ----------------------------------------------------------------------------

# The clock buffers are balanced once more on the extracted layout, by
# threshold alone, before the final files are written
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_clock_balance.tcl
export POST_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/common/final_timing.tcl

# The partitions' layouts are merged from their own results. The kit ships
# no layout for the fakeram and fakeregfile macros inside them.
TILE_RESULTS       ?= $(TOP_ROOT)/build/mem_tile/results/asap7/mem_tile/base
SEQUENCER_RESULTS  ?= $(TOP_ROOT)/build/mem_seq/results/asap7/mem_seq/base
export ADDITIONAL_GDS  = $(TILE_RESULTS)/6_final.gds $(SEQUENCER_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
