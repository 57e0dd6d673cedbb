# mem_slice: memory slice top level
kind = "block"
kit  = "asap7"

# planned size of the top's own logic, a ceiling at twice the estimate of 9,000
cells = 18000

[limits]
# 3% per rail, shared as 1.5% here and 1.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# sustained read and write bandwidth of the slice, four tiles of 32 + 32 bytes a cycle
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 256.0

# core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

# control clock, clk divided by two outside the block
[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# streams, abutting slices
[[timing.port]]
name      = "st_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# operation port from the instruction control unit
[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# AXI4-Lite on ctl_clk
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# interrupt on ctl_clk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.800]
load_ff   = 5.0

# clocks, resets and test pins in functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, 30% of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
