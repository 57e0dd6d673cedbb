# ============================================================================
# post_global_place.tcl: own placement, scan stitching and supplies
# ============================================================================

# A partition's own placement by query comes first, because the chains are
# stitched by location
if {[env_var_exists_and_non_empty PARTITION_PLACE_TCL]} {
    source $::env(PARTITION_PLACE_TCL)
}

source flow/common/scan_stitch.tcl

# The timing-driven placer adds buffers whose supply pins stay open until
# the next global_connect, which the flow runs only at the final report.
global_connect
