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

# M6 runs only in the south band and the channels, in pairs 5.4 um apart from
# 1.5 um above each gap's floor: three pairs in the band, one in a channel.
# In the side strips it would cross the westbound stream pins, which are on
# M6 at the die edge.
set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box yMin] [$box yMax]
}]]
set bottom 0
foreach span $partitions {
  lassign $span low high
  set gap [expr {double($low - $bottom) / $dbu}]
  if {$gap >= 4} {
    set sets [expr {int(($gap - 3.7) / 5.4) + 1}]
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
      -offset [expr {double($bottom) / $dbu + 1.5}] -number_of_straps $sets -snap_to_grid
  }
  set bottom $high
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
