# ============================================================================
# macros.tcl: mem_tile macro band along the north edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The M4 pins sit on tracks when a macro's y is a multiple of 0.048 um, and
# x snaps to the same grid.
set grid 0.048

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The three macros of a bank share its address net.
set banks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set address [[$inst findITerm {addr_in[0]}] getNet]
    dict lappend banks [$address getName] $inst
}

set bank_list {}
dict for {address members} $banks {
    set data  {}
    set check {}
    foreach inst $members {
        switch [[$inst getMaster] getName] {
            fakeram_256x128 { lappend data  [list [$inst getName] $inst] }
            fakeram_256x64  { lappend check [list [$inst getName] $inst] }
        }
    }
    if {[llength $data] != 2 || [llength $check] != 1} {
        error "macros: bank on $address has [llength $data] data and [llength $check] check macros"
    }
    set data [lsort -index 0 $data]
    lappend bank_list [list [lindex $check 0 0] \
                           [lindex $data 0 1] [lindex $data 1 1] [lindex $check 0 1]]
}
if {[llength $bank_list] != 2} {
    error "macros: [llength $bank_list] banks found, 2 expected"
}
set bank_list [lsort -index 0 $bank_list]
lassign [lrange [lindex $bank_list 0] 1 end] west_low west_high west_check
lassign [lrange [lindex $bank_list 1] 1 end] east_low east_high east_check

# ----------------------------------------------------------------------------
# Band geometry
# ----------------------------------------------------------------------------

set data_master  [$west_low getMaster]
set check_master [$west_check getMaster]
set data_width   [expr {double([$data_master getWidth]) / $dbu}]
set data_height  [expr {double([$data_master getHeight]) / $dbu}]
set check_width  [expr {double([$check_master getWidth]) / $dbu}]
set check_height [expr {double([$check_master getHeight]) / $dbu}]

# Five columns (two data pairs and the check column) leave four equal gaps:
# the west margin, two channels and the east margin.
set band_width [expr {4 * $data_width + $check_width}]
set gap [expr {($core_right - $core_left - $band_width) / 4}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set west_x  [snap [expr {$core_left + $gap}] $grid]
set check_x [snap [expr {$west_x + 2 * $data_width + $gap}] $grid]
set east_x  [snap [expr {$check_x + $check_width + $gap}] $grid]

# Flush with the north edge of the core, rounded down onto the grid
set band_y [expr {floor(($core_top - $data_height) / $grid) * $grid}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each data pair stands back to back, pins outward. Bank A's check macro faces
# its channel west, bank B's faces east. R0 has the pins on the west edge.
place_macro -macro_name [$west_low getName]   -location [list $west_x $band_y] -orientation R0
place_macro -macro_name [$west_high getName]  -location [list [expr {$west_x + $data_width}] $band_y] -orientation MY
place_macro -macro_name [$west_check getName] -location [list $check_x $band_y] -orientation R0
place_macro -macro_name [$east_check getName] -location [list $check_x [expr {$band_y + $check_height}]] -orientation MY
place_macro -macro_name [$east_low getName]   -location [list $east_x $band_y] -orientation R0
place_macro -macro_name [$east_high getName]  -location [list [expr {$east_x + $data_width}] $band_y] -orientation MY

puts [format "macros: gap %.3f um, columns at %.3f %.3f %.3f, band from y %.3f" \
          $gap $west_x $check_x $east_x $band_y]
