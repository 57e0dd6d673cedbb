# ============================================================================
# pins.tcl: mem_tile pins in stream lane order
# ============================================================================

source flow/common/grid.tcl
source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Stream pins
# ----------------------------------------------------------------------------

# Bit b owns a slot 0.5 um tall, from 8 um above the south edge. The slot holds
# the eastbound pins of streams 0 to 3 on M4 and the westbound ones on M6, from
# south to north, at the same heights on both edges.
set slot_base    8.0
set slot_height  0.5
set slot_count   256
set stream_count 4

set m6_straps [strap_centres $m6_strap_first $m6_strap_second $m6_strap_pitch $die_height]

for {set bit 0} {$bit < $slot_count} {incr bit} {
    set low    [expr {$slot_base + $bit * $slot_height}]
    set high   [expr {$low + $slot_height}]
    set middle [expr {($low + $high) / 2}]

    # Each pin stays half its width inside the slot.
    set m4_tracks [free_tracks M4 y [expr {$low + 0.012}] [expr {$high - 0.012}] {} 0]
    set m6_tracks [free_tracks M6 y [expr {$low + 0.016}] [expr {$high - 0.016}] \
                       $m6_straps $m6_pin_clearance]
    set m4_rows [nearest_tracks $m4_tracks $stream_count $middle]
    set m6_rows [nearest_tracks $m6_tracks $stream_count $middle]

    for {set stream 0} {$stream < $stream_count} {incr stream} {
        set index [expr {$slot_count * $stream + $bit}]
        set m4_y  [lindex $m4_rows $stream]
        set m6_y  [lindex $m6_rows $stream]
        place_pin -pin_name "st_e_in\[$index\]"  -layer M4 -location [list 0 $m4_y] -force_to_die_boundary
        place_pin -pin_name "st_e_out\[$index\]" -layer M4 -location [list $die_width $m4_y] -force_to_die_boundary
        place_pin -pin_name "st_w_out\[$index\]" -layer M6 -location [list 0 $m6_y] -force_to_die_boundary
        place_pin -pin_name "st_w_in\[$index\]"  -layer M6 -location [list $die_width $m6_y] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The command spine register sits in the channel below the tile, so commands,
# error flags, clock, reset and test pins share the middle of the south edge.
set south_pins [port_names {cmd_rd_* cmd_wr_* clk rst_n scan_en test_mode scan_in* scan_out* err_*}]

set m5_straps [strap_centres $m5_strap_first \
                   [expr {$m5_strap_first + $m5_strap_width + $m5_strap_spacing}] \
                   $m5_strap_pitch $die_width]

set south_pitch 0.48
set start [expr {$die_width / 2 - [llength $south_pins] * $south_pitch / 2}]
place_row $south_pins M5 $start $south_pitch 0 \
    [free_tracks M5 x $start $die_width $m5_straps $m5_pin_clearance]
