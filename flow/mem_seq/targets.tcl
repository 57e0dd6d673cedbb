# ============================================================================
# targets.tcl: floorplan and scan targets of the sequencer
# ============================================================================

# Standard cells over core minus macros. The 54% target holds for the routed
# sequencer, so it is the ceiling at placement.
set utilization_ceiling 54.0

set pin_sides {
    south {op_* clk rst_n scan_* test_mode}
    north {cmd_* err_* init_done}
}
set slvt_ceiling 28.0
set lane_order   0
set scan_chains  2
set top_layer    M6
set max_channel  12.0
