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

# Bit b owns a slot of four M6 tracks. The slot holds the westbound pins of
# streams 4 to 7 on M6 and the eastbound ones of streams 0 to 3 on the four
# M4 tracks nearest its middle, from south to north, at the same heights on
# both edges. Bits 0 to 127 sit beside the south logic region and bits 128
# to 255 beside the north one, so no stream bit meets the macro band.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
set m6_track_offset [expr {double($m6_origin) / $dbu}]
set m6_track_pitch  [expr {double($m6_step) / $dbu}]

set slot_height  [expr {4 * $m6_track_pitch}]
set slot_count   256
set half_count   128
set stream_count 4
set half_span    [expr {$half_count * $slot_height}]

# The outermost slots stand 2 um inside the south and north edges, clear of
# the corner and the south pin row.
set pin_edge_margin 2.0

# A slot starts half a track below its first M6 track, at or above y.
proc slot_start {y offset pitch} {
    set phase [expr {$offset - $pitch / 2}]
    return [expr {$phase + ceil(($y - $phase) / $pitch - 1e-6) * $pitch}]
}

set south_base [slot_start $pin_edge_margin $m6_track_offset $m6_track_pitch]
set north_base [slot_start [expr {$die_height - $pin_edge_margin - $half_span - $m6_track_pitch}] \
                    $m6_track_offset $m6_track_pitch]

# Slot of each bit as {low height strap_clear}, from south to north
set slots {}
for {set bit 0} {$bit < $slot_count} {incr bit} {
    if {$bit < $half_count} {
        lappend slots [list [expr {$south_base + $bit * $slot_height}] $slot_height 0]
    } else {
        lappend slots [list [expr {$north_base + ($bit - $half_count) * $slot_height}] $slot_height 0]
    }
}

# ----------------------------------------------------------------------------
# Graded slot plan
# ----------------------------------------------------------------------------

# STREAM_SLOT_PLAN graded, a study of the 46% outline: slots of 0.256 um
# fill the edge beside each logic region up to the macro band, and the
# remaining bits share the band's height at a wider, even pitch, because only
# M6 crosses the macros there. The M6 straps run through the band to the
# edges, so the band's M6 pins take free tracks between them.
set slot_plan [expr {[info exists ::env(STREAM_SLOT_PLAN)] ? $::env(STREAM_SLOT_PLAN) : "split"}]
if {$slot_plan eq "graded"} {
    set data_master [[ord::get_db] findMaster fakeram_256x128]
    set data_height [expr {double([$data_master getHeight]) / $dbu}]
    set band_low    [expr {round(($die_height - $data_height) / 2 / 0.048) * 0.048}]
    set band_high   [expr {$band_low + $data_height}]

    set north_top   [expr {$die_height - $pin_edge_margin}]
    set south_count [expr {int(($band_low - $south_base) / $slot_height + 1e-6)}]
    set north_count [expr {int(($north_top - $band_high) / $slot_height + 1e-6)}]
    set north_base  [slot_start [expr {max($band_high, $north_top - $north_count * $slot_height - $m6_track_pitch)}] \
                         $m6_track_offset $m6_track_pitch]
    set band_count  [expr {$slot_count - $south_count - $north_count}]

    set band_start  [expr {$south_base + $south_count * $slot_height}]
    set band_tracks [expr {int(($north_base - $band_start) / $m6_track_pitch + 1e-6)}]
    set band_step   [expr {$band_tracks / $band_count}]
    set band_lead   [expr {($band_tracks - $band_step * $band_count) / 2}]
    set band_height [expr {$band_step * $m6_track_pitch}]
    set band_base   [expr {$band_start + $band_lead * $m6_track_pitch}]

    set slots {}
    for {set bit 0} {$bit < $slot_count} {incr bit} {
        if {$bit < $south_count} {
            lappend slots [list [expr {$south_base + $bit * $slot_height}] $slot_height 0]
        } elseif {$bit < $south_count + $band_count} {
            lappend slots [list [expr {$band_base + ($bit - $south_count) * $band_height}] $band_height 1]
        } else {
            lappend slots [list [expr {$north_base + ($bit - $south_count - $band_count) * $slot_height}] $slot_height 0]
        }
    }
    puts [format "pins: graded, %d slots from y %.3f, %d of %.3f um from y %.3f, %d from y %.3f" \
              $south_count $south_base $band_count $band_height $band_base $north_count $north_base]
}

set m6_straps [strap_centres $m6_strap_first $m6_strap_second $m6_strap_pitch $die_height]

for {set bit 0} {$bit < $slot_count} {incr bit} {
    lassign [lindex $slots $bit] low height strap_clear
    set high   [expr {$low + $height}]
    set middle [expr {($low + $high) / 2}]

    # Each pin stays half its width inside the slot.
    set m4_tracks [free_tracks M4 y [expr {$low + 0.012}] [expr {$high - 0.012}] {} 0]
    if {$strap_clear} {
        set m6_tracks [free_tracks M6 y [expr {$low + 0.016}] [expr {$high - 0.016}] $m6_straps $m6_pin_clearance]
    } else {
        set m6_tracks [free_tracks M6 y [expr {$low + 0.016}] [expr {$high - 0.016}] {} 0]
    }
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

if {$slot_plan ne "graded"} {
    puts [format "pins: bits 0 to 127 from y %.3f to %.3f, bits 128 to 255 from y %.3f to %.3f" \
              $south_base [expr {$south_base + $half_span}] $north_base [expr {$north_base + $half_span}]]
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
