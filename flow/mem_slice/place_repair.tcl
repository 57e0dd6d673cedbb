# ============================================================================
# place_repair.tcl: setup repair after detailed placement
# ============================================================================

# Clocks are still ideal, so only setup is repaired here. Buffer removal
# would take port buffers off critical paths.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
global_connect
