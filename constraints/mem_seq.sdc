# ============================================================================
# mem_seq.sdc: sequencer constraints at the functional clock
# ============================================================================

source /opt/signoff/sdc.tcl

# get_ports only warns on a pattern that matches nothing, so stop here instead.
proc sequencer_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "mem_seq.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 888.9 [sequencer_ports clk]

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
    error "mem_seq.sdc: no Liberty view of fakeregfile_128x64"
}
set_timing_derate -early 0.90 -cell_delay $queue_cells
set_timing_derate -late  1.10 -cell_delay $queue_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Operation port from the instruction control unit, through the top
set operation_inputs [sequencer_ports {op_valid op_data*}]
set_input_delay  {*}$outside -max 570 $operation_inputs
set_input_delay  {*}$outside -min 0   $operation_inputs
set_output_delay {*}$outside -max 540 [sequencer_ports op_ready]
set_output_delay {*}$outside -min 0   [sequencer_ports op_ready]

# Commands to the spine register of each tile
set command_outputs [sequencer_ports {cmd_rd_* cmd_wr_*}]
set_output_delay {*}$outside -max 630 $command_outputs
set_output_delay {*}$outside -min 0   $command_outputs

# Error pulses to the top's counters
set error_outputs [sequencer_ports err_*]
set_output_delay {*}$outside -max 300 $error_outputs
set_output_delay {*}$outside -min 0   $error_outputs

# Initialization done and the synchronized core reset, from the top
set_input_delay  {*}$outside -max 400 [sequencer_ports init_done]
set_input_delay  {*}$outside -min 0   [sequencer_ports init_done]
set_input_delay  {*}$outside -max 420 [sequencer_ports rst_n]
set_input_delay  {*}$outside -min 0   [sequencer_ports rst_n]

# Test pins at the functional clock. The flow leaves scan_en and test_mode
# free so that chain and enable paths get hold repair, and the functional
# mode holds them by case analysis.
set test_inputs [sequencer_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 250 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 250 [sequencer_ports scan_out*]
set_output_delay {*}$outside -min 0   [sequencer_ports scan_out*]
