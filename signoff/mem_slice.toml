# ============================================================================
# mem_slice.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/mem_slice.limits.toml"
design  = "designs/mem_slice.json"

# The timing audit traces every one of the 16,582 ports, once before and once
# after the exceptions. At the default patience it ran past its time-out on
# the top, two thirds of the way through.
patience = 6

# ctl_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "ctl_clk"]]

# Build folders of the top, its final layout, the partitions' final
# databases and their views, which a run elsewhere names with -D. The top is
# signed off again on revision gather_base's tile with layout, tile and views
# set to that revision's (make signoff).
[vars]
top       = "build/mem_slice"
layout    = "build/mem_slice/results/asap7/mem_slice/repair"
views     = "build/mem_slice/abstract"
tile      = "build/mem_tile/results/asap7/mem_tile/repair"
sequencer = "build/mem_seq/results/asap7/mem_seq/base"

[files]
synth = "$top/results/asap7/mem_slice/base/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mem_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mem_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# scan_en is 0 in functional mode, so the chains carry no function there. The
# constraints give the scan ports a nominal delay of 100 ps, so that they
# count as constrained, and cut their paths with a written reason.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------

[[macro]]
name = "mem_tile"
lef  = "$views/mem_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$views/mem_tile_slow.lib", typical = "$views/mem_tile_typ.lib", fast = "$views/mem_tile_fast.lib" }

[[macro]]
name = "mem_seq"
lef  = "$views/mem_seq.lef"
gds  = "$sequencer/6_final.gds"
lib  = { slow = "$views/mem_seq_slow.lib", typical = "$views/mem_seq_typ.lib", fast = "$views/mem_seq_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "both reset ports are asynchronous and enter through two-stage synchronizers"

# The partitions' views keep the arc from scan_in to their clock, which the
# functional constraints cut at the top's scan ports
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_seq.scan_in", "u_tile*.scan_in"]
modes  = ["func"]
reason = "with scan_en at 0 every scan flop in the partitions takes its functional input, so scan data reaches no register in functional mode; shift mode times these paths"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only (mem_slice ports and registers, section 5.3), so bit 0 of each response is tied low"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits 1 and 0 are ignored, every register being a 32-bit word (mem_slice ports and registers, section 5.1)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
