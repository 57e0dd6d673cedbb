# ============================================================================
# handoff_unknown_port.sdc: hand-off SDC naming a missing port
# ============================================================================

# The sequencer has op_valid but no op_strobe, so the hand-off check must
# fail on the second delay.
create_clock -name clk -period 888.9 [get_ports {clk}]
set_input_delay 250 -clock clk [get_ports {op_valid}]
set_input_delay 250 -clock clk [get_ports {op_strobe}]
