# mem_seq: sequencer partition
kind = "block"
kit  = "asap7"

# planned size, a ceiling at twice the estimate of 19,000
cells = 38000

[limits]
# 3% per rail, shared as 1.5% here and 1.5% at mem_slice
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# outline at the 54% utilization target, from the cell area measured at RTL
# freeze: 280.9 um2 of macro and 1,067.3 um2 of cells, 68.0 x 34.29 um
[[goal]]
figure = "die_area_um2"
max    = 2332

# core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]
