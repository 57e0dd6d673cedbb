# ============================================================================
# check_utilization.tcl: partition utilization against its target
# ============================================================================

# The floorplan check already measures utilization as the specification
# defines it, so it is sourced here and its figures are reused. Its other
# verdicts are printed but do not count in this check.
if {![file exists $::env(FLOW_DATABASE)]} {
    error "no database $::env(FLOW_DATABASE)"
}
catch {source flow/common/check_floorplan.tcl} message
if {![info exists utilization] || ![info exists utilization_ceiling]} {
    error "utilization not measured on $::env(FLOW_DATABASE): $message"
}
set ::failures {}

# The ceiling in the level's targets is the specification's target for the
# routed partition. At placement the figure is only reported.
set target    $utilization_ceiling
set tolerance 2.0
set enforced  [expr {[info exists ::env(UTILIZATION_CHECK)] && $::env(UTILIZATION_CHECK)}]

puts ""
puts "utilization = cells / (core - macros)"
puts [format "            = %.1f um2 / (%.1f um2 - %.1f um2)" $cell_area $core_area $macro_area]
puts [format "            = %.2f%%, target %.0f%%, %+.2f points" \
          $utilization $target [expr {$utilization - $target}]]

set detail [format "%.2f%% in [file tail $::env(FLOW_DATABASE)], target %.0f +/- %.0f%%" \
                $utilization $target $tolerance]
if {$enforced} {
    verdict utilization-target [expr {abs($utilization - $target) > $tolerance}] $detail
    finish_checks "utilization check"
} else {
    puts "report: utilization $detail, judged only after routing"
}
