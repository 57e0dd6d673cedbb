# ============================================================================
# connect_supplies.tcl: join the supply pins of newly added cells
# ============================================================================

# Repair and clock tree buffers come without supply connections.
global_connect
