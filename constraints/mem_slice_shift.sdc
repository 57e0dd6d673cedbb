# ============================================================================
# mem_slice_shift.sdc: scan shift mode of the slice top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get 10% each way. They are loaded
# only where the partitions are read flat, hence -quiet.
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$sram]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable high, and test mode keeps every synchronized
# reset inactive. It also holds the unsynchronized ctl_rst_n term of
# axi_bvalid and axi_rvalid at 1, so the path from that pin to the two
# outputs carries no transition in this mode and needs no exception.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set core    [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Chain 15, the AXI4-Lite port, the interrupt and the control reset belong
# to ctl_clk
set control_inputs  [get_ports {scan_in[15] axi_awvalid axi_awaddr[*]
                                axi_wvalid axi_wdata[*] axi_wstrb[*]
                                axi_bready axi_arvalid axi_araddr[*]
                                axi_rready ctl_rst_n}]
set control_outputs [get_ports {scan_out[15] axi_awready axi_wready
                                axi_bvalid axi_bresp[*] axi_arready
                                axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set clocks          [get_ports {clk ctl_clk}]
set core_inputs     [delete_from_list [all_inputs] [concat $control_inputs $clocks]]
set core_outputs    [delete_from_list [all_outputs] $control_outputs]

set_input_delay  {*}$core    -max 3000 $core_inputs
set_input_delay  {*}$core    -min 0    $core_inputs
set_output_delay {*}$core    -max 3000 $core_outputs
set_output_delay {*}$core    -min 0    $core_outputs
set_input_delay  {*}$control -max 3000 $control_inputs
set_input_delay  {*}$control -min 0    $control_inputs
set_output_delay {*}$control -max 3000 $control_outputs
set_output_delay {*}$control -min 0    $control_outputs
