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
# Port budgets, derived from the top's in the specification, section 5
# ----------------------------------------------------------------------------

# Ready to the instruction control unit, through the top's reset gate
[[timing.port]]
name      = "op_ready"
modes     = ["func"]
output_ns = [0.0, 0.540]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Operations from the instruction control unit, through the top's port buffers
[[timing.port]]
name     = "op_*"
modes    = ["func"]
input_ns = [0.0, 0.570]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Commands up the spine to the channel registers
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
output_ns = [0.0, 0.630]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Conflict and late pulses to the top's counters
[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Initialization done and the synchronized core reset from the top
[[timing.port]]
name     = "init_done"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.420]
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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["op_data[0]"]
reason = "bit 0 is reserved in both operation formats (mem_slice ports and registers, section 3.2), so the input register leaves it out"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The top feeds the sequencer only where its M7 straps cross the sequencer's
# M6 straps of the same net, through M6 to M7 vias. With the sequencer at
# x = 4.992 um in the slice and M7 pairs every 10.432 um, VDD meets M7 at
# x = 7.568 um and VSS at x = 6.928 um, and every 10.432 um after that, on
# each M6 strap of its net (VDD at y = 3.984 + 8k um, VSS at 8.016 + 8k um).
[power]
sources.VDD = [
    ["M6",   7.568,  3.984], ["M6",  18.000,  3.984], ["M6",  28.432,  3.984], ["M6",  38.864,  3.984],
    ["M6",  49.296,  3.984], ["M6",  59.728,  3.984], ["M6",  70.160,  3.984], ["M6",  80.592,  3.984],
    ["M6",  91.024,  3.984], ["M6", 101.456,  3.984], ["M6", 111.888,  3.984],
    ["M6",   7.568, 11.984], ["M6",  18.000, 11.984], ["M6",  28.432, 11.984], ["M6",  38.864, 11.984],
    ["M6",  49.296, 11.984], ["M6",  59.728, 11.984], ["M6",  70.160, 11.984], ["M6",  80.592, 11.984],
    ["M6",  91.024, 11.984], ["M6", 101.456, 11.984], ["M6", 111.888, 11.984],
    ["M6",   7.568, 19.984], ["M6",  18.000, 19.984], ["M6",  28.432, 19.984], ["M6",  38.864, 19.984],
    ["M6",  49.296, 19.984], ["M6",  59.728, 19.984], ["M6",  70.160, 19.984], ["M6",  80.592, 19.984],
    ["M6",  91.024, 19.984], ["M6", 101.456, 19.984], ["M6", 111.888, 19.984],
    ["M6",   7.568, 27.984], ["M6",  18.000, 27.984], ["M6",  28.432, 27.984], ["M6",  38.864, 27.984],
    ["M6",  49.296, 27.984], ["M6",  59.728, 27.984], ["M6",  70.160, 27.984], ["M6",  80.592, 27.984],
    ["M6",  91.024, 27.984], ["M6", 101.456, 27.984], ["M6", 111.888, 27.984],
    ["M6",   7.568, 35.984], ["M6",  18.000, 35.984], ["M6",  28.432, 35.984], ["M6",  38.864, 35.984],
    ["M6",  49.296, 35.984], ["M6",  59.728, 35.984], ["M6",  70.160, 35.984], ["M6",  80.592, 35.984],
    ["M6",  91.024, 35.984], ["M6", 101.456, 35.984], ["M6", 111.888, 35.984],
    ["M6",   7.568, 43.984], ["M6",  18.000, 43.984], ["M6",  28.432, 43.984], ["M6",  38.864, 43.984],
    ["M6",  49.296, 43.984], ["M6",  59.728, 43.984], ["M6",  70.160, 43.984], ["M6",  80.592, 43.984],
    ["M6",  91.024, 43.984], ["M6", 101.456, 43.984], ["M6", 111.888, 43.984],
    ["M6",   7.568, 51.984], ["M6",  18.000, 51.984], ["M6",  28.432, 51.984], ["M6",  38.864, 51.984],
    ["M6",  49.296, 51.984], ["M6",  59.728, 51.984], ["M6",  70.160, 51.984], ["M6",  80.592, 51.984],
    ["M6",  91.024, 51.984], ["M6", 101.456, 51.984], ["M6", 111.888, 51.984],
    ["M6",   7.568, 59.984], ["M6",  18.000, 59.984], ["M6",  28.432, 59.984], ["M6",  38.864, 59.984],
    ["M6",  49.296, 59.984], ["M6",  59.728, 59.984], ["M6",  70.160, 59.984], ["M6",  80.592, 59.984],
    ["M6",  91.024, 59.984], ["M6", 101.456, 59.984], ["M6", 111.888, 59.984],
]
sources.VSS = [
    ["M6",   6.928,  8.016], ["M6",  17.360,  8.016], ["M6",  27.792,  8.016], ["M6",  38.224,  8.016],
    ["M6",  48.656,  8.016], ["M6",  59.088,  8.016], ["M6",  69.520,  8.016], ["M6",  79.952,  8.016],
    ["M6",  90.384,  8.016], ["M6", 100.816,  8.016], ["M6", 111.248,  8.016],
    ["M6",   6.928, 16.016], ["M6",  17.360, 16.016], ["M6",  27.792, 16.016], ["M6",  38.224, 16.016],
    ["M6",  48.656, 16.016], ["M6",  59.088, 16.016], ["M6",  69.520, 16.016], ["M6",  79.952, 16.016],
    ["M6",  90.384, 16.016], ["M6", 100.816, 16.016], ["M6", 111.248, 16.016],
    ["M6",   6.928, 24.016], ["M6",  17.360, 24.016], ["M6",  27.792, 24.016], ["M6",  38.224, 24.016],
    ["M6",  48.656, 24.016], ["M6",  59.088, 24.016], ["M6",  69.520, 24.016], ["M6",  79.952, 24.016],
    ["M6",  90.384, 24.016], ["M6", 100.816, 24.016], ["M6", 111.248, 24.016],
    ["M6",   6.928, 32.016], ["M6",  17.360, 32.016], ["M6",  27.792, 32.016], ["M6",  38.224, 32.016],
    ["M6",  48.656, 32.016], ["M6",  59.088, 32.016], ["M6",  69.520, 32.016], ["M6",  79.952, 32.016],
    ["M6",  90.384, 32.016], ["M6", 100.816, 32.016], ["M6", 111.248, 32.016],
    ["M6",   6.928, 40.016], ["M6",  17.360, 40.016], ["M6",  27.792, 40.016], ["M6",  38.224, 40.016],
    ["M6",  48.656, 40.016], ["M6",  59.088, 40.016], ["M6",  69.520, 40.016], ["M6",  79.952, 40.016],
    ["M6",  90.384, 40.016], ["M6", 100.816, 40.016], ["M6", 111.248, 40.016],
    ["M6",   6.928, 48.016], ["M6",  17.360, 48.016], ["M6",  27.792, 48.016], ["M6",  38.224, 48.016],
    ["M6",  48.656, 48.016], ["M6",  59.088, 48.016], ["M6",  69.520, 48.016], ["M6",  79.952, 48.016],
    ["M6",  90.384, 48.016], ["M6", 100.816, 48.016], ["M6", 111.248, 48.016],
    ["M6",   6.928, 56.016], ["M6",  17.360, 56.016], ["M6",  27.792, 56.016], ["M6",  38.224, 56.016],
    ["M6",  48.656, 56.016], ["M6",  59.088, 56.016], ["M6",  69.520, 56.016], ["M6",  79.952, 56.016],
    ["M6",  90.384, 56.016], ["M6", 100.816, 56.016], ["M6", 111.248, 56.016],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
