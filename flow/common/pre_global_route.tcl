# ============================================================================
# pre_global_route.tcl: clock rules and layer adjustment for global route
# ============================================================================

# On a congested floorplan the router retries ten rounds of rip-up for each
# clock net whose wide rule it gives up, one net at a time, so the rule is
# dropped from every net here instead.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
puts "global route: wide rule dropped from $dropped clock nets"

# Layer adjustment of the partition, where it differs from the platform's
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYER_ADJUSTMENT]} {
    set_global_routing_layer_adjustment \
        $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENT)
    puts "global route: layer adjustment $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENT)"
}
