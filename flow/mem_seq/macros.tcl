# ============================================================================
# macros.tcl: mem_seq queue macro at the south-west corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend queue $inst
    }
}
if {[llength $queue] != 1} {
    error "macros: [llength $queue] macros found, the queue alone expected"
}
set queue [lindex $queue 0]

# Flush with the west edge and on the M4 track grid just above the south
# edge. MY turns the pins east, towards the logic and the op pins.
set grid 0.048
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {ceil(double([$core yMin]) / $dbu / $grid) * $grid}]
place_macro -macro_name [$queue getName] -location [list $x $y] -orientation MY

puts [format "macros: [$queue getName] at %.3f %.3f" $x $y]
