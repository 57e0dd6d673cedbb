# ============================================================================
# mem_tile.toml: sign-off configuration of the mem_tile partition
# ============================================================================

include = "signoff/mem_tile.limits.toml"
design  = "designs/mem_tile.json"

[files]
synth = "build/mem_tile/results/asap7/mem_tile/base/1_2_yosys.v"
odb   = "build/mem_tile/results/asap7/mem_tile/base/6_final.odb"
gds   = "build/mem_tile/results/asap7/mem_tile/base/6_final.gds"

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
