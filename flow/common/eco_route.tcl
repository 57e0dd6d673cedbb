# ============================================================================
# eco_route.tcl: route the nets that the timing repair changed
# ============================================================================

# The detailed router plans every net that has a guide, with the old wires
# of the others in its way. Guides are therefore kept only on the nets that
# eco_repair.tcl listed, whose wires are removed, and every other net keeps
# its wires as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]

set block [ord::get_db_block]

proc read_list {name} {
  set entries {}
  set file [open $name]
  foreach entry [split [read $file] "\n"] {
    if {$entry ne ""} {
      dict set entries $entry 1
    }
  }
  close $file
  return $entries
}
set listed [read_list $::env(ECO_NETS)]
set cells  [read_list $::env(ECO_CELLS)]

# ----------------------------------------------------------------------------
# Wires over the new and moved cells
# ----------------------------------------------------------------------------

# A kept wire on M1 or M2 across a new or moved cell can block its pins, and
# the router cannot move a net that has no guide. Such nets are routed again
# too. The cells are binned by row height for the search.
set bin 270
set bins {}
dict for {name found} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
    dict lappend bins $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc crosses_cells {wire} {
  global path_iterator path path_shape bins bin
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        if {![dict exists $bins $row]} {
          continue
        }
        foreach box [dict get $bins $row] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# The clock tree is frozen, wires included. In run 54 the clk root net and
# 16 leaf nets of the south band crossed new cells on M2, were routed again,
# and moved the top's clock arrivals by up to 13 ps, so that two AXI4-Lite
# read buffer bits outside the change missed hold at FF by 2.1 ps. Clock
# nets keep their wires, and the router reaches the new cells' pins around
# them; a net listed because its own pins changed is routed again as before.
# The revisions set ECO_FROZEN_CLOCK_WIRES; a level's own repair does not,
# since its clock tree is timed again from its routed wires.
set clock_nets {}
if {[env_var_equals ECO_FROZEN_CLOCK_WIRES 1]} {
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
}

set blocking 0
set kept_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[crosses_cells [$net getWire]]} {
    if {[dict exists $clock_nets [$net getName]]} {
      incr kept_clock
      continue
    }
    dict set listed [$net getName] 1
    incr blocking
  }
}
puts "eco route: [dict size $cells] cells new or moved, $blocking more nets cross them on M1 or M2,\
      $kept_clock clock nets among [dict size $clock_nets] that cross them keep their wires"

# A port that the change no longer reads keeps its net, but the wire down to
# its former buffer would leave a stub under the minimum M1 area. Such a
# net, with ports and no cell, loses its wire and is not routed again.
set port_only 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || ![llength [$net getBTerms]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr port_only
  }
  dict unset listed [$net getName]
}
puts "eco route: $port_only port nets that reach no cell lose their wires"

# The listed nets lose their wires first. The global router then plans only
# the nets without wires, and the others' old guides are dropped.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $listed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco route: $rerouted nets to route, [expr {[dict size $listed] - $rerouted}] listed nets no longer exist"
global_route -congestion_iterations 30 -allow_congestion -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $listed [$net getName]]} {
    $net clearGuides
  }
}

# The top's repair reroutes thousands of port nets and is given more rounds
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 20}]
#
# The router can stop with DRT-1231 on a pin whose access points the old
# wires of untouched nets now block. The error names the pin only in the
# log, so the pins are read from there, every net of their cells loses its
# wire, and the route runs again, at most three times.
proc access_failures {} {
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
              [glob -nocomplain [file join $::env(LOG_DIR) *.log]]]
  set log [lindex $logs end]
  set pins {}
  if {$log ne ""} {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $file
  }
  return [lsort -unique $pins]
}

set cleared {}
set report $::env(REPORTS_DIR)/7_eco_route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report -droute_end_iter $rounds -verbose 1} message]} {
    break
  }
  set pins [access_failures]
  set fresh {}
  foreach pin $pins {
    if {![dict exists $cleared $pin]} {
      lappend fresh $pin
      dict set cleared $pin 1
    }
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![llength $fresh]} {
    error $message
  }
  foreach pin $fresh {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set listed [$net getName] 1
    }
  }
  puts "eco route: no access point on [llength $fresh] pins ([lrange $fresh 0 4]), their cells' nets routed again"
  global_route -congestion_iterations 30 -allow_congestion -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# Run 28 left one rerouted net without any wire, which only sign-off's LVS
# found. Such nets are routed once more, alone, and the stage fails if any
# is still without a wire.
proc unrouted_nets {listed} {
  set block [ord::get_db_block]
  set unrouted {}
  dict for {name found} $listed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  return $unrouted
}

set unrouted [unrouted_nets $listed]
if {[llength $unrouted]} {
  puts "eco route: [llength $unrouted] nets without a wire, routed again: [lrange $unrouted 0 9]"
  foreach net [$block getNets] {
    $net clearGuides
  }
  global_route -congestion_iterations 30 -allow_congestion -verbose
  set report $::env(REPORTS_DIR)/7_eco_route_again_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $rounds -verbose 1
  set unrouted [unrouted_nets $listed]
}
if {[llength $unrouted]} {
  utl::error FLW 921 "eco route: [llength $unrouted] rerouted nets have no wire: [lrange $unrouted 0 9]"
}

# A violation that the rounds leave can lie between a rerouted net and a
# fixed shape, such as a partition's obstruction or a supply strap. Its nets
# are routed again alone, and the stage fails if any violation remains.
source [file join [file dirname [info script]] route_violations.tcl]
set nets [route_violations $report 7_eco_route_fix $rounds]
if {[llength $nets]} {
  utl::error FLW 963 "eco route: [llength $nets] nets still in violations: [lrange $nets 0 9]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
