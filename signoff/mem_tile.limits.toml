# mem_tile: bank tile partition, four placements in mem_slice
kind = "block"
kit  = "asap7"

# planned size, a ceiling at twice the estimate of 20,000
cells = 40000

[limits]
# 3% per rail, shared as 1.5% here and 1.5% at mem_slice
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64  = 2.0

# outline at the 46% utilization target, from the cell area measured at RTL
# freeze: 7,022.4 um2 of macros and 3,560.3 um2 of cells, 119.988 x 124.74 um
[[goal]]
figure = "die_area_um2"
max    = 14967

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
