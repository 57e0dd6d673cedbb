# ============================================================================
# mem_seq_shift.sdc: sequencer scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# get_ports only warns on a pattern that matches nothing, so stop here instead.
proc sequencer_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "mem_seq_shift.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [sequencer_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue's view is typical only, so it gets 10% each way.
set queue_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {![llength $queue_cells]} {
    error "mem_seq_shift.sdc: no Liberty view of fakeregfile_128x64"
}
set_timing_derate -early 0.90 -cell_delay $queue_cells
set_timing_derate -late  1.10 -cell_delay $queue_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable high, and test mode keeps the local reset
# inactive
set_case_analysis 1 [sequencer_ports scan_en]
set_case_analysis 1 [sequencer_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Every port gets 3 ns, 30% of the shift period
set inputs  [sequencer_ports {rst_n scan_en test_mode scan_in* op_valid op_data* init_done}]
set outputs [sequencer_ports {scan_out* op_ready cmd_rd_* cmd_wr_* err_*}]
set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
