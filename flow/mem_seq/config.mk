# ============================================================================
# config.mk: ORFS settings of the sequencer
# ============================================================================

export DESIGN_NAME     = mem_seq
export DESIGN_NICKNAME = mem_seq

include flow/common/settings.mk

export VERILOG_FILES   ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE         = constraints/mem_seq.sdc
export PARTITION_SDC    = constraints/mem_seq.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline at the 54% target, sized from the routed cell area of 1,021.3
# um2 that the first build at this height gave (taps, clock tree, hold and
# port buffers included): core = 280.9 + 1,021.3 / 0.54 = 2,172.2 um2, 33.75
# um tall, so 1192 sites wide. The die is 1212 sites of 0.054 um by 127 rows
# of 0.27 um, 65.448 x 34.290 um (2,244.2 um2). The core stands ten sites
# inside the west and east edges and one row inside the south and north
# edges, so that no rail end becomes a supply pin. Its 125 rows (33.75 um)
# just hold the queue macro, 33.6 um tall.
export DIE_AREA  = 0 0 65.448 34.290
export CORE_AREA = 0.540 0.270 64.908 34.020

export FOOTPRINT_TCL       = flow/mem_seq/pins.tcl
export MACRO_PLACEMENT_TCL = flow/mem_seq/macros.tcl

# The queue fills the core height, and the macro placer rejects a fixed macro
# whose halo leaves the core, so its vertical halo is zero. The rows keep
# their own 2 um halo (MACRO_ROWS_HALO_Y).
export MACRO_PLACE_HALO    = 2 0
export PDN_TCL             = flow/common/pdn.tcl

# The queue draws 8.7 mW in sign-off's power run (Liberty's internal power
# and its own 2.5 mW) through its M4 pins. With the core grid's two M5 pairs
# above it, VSS dropped 1.69% from the top's M7 feed points. Pairs every
# 1.35 um, a quarter of the core pitch, spread that current.
export SRAM_M5_PITCH = 1.35

# The kit's fakeregfile has no layout.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.65
export SCAN_CHAINS   = clk {0 1}
