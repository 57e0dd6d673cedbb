# ============================================================================
# mem_tile.sdc: bank tile constraints at the functional clock
# ============================================================================

source /opt/signoff/sdc.tcl

# get_ports only warns on a pattern that matches nothing, so stop here instead.
proc tile_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "mem_tile.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 888.9 [tile_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get 10% each way.
foreach sram {fakeram_256x128 fakeram_256x64} {
    set cells [get_lib_cells -quiet */$sram]
    if {![llength $cells]} {
        error "mem_tile.sdc: no Liberty view of $sram"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [tile_ports {err_* scan_out*}]
set_load 3 [tile_ports {st_e_out* st_w_out*}]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Streams, through the top's port buffers to and from the abutting slices
set stream_inputs  [tile_ports {st_e_in* st_w_in*}]
set stream_outputs [tile_ports {st_e_out* st_w_out*}]
set_input_delay  {*}$outside -max 370 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 370 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# Commands from the spine register below the tile
set command_inputs [tile_ports {cmd_rd_* cmd_wr_*}]
set_input_delay  {*}$outside -max 250 $command_inputs
set_input_delay  {*}$outside -min 0   $command_inputs

# Error flags to the top's counters
set error_outputs [tile_ports err_*]
set_output_delay {*}$outside -max 250 $error_outputs
set_output_delay {*}$outside -min 0   $error_outputs

# Synchronized core reset
set_input_delay  {*}$outside -max 250 [tile_ports rst_n]
set_input_delay  {*}$outside -min 0   [tile_ports rst_n]

# Test pins at the functional clock. The flow leaves scan_en and test_mode
# free so that chain and enable paths get hold repair, and the functional
# mode holds them by case analysis.
set test_inputs [tile_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 250 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 250 [tile_ports scan_out*]
set_output_delay {*}$outside -min 0   [tile_ports scan_out*]
