# ============================================================================
# pdn.tcl: power grid of the slice top level
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Top-level grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M7

# Rails, and M5 in the south band and channels. The pairs start at 5.6 um
# and stop 5 um short of the east edge, so that none falls into a side
# strip, which gets its own columns below. A pair at 129.8 um stood under
# the east stream pins, and its via stacks shorted their M4 wires until the
# router had gone round them (run 39).
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_pairs [expr {int(($die_width - 5 - 5.6) / 5.4) + 1}]
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.6 \
  -number_of_straps $core_pairs

# M6 runs in the south band, in the channels and in the side strips beside
# each tile's macro band, in pairs of VDD and VSS. Beside the tiles' pin bands
# it would cross the westbound stream pins, which are on M6 at the die edge.
# Every M6 pair ties the side strips' M5 to M7, so the ties at both ends of
# each channel and along the macro band leave no pin band fed from one end.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box yMin] [$box yMax] $inst
}]]
set pair [expr {0.288 + 0.096 + 0.288}]

# Stripe offsets count from the core's south edge, and the heights below
# from the die's
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# South band, below and beside the sequencer, at a pitch of 5.4 um, from the
# rows below the sequencer to 1.5 um below its north edge. The sequencer and
# its halo cut these pairs back to the band's logic and the west side strip.
set sequencer [lindex $partitions 0]
set band_low  [expr {$core_y + 0.3}]
set band_top  [expr {double([lindex $sequencer 1]) / $dbu - 1.5 - $pair}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$band_low - $core_y}] \
  -number_of_straps [expr {int(($band_top - $band_low) / 5.4) + 1}] -snap_to_grid

# Channels, one pair 1.5 um clear of each partition
set bottom [lindex $sequencer 1]
foreach span [lrange $partitions 1 end] {
  lassign $span low high
  set gap [expr {double($low - $bottom) / $dbu}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$gap - 3 - $pair}] \
    -offset [expr {double($bottom) / $dbu + 1.5 - $core_y}] -number_of_straps 2 -snap_to_grid
  set bottom $high
}

# Side strips beside each tile, wherever its edge has no stream pins: along
# the macro band at a pitch of 5.4 um, and in the 2 um above and below its pin
# bands, so that no pin band is fed from one end. Pairs keep 1 um clear of
# the pins along the band and 0.5 um at the short ends.
foreach span $partitions {
  lassign $span low high inst
  set master [$inst getMaster]
  if {[$master getName] ne "mem_tile"} {
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[regexp {^st_[ew]_(in|out)\[} [$mterm getName]]} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      lappend pins [list [$shape yMin] [$shape yMax]]
    }
  }
  set stretches {}
  set reach 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_low pin_high
    if {$pin_low > $reach} {
      lappend stretches [list $reach $pin_low]
    }
    set reach [expr {max($reach, $pin_high)}]
  }
  lappend stretches [list $reach [$master getHeight]]
  foreach stretch $stretches {
    lassign $stretch from to
    set length [expr {double($to - $from) / $dbu}]
    if {$length > 5.4} {
      set first [expr {double($low + $from) / $dbu + 1}]
      set last  [expr {double($low + $to) / $dbu - 1 - $pair}]
      add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
        -offset [expr {$first - $core_y}] -number_of_straps [expr {int(($last - $first) / 5.4) + 1}] \
        -snap_to_grid
    } elseif {$length >= $pair + 1.0} {
      add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
        -offset [expr {double($low + $from) / $dbu + ($length - $pair) / 2 - $core_y}] \
        -number_of_straps 1 -snap_to_grid
    }
  }
}

# Supply columns in the side strips. The stream port buffers stand in the
# outer 2.7 um of each strip (port_buffers.tcl), and the inner part next to
# the tiles holds four M5 pairs with no buffer below them, so the streams'
# vias keep the M5 tracks above the buffers. The columns carry about 1 mA
# along each 33 um pin band, fed at both ends by the M6 pairs above. The
# pitch of 0.48 um is ten M5 tracks.
set tile_box  [[$block findInst u_tile0] getBBox]
foreach column [list 2.7 [expr {double([$tile_box xMax]) / $dbu + 0.5}]] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 0.48 \
    -offset $column -number_of_straps 4 -snap_to_grid
}

# M7 over the whole strip, on the M7 track grid (82 tracks a pitch), with
# the first pair in the west side strip and the last in the east one. The
# partitions draw their supply through the V6 vias where these pairs cross
# their M6 straps. The sequencer, 68 um wide with four straps of each net,
# needs this pitch to keep its vias' share of the drop under 1%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.248 \
  -offset 1.5 -snap_to_grid

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitch of 78 nm keeps V6 cuts 46 nm apart, above the 45 nm that the
# PDK's rule deck checks. pdngen alone packs them at 34 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Their power pins are their M6 straps, which join the top's M7 straps. The
# halo stays under the rows' 1 um, so the M5 straps reach the last rail
# below each partition.
define_pdn_grid -name partitions -macro -cells {mem_tile mem_seq} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
