# ============================================================================
# floorplan.tcl: partitions, channels and pins of the slice
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The sequencer stands at the west end of the south band, 2.88 um above the
# south edge, with the band's logic east of it and the op port buffers below
# it. The side strips are 5 um wide. Partition origins sit on multiples of
# 0.192 um, the common pitch of the M4 to M7 tracks, so every partition pin
# stays on a top-level track.
set grid        [expr {round(0.192 * $dbu)}]
set band        [expr {round(2.88 * $dbu)}]
set side        [expr {(round(5 * $dbu) / $grid) * $grid}]
set sequencer   [$block findInst u_seq]
set seq_height  [[$sequencer getMaster] getHeight]
set tile_height [[[$block findInst u_tile0] getMaster] getHeight]

# The four channels share the rows that the sequencer and tiles leave
set channel [expr {([$core yMax] - $band - $seq_height - 4 * $tile_height) / 4}]
if {$channel < 6 * $dbu || $channel > 12 * $dbu} {
  utl::error FLW 901 "Channel of [expr {double($channel) / $dbu}] um is outside 6 to 12 um"
}

place_macro -macro_name u_seq -orientation R0 -exact \
  -location [list [expr {double($side) / $dbu}] [expr {double($band) / $dbu}]]
$sequencer setPlacementStatus FIRM

for {set t 0} {$t < 4} {incr t} {
  set y [expr {$band + $seq_height + ($t + 1) * $channel + $t * $tile_height}]
  set y [expr {($y / $grid) * $grid}]
  place_macro -macro_name u_tile$t -orientation R0 -exact \
    -location [list [expr {double($side) / $dbu}] [expr {double($y) / $dbu}]]
  [$block findInst u_tile$t] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# M6 above the partitions
# ----------------------------------------------------------------------------

# The partitions route on M6, which their views leave open because the global
# router would otherwise close M7 above them too. A routing obstruction takes
# M6 from the top level over each partition, short of its M6 pins along the
# west and east edges.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [[lindex [$mterm getMPins] 0] getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$shape xMin] <= 0} {
        set west [expr {max($west, [$shape xMax])}]
      }
      if {[$shape xMax] >= [$master getWidth]} {
        set east [expr {max($east, [$master getWidth] - [$shape xMin])}]
      }
    }
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $west}] [$box yMin] \
    [expr {[$box xMax] - $east}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Stream pins
# ----------------------------------------------------------------------------

# Each top stream pin repeats its tile pin's layer, height and length at the
# die edge, so abutting slices meet pin to pin.
set width [$die xMax]
for {set t 0} {$t < 4} {incr t} {
  set tile [$block findInst u_tile$t]
  lassign [$tile getLocation] tile_x tile_y
  foreach mterm [[$tile getMaster] getMTerms] {
    if {![regexp {^(st_[ew]_(?:in|out))\[([0-9]+)\]$} [$mterm getName] -> bus bit]} {
      continue
    }
    set shape  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer  [[$shape getTechLayer] getName]
    set length [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    set y      [expr {$tile_y + ([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] < [[$tile getMaster] getWidth] / 2} {
      set x [expr {$length / 2.0}]
    } else {
      set x [expr {$width - $length / 2.0}]
    }
    place_pin -pin_name "$bus\[[expr {1024 * $t + $bit}]\]" -layer $layer \
      -location [list [expr {$x / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($length) / $dbu}] [expr {double($height) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# South edge pins
# ----------------------------------------------------------------------------

# A port wired straight to the sequencer sits right below the sequencer's pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0 || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne $sequencer} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {[lindex [$sequencer getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
    place_pin -pin_name [$bterm getName] -layer M5 \
      -location [list [expr {double($x) / $dbu}] 0.15] -pin_size {0.024 0.3}
    break
  }
}

# The rest spread along the south edge east of the sequencer, the AXI4-Lite
# port kept together. Only M7 crosses the sequencer, and it runs north, so a
# pin below the sequencer reached the band's logic through the 2.3 um strip
# under it, which global route overflowed.
set seq_east [expr {double([[$sequencer getBBox] xMax]) / $dbu + 1}]
set axi_pins {}
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    lappend axi_pins [$bterm getName]
  }
}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* -exclude bottom:0-$seq_east \
  -group_pins $axi_pins
