# ============================================================================
# pdn.tcl: bank tile power grid, M6 straps clear of stream pins
# ============================================================================

source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m6    [[ord::get_db_tech] findLayer M6]

# ----------------------------------------------------------------------------
# Stream pin regions
# ----------------------------------------------------------------------------

# The stream slots take every M6 track beside the two logic regions, so the
# M6 straps there stop short of the west and east edges instead of weaving
# between the pins. The top's M7 straps still meet them across the middle.
# Slots beside the macro band (the graded slot plan) keep clear of the
# straps themselves, which run through to the edges.
set strap_pin_inset 6.0

set band_low  [$die yMax]
set band_high [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_low  [expr {min($band_low, [[$inst getBBox] yMin])}]
        set band_high [expr {max($band_high, [[$inst getBBox] yMax])}]
    }
}

set spans [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^st_[ew]_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] <= $band_low} {
                set region south
            } elseif {[$box yMin] >= $band_high} {
                set region north
            } else {
                continue
            }
            if {![dict exists $spans $region]} {
                dict set spans $region [list [$box yMin] [$box yMax]]
            }
            lassign [dict get $spans $region] low high
            dict set spans $region [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        }
    }
}
if {[dict size $spans] != 2} {
    error "pdn: stream pins found in [dict size $spans] regions beside the logic, 2 expected"
}

# Straps are cut where they meet a blockage, so one M6 blockage stands over
# each pin region on both edges while the grid is built. post_pdn.tcl
# removes them again.
set clearance [expr {round($m6_pin_clearance * $dbu)}]
set inset     [expr {round($strap_pin_inset * $dbu)}]
dict for {region span} $spans {
    lassign $span low high
    set low  [expr {$low - $clearance}]
    set high [expr {$high + $clearance}]
    odb::dbObstruction_create $block $m6 [$die xMin] $low [expr {[$die xMin] + $inset}] $high
    odb::dbObstruction_create $block $m6 [expr {[$die xMax] - $inset}] $low [$die xMax] $high
    puts [format "pdn: M6 straps from y %.3f to %.3f stop %.1f um inside the edges" \
              [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $strap_pin_inset]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/common/pdn.tcl
