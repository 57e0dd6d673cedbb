# ============================================================================
# route_violations.tcl: route the nets of router violations again
# ============================================================================

# Signal nets named in a detailed route violation report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    utl::error FLW 962 "route fix: no report $report"
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 960 "route fix: no net $name"
        }
        if {![$net isSpecial]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# The nets of the violations lose their wires and are routed again alone,
# with every other net's wires in place, at most three times. Returns the
# nets still in violations.
proc route_violations {report stem rounds} {
  set block [ord::get_db_block]
  set nets [violation_nets $report]
  if {![llength $nets]} {
    puts "route fix: no violation in $report"
  }
  for {set attempt 1} {[llength $nets] && $attempt <= 3} {incr attempt} {
    puts "route fix: attempt $attempt, [llength $nets] nets routed again: [lrange $nets 0 9]"
    set listed {}
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set listed $name 1
    }
    global_route -congestion_iterations 30 -allow_congestion -verbose
    foreach other [$block getNets] {
      if {![dict exists $listed [$other getName]]} {
        $other clearGuides
      }
    }
    set report $::env(REPORTS_DIR)/${stem}_${attempt}_drc.rpt
    detailed_route -output_drc $report -droute_end_iter $rounds -verbose 1
    set nets [violation_nets $report]
  }
  return $nets
}
