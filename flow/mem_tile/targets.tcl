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
set lane_order   1
set scan_chains  3
set top_layer    M6
set max_channel  12.0
