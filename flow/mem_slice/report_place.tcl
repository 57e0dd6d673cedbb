# ============================================================================
# report_place.tcl: placed slice figures and slow-corner timing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set port_buffers [$inst getName] 1
    }
  }
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master getType] ne "CORE"} {
    set kind tap
  } elseif {[dict exists $port_buffers [$inst getName]]} {
    set kind port_buffer
  } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
}
puts "cells: $counts"
puts "unbuffered ports: [expr {[llength [$block getBTerms]] - [dict size $port_buffers]}]"
report_design_area

# ----------------------------------------------------------------------------
# Stream pins and port buffers
# ----------------------------------------------------------------------------

# Each top stream pin against its tile pin, and the distance from each port
# to its buffer
set misplaced 0
set farthest 0
for {set t 0} {$t < 4} {incr t} {
  set tile [$block findInst u_tile$t]
  foreach iterm [$tile getITerms] {
    if {![regexp {^(st_[ew]_(?:in|out))\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
      continue
    }
    set bterm [$block findBTerm "$bus\[[expr {1024 * $t + $bit}]\]"]
    set pin   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set y     [expr {[lindex [$tile getLocation] 1] + [$shape yMin]}]
    if {[$pin yMin] != $y || [[$pin getTechLayer] getName] ne [[$shape getTechLayer] getName]} {
      incr misplaced
    }
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    lassign [$buffer getLocation] x_buffer y_buffer
    set distance [expr {abs($x_buffer - [$pin xMin]) + abs($y_buffer - [$pin yMin])}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts "stream pins off their tile pin's height or layer: $misplaced"
puts "farthest stream buffer from its pin: [expr {double($farthest) / [$block getDbUnitsPerMicron]}] um"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# The flop behind each of the top's own scan outputs, past buffers
foreach chain {14 15} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flop ""
  while {$flop eq ""} {
    set driver [lindex [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set flop [$inst getName]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  puts "chain $chain ends on $flop"
  if {[string match "*sync.stage1*" $flop]} {
    puts "chain $chain ends on a synchronizer's first stage"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Spine: the worst path into each tile's channel register
proc report_spine {} {
  for {set t 0} {$t < 4} {incr t} {
    set path [find_timing_paths -to [get_pins -hier "u_spine$t.command*/D"] -path_delay max]
    puts "spine $t slack [get_property $path slack]"
  }
}

puts "\n==== placement parasitics"
estimate_parasitics -placement
report_tns
report_wns
report_spine
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full
report_checks -path_delay max -fields {slew cap fanout} -format full \
  -to [get_pins -hier u_spine3.command*/D]
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

puts "\n==== global route parasitics"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
report_tns
report_wns
report_spine
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full \
  -to [get_pins -hier u_spine3.command*/D]
