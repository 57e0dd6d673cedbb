# mem_slice

mem_slice is one memory slice of a deterministic streaming inference
accelerator, in ASAP7 at 1.125 GHz. Four bank tiles (mem_tile) each hold
two SEC-DED protected banks of 256 rows of 256 bits and tap the eight
256-bit streams of the chip's stream fabric. A sequencer (mem_seq) issues
compiler-scheduled reads and writes from a 128-entry operation queue and
twelve strided address generators, and the top (mem_slice) holds the
AXI4-Lite control port, error counters, power-on initialization and the
command spine. The block has 25 SRAM macros and is built in two levels.

<img src="runs/mem_slice_placed.png" alt="mem_slice placed" height="345"> <img src="runs/mem_tile_routed.png" alt="mem_tile routed" height="345">

The top as placed (130 x 749 um, the four tiles above the sequencer, partitions
in grey) and one tile as routed (119.988 x 158.76 um, macros in grey).

**Status: not signed off.** The RTL is frozen (specification, section 6.6).
The sequencer (mem_seq) is routed to GDS and gives SIGNOFF PASS. The tile
(mem_tile) is routed to GDS, and its full sign-off passes function,
equivalence, DRC, LVS, IR drop and port skew, with four misses listed in
`signoff/pending` (setup -32.9 ps on the tap select, output slew, one clock
pin's slew, one router spacing violation). The top is placed, and its clock
tree, routing and sign-off have not run yet. The utilization targets are
not met: the tile is routing-limited (its 46% outline overflows global
route by 48,991 tracks).

## Targets and measured results

Figures are from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given. Timing into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 0.8889 ns, setup 27 ps, hold 8 ps, 5% OCV | sequencer +15.8 ps (sign-off); tile -32.9 ps SS on the tap select, hold +0.25 ps FF (sign-off, open); top placed WNS 0 with placement and global-route estimates | b50b375 run 16; 2b22b90 run 9; f58cfec run 12 |
| Control clock | 1.7778 ns, synchronous | timed with the top's placement | 2750488 run 8 |
| Core skew | 100 ps | sequencer 26 ps, tile 63.4 ps alone (sign-off); port skew of the tile 35.6 ps against 44.4 ps; the block's skew is not measured: no clock tree at the top yet | 2b22b90 run 9; b50b375 run 16 |
| Port budgets | streams 320 ps, op 445 ps, AXI4-Lite 890 ps, irq 800 ps | in the constraints; early sign-off passes on every level in CI | f58cfec CI |
| Read latency | 6 cycles, fixed | 6 in all four tiles (bench run latency) | 233c198 |
| Stream to bank | at most 5 cycles | 2 (taken in C0, written at the end of C1) | 233c198 |
| Gather row at the bank | one cycle after the tap | one cycle (bench run latency) | 233c198 |
| Bandwidth | 256 bytes per cycle | 256.0, strided and stream-addressed (bench run workload) | 233c198 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) at placement | 1ec46a7 |
| Utilization | tile 46%, sequencer 54% | tile 30.2% routed; at its 46% outline global route overflows by 48,991 (routing-limited, open); sequencer 14.7% routed (open) | eb1bd59 run 14, dd543e8 run 15, 2b22b90 run 9 |
| Plain channels | at most 12 um | tile 8.85 um, top 8.09 um; sequencer fails with a 30 um empty strip | f58cfec, 2b22b90 |
| Layers | partitions M1-M6, top M1-M7 | mem_seq and mem_tile routed on M1-M6 (sign-off routing check); top not routed | 2b22b90 run 9; b50b375 run 16 |
| Static IR drop | 1.5% per level | mem_seq 1.01% (VDD), 0.90% (VSS); mem_tile 1.17% (sign-off, supplies at its M6 pins); top not run | 2b22b90 run 9; b50b375 run 16 |
| Cells (estimate) | tile 20,000, sequencer 19,000, top 9,000 | tile 16,700, sequencer 5,916, top 2,585 after synthesis, macros aside | 1ec46a7, 2750488 |
| ECO 1 reserve | 300 ps on both adder inputs | 426.4 ps base, 222.7 ps patched | 28cce34, [eco1_reserve](runs/eco1_reserve.rst) |
| Tile routing | no overflow, DRC clean | 0 overflow, detailed route with one M4 spacing violation between the stacked check macros (open), DRC 0 judged | b50b375, [mem_tile_route2](runs/mem_tile_route2.rst) |
| Sign-off | SIGNOFF PASS at every level | mem_seq: SIGNOFF PASS; mem_tile: 4 misses open (slack, electrical, clocks, routing); mem_slice: function checks and early sign-off only | 2b22b90 run 9; b50b375 run 16 |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  budgets and the verification plan.
- [doc/interface.rst](doc/interface.rst): ports, operations, registers and
  what each reset does.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests and runs that cover them.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Tools and commands

The project needs the installed `signoff` command (its sign-off), and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and
Icarus Verilog, all found on the PATH or at `$FLOW_HOME`.

Test command, as CI runs it:

    make ci

It runs the bench, coverage and mutants through `signoff`, the reference
model's own test, a four-state simulation, mem_tile through global placement
with its floorplan and scan checks, and `signoff run --early` on every level.

Other entry points:

| Command | What it does |
|---|---|
| `make mem_tile-place`, `make mem_seq-place` | partition through placement, with timing and floorplan checks |
| `make mem_tile-grt` | tile through global route, with congestion pictures |
| `make mem_tile-final`, `make mem_seq-final` | partition to its final layout and GDS |
| `make PARTITION-signoff` | partition to GDS, then `signoff run` on it |
| `make mem_slice-abstracts mem_slice-final` | partition views, then the top to its final layout and GDS |
| `make mem_tile-target-grt` | tile at its 46% outline through global route |
| `make eco1-reserve` | ECO 1 timing reserve on the base and patched tile |
| `make checks` | the project's own checks (VT share, channels, utilization, scan shift through every chain, four-state run) |
| `make check-flat-timing check-skew` | flat timing of the whole slice and core skew, from the final netlists and parasitics |
| `make signoff` | every level from its RTL to GDS, `signoff run` on each, then the own checks |

`build/` holds every result and is never committed. Make it a link to a
cache folder to keep results between checkouts.
