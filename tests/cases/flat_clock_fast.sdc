# ============================================================================
# flat_clock_fast.sdc: core clock four times faster than its mode
# ============================================================================

# A bad input for check-flat-timing. clk is redefined at a quarter of the
# mode's period (222 ps in func, 2.5 ns in shift, below the 3 ns port
# budgets), so setup must fail in every mode. The port delays stay on the
# redefined clock.
create_clock -name clk -period [expr {[get_property [get_clocks clk] period] / 4.0}] [get_ports clk]
