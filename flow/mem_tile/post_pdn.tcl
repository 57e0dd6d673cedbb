# ============================================================================
# post_pdn.tcl: remove the strap blockages beside the stream pins
# ============================================================================

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $blockage
        incr removed
    }
}
if {$removed != 4} {
    error "pdn: $removed M6 strap blockages removed, 4 expected"
}
