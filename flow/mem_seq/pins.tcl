# ============================================================================
# pins.tcl: mem_seq pins, operation port south and spine north
# ============================================================================

source flow/common/grid.tcl
source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set m5_straps [strap_centres $m5_strap_first \
                   [expr {$m5_strap_first + $m5_strap_width + $m5_strap_spacing}] \
                   $m5_strap_pitch $die_width]
set m5_tracks [free_tracks M5 x 0 $die_width $m5_straps $m5_pin_clearance]
set pitch 0.48

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The operation port starts just east of the queue macro and its halo, and
# the clock, reset and test pins follow.
set queue_edge 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set queue_edge [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
}
set south_pins [port_names {op_valid op_ready op_data* clk rst_n scan_en test_mode scan_in* scan_out*}]
place_row $south_pins M5 [expr {$queue_edge + 2.0}] $pitch 0 $m5_tracks

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Commands and error flags meet the spine above the sequencer.
set north_pins [port_names {cmd_rd_* cmd_wr_* err_* init_done}]
set start [expr {$die_width / 2 - [llength $north_pins] * $pitch / 2}]
place_row $north_pins M5 $start $pitch $die_height $m5_tracks
