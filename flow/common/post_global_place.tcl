# ============================================================================
# post_global_place.tcl: scan stitching and supplies after global placement
# ============================================================================

source flow/common/scan_stitch.tcl

# The timing-driven placer adds buffers whose supply pins stay open until
# the next global_connect, which the flow runs only at the final report.
global_connect
