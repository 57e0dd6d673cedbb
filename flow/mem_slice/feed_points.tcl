# ============================================================================
# feed_points.tcl: sequencer supply feeds from the top's grid
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sequencer [$block findInst u_seq]
set bounds    [$sequencer getBBox]
set origin    [$sequencer getLocation]
if {[$sequencer getOrient] ne "R0"} {
  utl::error FLW 930 "u_seq is placed [$sequencer getOrient], not R0"
}

# V6 vias over the sequencer
# Each via of the top's partition grid joins one of its M7 straps to one of
# the sequencer's M6 straps of the same net, so its centre, taken in the
# sequencer's own coordinates, is where the top feeds that net.
set feeds {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x <= [$bounds xMin] || $x >= [$bounds xMax] || $y <= [$bounds yMin] || $y >= [$bounds yMax]} {
        continue
      }
      dict set points [list [expr {$x - [lindex $origin 0]}] [expr {$y - [lindex $origin 1]}]] 1
    }
  }
  if {[dict size $points] == 0} {
    utl::error FLW 931 "No M6 to M7 via of $net_name over u_seq"
  }
  dict set feeds $net_name [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $points]]]
}

# ----------------------------------------------------------------------------
# TOML for signoff/mem_seq.toml
# ----------------------------------------------------------------------------

set output $::env(FEED_POINTS)
set sink [open $output w]
puts $sink "# Written by flow/mem_slice/feed_points.tcl from the top's floorplan"
foreach net_name {VDD VSS} {
  set points [dict get $feeds $net_name]
  set columns [llength [lsort -unique [lmap point $points {lindex $point 0}]]]
  set rows    [llength [lsort -unique [lmap point $points {lindex $point 1}]]]
  utl::info FLW 932 "$net_name: [llength $points] feeds, $columns M7 straps on $rows M6 straps"
  set entries [lmap point [lsort -real -index 1 [lsort -real -index 0 [lmap point $points {
    list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]
  }]]] {
    format {["M6", %7.3f, %7.3f]} {*}$point
  }]
  puts $sink "sources.$net_name = \["
  for {set i 0} {$i < [llength $entries]} {incr i 3} {
    puts $sink "    [join [lrange $entries $i [expr {$i + 2}]] {, }],"
  }
  puts $sink "\]"
}
close $sink
utl::info FLW 933 "Feed points written to $output"
