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
# M6 straps of the same net, through M6 to M7 vias. These are the centres of
# those vias in the sequencer's coordinates: M7 pairs every 5.248 um give 12
# VDD and 13 VSS feeds on each of the four M6 straps of their net. The lists
# are written by make mem_slice-feed-points from the top's floorplan.
[power]
sources.VDD = [
    ["M6",   2.384,   3.984], ["M6",   7.632,   3.984], ["M6",  12.880,   3.984],
    ["M6",  18.128,   3.984], ["M6",  23.376,   3.984], ["M6",  28.624,   3.984],
    ["M6",  33.872,   3.984], ["M6",  39.120,   3.984], ["M6",  44.368,   3.984],
    ["M6",  49.616,   3.984], ["M6",  54.864,   3.984], ["M6",  60.112,   3.984],
    ["M6",   2.384,  11.984], ["M6",   7.632,  11.984], ["M6",  12.880,  11.984],
    ["M6",  18.128,  11.984], ["M6",  23.376,  11.984], ["M6",  28.624,  11.984],
    ["M6",  33.872,  11.984], ["M6",  39.120,  11.984], ["M6",  44.368,  11.984],
    ["M6",  49.616,  11.984], ["M6",  54.864,  11.984], ["M6",  60.112,  11.984],
    ["M6",   2.384,  19.984], ["M6",   7.632,  19.984], ["M6",  12.880,  19.984],
    ["M6",  18.128,  19.984], ["M6",  23.376,  19.984], ["M6",  28.624,  19.984],
    ["M6",  33.872,  19.984], ["M6",  39.120,  19.984], ["M6",  44.368,  19.984],
    ["M6",  49.616,  19.984], ["M6",  54.864,  19.984], ["M6",  60.112,  19.984],
    ["M6",   2.384,  27.984], ["M6",   7.632,  27.984], ["M6",  12.880,  27.984],
    ["M6",  18.128,  27.984], ["M6",  23.376,  27.984], ["M6",  28.624,  27.984],
    ["M6",  33.872,  27.984], ["M6",  39.120,  27.984], ["M6",  44.368,  27.984],
    ["M6",  49.616,  27.984], ["M6",  54.864,  27.984], ["M6",  60.112,  27.984],
]
sources.VSS = [
    ["M6",   1.744,   8.016], ["M6",   6.992,   8.016], ["M6",  12.240,   8.016],
    ["M6",  17.488,   8.016], ["M6",  22.736,   8.016], ["M6",  27.984,   8.016],
    ["M6",  33.232,   8.016], ["M6",  38.480,   8.016], ["M6",  43.728,   8.016],
    ["M6",  48.976,   8.016], ["M6",  54.224,   8.016], ["M6",  59.472,   8.016],
    ["M6",  64.678,   8.016], ["M6",   1.744,  16.016], ["M6",   6.992,  16.016],
    ["M6",  12.240,  16.016], ["M6",  17.488,  16.016], ["M6",  22.736,  16.016],
    ["M6",  27.984,  16.016], ["M6",  33.232,  16.016], ["M6",  38.480,  16.016],
    ["M6",  43.728,  16.016], ["M6",  48.976,  16.016], ["M6",  54.224,  16.016],
    ["M6",  59.472,  16.016], ["M6",  64.678,  16.016], ["M6",   1.744,  24.016],
    ["M6",   6.992,  24.016], ["M6",  12.240,  24.016], ["M6",  17.488,  24.016],
    ["M6",  22.736,  24.016], ["M6",  27.984,  24.016], ["M6",  33.232,  24.016],
    ["M6",  38.480,  24.016], ["M6",  43.728,  24.016], ["M6",  48.976,  24.016],
    ["M6",  54.224,  24.016], ["M6",  59.472,  24.016], ["M6",  64.678,  24.016],
    ["M6",   1.744,  32.016], ["M6",   6.992,  32.016], ["M6",  12.240,  32.016],
    ["M6",  17.488,  32.016], ["M6",  22.736,  32.016], ["M6",  27.984,  32.016],
    ["M6",  33.232,  32.016], ["M6",  38.480,  32.016], ["M6",  43.728,  32.016],
    ["M6",  48.976,  32.016], ["M6",  54.224,  32.016], ["M6",  59.472,  32.016],
    ["M6",  64.678,  32.016],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
