# ============================================================================
# macros.tcl: mem_tile macro band across the middle
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The M4 pins sit on tracks when a macro's y is a multiple of 0.048 um, and
# x snaps to the same grid. place_macro sets a macro flipped north to south
# 0.024 um higher, which puts its pins on the same tracks.
set grid 0.048

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros by bank and half
# ----------------------------------------------------------------------------

# Each bank's macros are found by hierarchy (u_bank_a, u_bank_b) and role
# (u_data_low, u_data_high, u_check).
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_bank_([ab])[./]u_(data_low|data_high|check)[./]} [$inst getName] -> bank role]} {
        error "macros: [$inst getName] belongs to no bank"
    }
    if {[dict exists $macros $bank $role]} {
        error "macros: two $role macros in bank $bank"
    }
    dict set macros $bank $role $inst
}
foreach bank {a b} {
    foreach role {data_low data_high check} {
        if {![dict exists $macros $bank $role]} {
            error "macros: bank $bank has no $role macro"
        }
    }
}

# ----------------------------------------------------------------------------
# Band geometry
# ----------------------------------------------------------------------------

set data_master  [[dict get $macros a data_low] getMaster]
set check_master [[dict get $macros a check] getMaster]
set data_width   [expr {double([$data_master getWidth]) / $dbu}]
set data_height  [expr {double([$data_master getHeight]) / $dbu}]
set check_width  [expr {double([$check_master getWidth]) / $dbu}]
set check_height [expr {double([$check_master getHeight]) / $dbu}]

# Five columns (two data pairs and the check column) leave four equal gaps:
# the west margin, two channels and the east margin.
set band_width [expr {4 * $data_width + $check_width}]
set gap [expr {($core_right - $core_left - $band_width) / 4}]

set west_x  [snap [expr {$core_left + $gap}] $grid]
set check_x [snap [expr {$west_x + 2 * $data_width + $gap}] $grid]
set east_x  [snap [expr {$check_x + $check_width + $gap}] $grid]

# The band is centred on the die, so that the south half (bits 0 to 127)
# and the north half (bits 128 to 255) get equal logic regions.
set band_y [snap [expr {($die_height - $data_height) / 2}] $grid]

# Bank B's check macro has its lowest read pin 0.048 um above its edge, and
# abutting bank A's check macro left its M4 escape too close to A's M4
# blockage. A gap of ten M4 tracks between the two clears it.
set check_gap [expr {10 * $grid}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The bank mux and the write data join the two banks' macros of one half bit
# by bit, so each half takes one back-to-back pair: the low macros west of the
# check column and the high macros east of it. Bank A's pins face the west
# side of its pair and bank B's the east side. The high macros are flipped
# north to south, so in both halves the read pins face their logic and the
# address pins the row logic in the south. Bank A's check macro faces the
# west channel, bank B's the east channel.
set placements [list \
    [dict get $macros a data_low]  $west_x                               $band_y R0   \
    [dict get $macros b data_low]  [expr {$west_x + $data_width}]        $band_y MY   \
    [dict get $macros a check]     $check_x                              $band_y R0   \
    [dict get $macros b check]     $check_x [expr {$band_y + $check_height + $check_gap}] MY \
    [dict get $macros a data_high] $east_x                               $band_y MX   \
    [dict get $macros b data_high] [expr {$east_x + $data_width}]        $band_y R180 ]

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

puts [format "macros: gap %.3f um, columns at %.3f %.3f %.3f, band from y %.3f to %.3f" \
          $gap $west_x $check_x $east_x $band_y [expr {$band_y + $data_height}]]
