# ============================================================================
# drop_guides.tcl: a routed database without route guides
# ============================================================================

# After an ECO only the nets that it routed again keep route guides. Read
# with them, the resizer took them for a global route of the whole design
# and crashed on the first net without one (signal 11 in addDirtyNet and
# getPinGridPositions), so the repair that follows reads a copy without any.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr count
  }
}
puts "guides: dropped from $count nets"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
