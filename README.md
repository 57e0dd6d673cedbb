# mem_slice

mem_slice is one memory slice of a deterministic streaming inference
accelerator, in ASAP7 at 1.125 GHz. Four bank tiles (mem_tile) each hold
two SEC-DED protected banks of 256 rows of 256 bits and tap the eight
256-bit streams of the chip's stream fabric. A sequencer (mem_seq) issues
compiler-scheduled reads and writes from a 128-entry operation queue and
twelve strided address generators, and the top (mem_slice) holds the
AXI4-Lite control port, error counters, power-on initialization and the
command spine. The block has 25 SRAM macros and is built in two levels.

<img src="runs/mem_slice_placed.png" alt="mem_slice placed" height="345"> <img src="runs/mem_tile_grt2_layout.png" alt="mem_tile placed" height="345">

The top as placed (130 x 749 um, the four tiles above the sequencer, partitions
in grey) and one tile's placement on its split floorplan (macros in grey).

**Status: not signed off.** The RTL, testbench and reference model are
complete and pass their sign-off function checks. The sequencer partition
(mem_seq) is routed and gives SIGNOFF PASS. The tile and the top are placed
at 0.8889 ns. The tile did not route on its first floorplan; on its split
floorplan it routes globally with no overflow, and its detailed route and
sign-off come next. The RTL is not frozen.

## Targets and measured results

Figures are from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given. Timing into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 0.8889 ns, setup 27 ps, hold 8 ps, 5% OCV | tile placed +39.0 ps; sequencer routed +15.8 ps (sign-off); top placed WNS 0 with placement and global-route estimates; tile after its clock tree -26.7 ps before repair (open, review C3) | f58cfec runs 10, 12, 13; 2b22b90 run 9 |
| Control clock | 1.7778 ns, synchronous | timed with the top's placement | 2750488 run 8 |
| Core skew | 100 ps | mem_seq 26 ps (sign-off); the block's skew is not measured: no clock tree at the top yet | 2b22b90 run 9 |
| Port budgets | streams 320 ps, op 445 ps, AXI4-Lite 890 ps, irq 800 ps | in the constraints; early sign-off passes on every level in CI | f58cfec CI |
| Read latency | 6 cycles, fixed | 6 in all four tiles (bench run latency) | 233c198 |
| Stream to bank | at most 5 cycles | 2 (taken in C0, written at the end of C1) | 233c198 |
| Gather row at the bank | one cycle after the tap | one cycle (bench run latency) | 233c198 |
| Bandwidth | 256 bytes per cycle | 256.0, strided and stream-addressed (bench run workload) | 233c198 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) at placement | 1ec46a7 |
| Utilization | tile 46%, sequencer 54% | tile 24.2% at placement (routing-limited, open), sequencer 14.7% routed (open) | f58cfec run 10, 2b22b90 run 9 |
| Plain channels | at most 12 um | tile 8.85 um, top 8.09 um; sequencer fails with a 30 um empty strip | f58cfec, 2b22b90 |
| Layers | partitions M1-M6, top M1-M7 | mem_seq routed on M1-M6 (sign-off routing check); tile and top not routed | 2b22b90 run 9 |
| Static IR drop | 1.5% per level | mem_seq 1.01% (VDD), 0.90% (VSS); tile and top not run | 2b22b90 run 9 |
| Cells (estimate) | tile 20,000, sequencer 19,000, top 9,000 | tile 16,700, sequencer 5,916, top 2,585 after synthesis, macros aside | 1ec46a7, 2750488 |
| ECO 1 reserve | 300 ps on both adder inputs | 426.4 ps base, 222.7 ps patched | 28cce34, [eco1_reserve](runs/eco1_reserve.rst) |
| Tile routing | no overflow | 0 at global route on the split floorplan (52,161 on the first); detailed route not run | f58cfec, [mem_tile_grt2](runs/mem_tile_grt2.rst) |
| Sign-off | SIGNOFF PASS at every level | mem_seq: SIGNOFF PASS (setup +15.8 ps, hold +6.4 ps, IR 1.01%); mem_tile and mem_slice: function checks only | 2b22b90 run 9 |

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
| `make mem_slice-abstracts mem_slice-place` | partition views, then the top through placement |
| `make eco1-reserve` | ECO 1 timing reserve on the base and patched tile |
| `make checks` | the project's own checks (VT share, channels, utilization, scan shift, four-state run) |

`build/` holds every result and is never committed. Make it a link to a
cache folder to keep results between checkouts.
