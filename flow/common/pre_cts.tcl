# ============================================================================
# pre_cts.tcl: clock wire model for the tree builder
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree runs on M4 to M6, so
# M5 (19 ohm/um) is nearer, and the long leaf nets along the tile's margins
# no longer look 140 ps slow.
set_wire_rc -clock -layer M5
