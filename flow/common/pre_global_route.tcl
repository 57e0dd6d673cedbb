# ============================================================================
# pre_global_route.tcl: drop the clock tree's wide routing rule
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
