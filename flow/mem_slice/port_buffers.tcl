# ============================================================================
# port_buffers.tcl: buffers on the switching ports of the slice
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over inputs under case analysis
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
    -net [[[$block findBTerm $name] getNet] getName] -buffer_name ${name}_port_buffer
}

# The top's own chains start at inputs that the RTL leaves open and end at
# outputs that it ties low through a buffer. The input buffers come now, and
# the stitch after placement connects both ends.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain {14 15} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  if {[llength [$net getITerms]] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in\[$chain\]_buffered"]
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row segments by height, each with its orientation, extent and taken spans.
# Endcaps and taps are the only placed cells so far.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] {}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || ![dict exists $rows [$box yMin]]} {
    continue
  }
  set segments {}
  foreach segment [dict get $rows [$box yMin]] {
    lassign $segment orient low high taken
    if {[$box xMin] >= $low && [$box xMax] <= $high} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
    lappend segments [list $orient $low $high $taken]
  }
  dict set rows [$box yMin] $segments
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fixes an instance on the free site nearest to (x, y), between x_low and
# x_high, within 12 rows
proc place_near {inst x y x_low x_high} {
  upvar rows rows site_width site_width row_height row_height
  set width [[$inst getMaster] getWidth]
  set best {}
  set row_y [expr {($y / $row_height) * $row_height}]
  for {set step -12} {$step <= 12} {incr step} {
    set candidate [expr {$row_y + $step * $row_height}]
    if {![dict exists $rows $candidate]} {
      continue
    }
    set index 0
    foreach segment [dict get $rows $candidate] {
      lassign $segment orient low high taken
      set window_low  [expr {max($low, $x_low)}]
      set window_high [expr {min($high, $x_high)}]
      if {$window_high - $window_low >= $width} {
        # Gaps between taken spans, then the site nearest x in each
        set edge $window_low
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $window_high $window_high]]] {
          lassign $span from to
          set from [expr {min($from, $window_high)}]
          if {$to <= $edge && $from < $window_high} {
            continue
          }
          set first [expr {$low + (($edge - $low + $site_width - 1) / $site_width) * $site_width}]
          set last  [expr {$low + (($from - $width - $low) / $site_width) * $site_width}]
          if {$last >= $first} {
            set spot [expr {$low + (($x - $low) / $site_width) * $site_width}]
            set spot [expr {min(max($spot, $first), $last)}]
            set cost [expr {abs($spot - $x) + abs($candidate - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $spot $candidate $index $orient]
            }
          }
          set edge [expr {max($edge, $to)}]
          if {$edge >= $window_high} {
            break
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 903 "No free site near [$inst getName]"
  }
  lassign $best cost spot candidate index orient
  set segments [dict get $rows $candidate]
  set segment [lindex $segments $index]
  lset segment 3 [concat [lindex $segment 3] [list [list $spot [expr {$spot + $width}]]]]
  dict set rows $candidate [lreplace $segments $index $index $segment]
  $inst setOrient $orient
  $inst setLocation $spot $candidate
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement next to the pins
# ----------------------------------------------------------------------------

# Port buffers are fixed beside their pins for global placement. Stream
# buffers fill the outer 2.7 um of the side strips at their pin's height, 1,024
# of them beside each 32.8 um pin band, about 8.4 to a row of 0.27 um. The
# inner part of each strip holds the supply columns (pdn.tcl). The other
# buffers go to the south band above their pins.
set reach [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set inner_west [$die xMax]
set inner_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set inner_west [expr {min($inner_west, [[$inst getBBox] xMin])}]
    set inner_east [expr {max($inner_east, [[$inst getBBox] xMax])}]
  }
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ctl_clk}} {
    continue
  }
  # Unread address bits have no load and need no buffer
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] != 1} {
    utl::error FLW 902 "Port [$bterm getName] has no buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    place_near $buffer [$die xMin] $y [$die xMin] [expr {min($inner_west, [$die xMin] + $reach)}]
  } elseif {[$box xMax] == [$die xMax]} {
    place_near $buffer [$die xMax] $y [expr {max($inner_east, [$die xMax] - $reach)}] [$die xMax]
  } else {
    place_near $buffer [$box xMin] [$box yMin] [$die xMin] [$die xMax]
  }
  incr count
}
utl::info FLW 904 "$count port buffers fixed beside their pins"
