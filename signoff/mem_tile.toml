# ============================================================================
# mem_tile.toml: sign-off configuration of the mem_tile partition
# ============================================================================

include = "signoff/mem_tile.limits.toml"
design  = "designs/mem_tile.json"

[files]
synth = "build/mem_tile/results/asap7/mem_tile/base/1_2_yosys.v"
odb   = "build/mem_tile/results/asap7/mem_tile/repair/6_final.odb"
gds   = "build/mem_tile/results/asap7/mem_tile/repair/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mem_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mem_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the specification, section 5
# ----------------------------------------------------------------------------

# Streams: 320 ps outside the slice plus the top's port buffer and wire
[[timing.port]]
name      = "st_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# Commands from the channel register below the tile
[[timing.port]]
name     = "cmd_*"
modes    = ["func"]
input_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Error pulses to the channel register below the tile
[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Synchronized core reset from the top
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Scan chain ends in functional mode, held off by scan_en = 0
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Stream outputs in scan shift keep the abutting slice's load
[[timing.port]]
name      = "st_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# Clock and test pins in functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, 30% of the shift period as at the top
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The top's bench builds every partition, so it needs every macro model
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
