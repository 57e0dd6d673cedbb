# ============================================================================
# targets.tcl: floorplan and scan targets of the bank tile
# ============================================================================

# Standard cells over core minus macros. The 46% target holds for the routed
# tile, so it is the ceiling at placement.
set utilization_ceiling 46.0

set pin_sides {
    west  {st_e_in* st_w_out*}
    east  {st_e_out* st_w_in*}
    south {cmd_* err_* clk rst_n scan_* test_mode}
}
set slvt_ceiling 28.0

# Slot groups from south to north, each {base height count}. In the split
# plan bits 0 to 127 sit beside the south logic region and 128 to 255 beside
# the north one, one slot of four M6 tracks each. The graded plan is the
# study at the 46% outline (TILE_HEIGHT 124.74).
set lane_order  1
set slot_count  256
set slot_groups {{2.032 0.256 128} {123.952 0.256 128}}
if {[info exists ::env(STREAM_SLOT_PLAN)] && $::env(STREAM_SLOT_PLAN) eq "graded"} {
    set slot_groups {{2.032 0.256 71} {22.256 0.704 114} {104.560 0.256 71}}
}

# Upright in every orientation that keeps the pins on a vertical edge
set macro_orientations {R0 MY MX R180}

set scan_chains  3
set top_layer    M6
set max_channel  12.0
