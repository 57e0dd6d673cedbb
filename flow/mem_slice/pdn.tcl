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

# Rails and M5 in the south band, channels and side strips
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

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

# South band and channels, 1.5 um clear of the partitions: three pairs at a
# pitch of 5.4 um in the band, one pair at each end of a channel
set bottom 0
foreach span $partitions {
  lassign $span low high
  set gap [expr {double($low - $bottom) / $dbu}]
  if {$bottom == 0} {
    set pitch 5.4
    set sets  [expr {int(($gap - 3.7) / 5.4) + 1}]
  } else {
    set pitch [expr {$gap - 3 - $pair}]
    set sets  2
  }
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset [expr {double($bottom) / $dbu + 1.5}] -number_of_straps $sets -snap_to_grid
  set bottom $high
}

# Side strips beside each tile's macro band, which is the stretch of its
# edges between the two stream pin bands. Pairs start 1 um clear of the pins,
# and the partitions and their halos cut them back to the side strips.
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
  set free  {0 0}
  set reach 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_low pin_high
    if {$pin_low - $reach > [lindex $free 1] - [lindex $free 0]} {
      set free [list $reach $pin_low]
    }
    set reach [expr {max($reach, $pin_high)}]
  }
  set first [expr {double($low + [lindex $free 0]) / $dbu + 1}]
  set last  [expr {double($low + [lindex $free 1]) / $dbu - 1 - $pair}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset $first -number_of_straps [expr {int(($last - $first) / 5.4) + 1}] -snap_to_grid
}

# M7 over the whole strip, on the M7 track grid (163 tracks a pitch), with
# the first pair in the west side strip and the last in the east one
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.432 \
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

# Their power pins are their M6 straps, which join the top's M7 straps
define_pdn_grid -name partitions -macro -cells {mem_tile mem_seq} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
