# ============================================================================
# mem_seq.toml: sign-off configuration of the mem_seq partition
# ============================================================================

include = "signoff/mem_seq.limits.toml"
design  = "designs/mem_seq.json"

[files]
synth = "build/mem_seq/results/asap7/mem_seq/base/1_2_yosys.v"
odb   = "build/mem_seq/results/asap7/mem_seq/base/6_final.odb"
gds   = "build/mem_seq/results/asap7/mem_seq/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mem_seq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mem_seq_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The top's bench builds every partition, so it needs every macro model
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
