# ============================================================================
# route_fix.tcl: route again the nets of the router's last violations
# ============================================================================

# The repair's route can stop with a few violations between a net that it
# routed again and one that it kept (run 45: one M6 short in the west side
# strip). The nets named in its report lose their wires and are routed
# again alone, at most three times, from the filled layout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]

set block [ord::get_db_block]

proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

set report $::env(REPORTS_DIR)/7_eco_route_drc.rpt
set nets [violation_nets $report]
if {![llength $nets]} {
  puts "route fix: no violation in $report"
}
remove_fillers
for {set attempt 1} {[llength $nets] && $attempt <= 3} {incr attempt} {
  puts "route fix: attempt $attempt, [llength $nets] nets routed again: [lrange $nets 0 9]"
  set listed {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 960 "route fix: no net $name"
    }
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
  set report $::env(REPORTS_DIR)/7_route_fix_${attempt}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  set nets [violation_nets $report]
}
if {[llength $nets]} {
  utl::error FLW 961 "route fix: [llength $nets] nets still in violations: [lrange $nets 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
