# ============================================================================
# mem_slice.sdc: functional mode of the slice top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# ctl_clk is clk divided by two outside the block, with rising edges aligned
# at the pins. Both start at zero, so the timer relates them as synchronous.
create_clock -name clk     -period 888.9  [get_ports clk]
create_clock -name ctl_clk -period 1777.8 [get_ports ctl_clk]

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

# Functional mode holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 3 [get_ports {st_e_out[*] st_w_out[*]}]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Streams from and to the abutting slices
set stream_inputs  [get_ports {st_e_in[*] st_w_in[*]}]
set stream_outputs [get_ports {st_e_out[*] st_w_out[*]}]
set_input_delay  {*}$core -max 320 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 320 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs

# Operation port
set operation_inputs [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core -max 445 $operation_inputs
set_input_delay  {*}$core -min 0   $operation_inputs
set_output_delay {*}$core -max 445 [get_ports op_ready]
set_output_delay {*}$core -min 0   [get_ports op_ready]

# ----------------------------------------------------------------------------
# ctl_clk interfaces
# ----------------------------------------------------------------------------

set control [at_mean_arrival ctl_clk]

# AXI4-Lite
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
                            axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*]
                            axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$control -max 890 $axi_inputs
set_input_delay  {*}$control -min 0   $axi_inputs
set_output_delay {*}$control -max 890 $axi_outputs
set_output_delay {*}$control -min 0   $axi_outputs

# Interrupt
set_output_delay {*}$control -max 800 [get_ports irq]
set_output_delay {*}$control -min 0   [get_ports irq]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports take a nominal delay only so that they count as constrained. With
# scan_en low they carry no function, but the partitions' views keep their
# shift arcs, so the paths through these ports are cut here and timed in the
# shift mode.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core    -max 100 $scan_core_inputs
set_input_delay  {*}$core    -min 0   $scan_core_inputs
set_output_delay {*}$core    -max 100 $scan_core_outputs
set_output_delay {*}$core    -min 0   $scan_core_outputs
set_input_delay  {*}$control -max 100 [get_ports {scan_in[15]}]
set_input_delay  {*}$control -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0   [get_ports {scan_out[15]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ctl_rst_n change at any time and enter two-stage synchronizers.
# Their wire to the first stage is bounded to one cycle of the domain's clock
# instead of being timed against an edge, and has no hold requirement.
set_max_delay 888.9  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# ctl_rst_n also gates axi_bvalid and axi_rvalid without a register, so that
# both are low while the pin is low, however it falls against ctl_clk. The
# master is reset by the same pin, so the path is bounded like the
# synchronizer's wire, to one ctl_clk period less the 890 ps output budget.
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports ctl_rst_n] \
  -to [get_ports {axi_bvalid axi_rvalid}]
