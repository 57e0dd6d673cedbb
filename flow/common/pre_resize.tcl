# ============================================================================
# pre_resize.tcl: placement repair against routed detours
# ============================================================================

# Placement parasitics follow the placed length of a net, and in a pin band
# the routes run up to several times longer. Nets are therefore split at a
# maximum wire length and repaired against slew and capacitance limits cut
# by a margin of their own, before the flow's repair with the routing
# margins.
estimate_parasitics -placement
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) \
    -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN) -verbose
