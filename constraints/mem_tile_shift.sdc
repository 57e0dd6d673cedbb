# ============================================================================
# mem_tile_shift.sdc: bank tile scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# get_ports only warns on a pattern that matches nothing, so stop here instead.
proc tile_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "mem_tile_shift.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [tile_ports clk]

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
        error "mem_tile_shift.sdc: no Liberty view of $sram"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable high, and test mode keeps the local reset
# inactive
set_case_analysis 1 [tile_ports scan_en]
set_case_analysis 1 [tile_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [tile_ports {err_* scan_out*}]
set_load 3 [tile_ports {st_e_out* st_w_out*}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Every port gets 3 ns, 30% of the shift period
set inputs  [tile_ports {rst_n scan_en test_mode scan_in* st_e_in* st_w_in* cmd_rd_* cmd_wr_*}]
set outputs [tile_ports {scan_out* st_e_out* st_w_out* err_*}]
set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
