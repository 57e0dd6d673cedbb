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

# Fixes an instance on the free site nearest to (x, y), within rows whose
# segments lie between x_low and x_high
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
      if {$low >= $x_low && $high <= $x_high} {
        # Gaps between taken spans, then the site nearest x in each
        set edge $low
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
          lassign $span from to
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
# buffers fill the side strips at their pin's height, and the others the
# south band above theirs.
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
    place_near $buffer [$die xMin] $y [$die xMin] $inner_west
  } elseif {[$box xMax] == [$die xMax]} {
    place_near $buffer [$die xMax] $y $inner_east [$die xMax]
  } else {
    place_near $buffer [$box xMin] [$box yMin] [$die xMin] [$die xMax]
  }
  incr count
}
utl::info FLW 904 "$count port buffers fixed beside their pins"
