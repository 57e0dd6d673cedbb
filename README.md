# mem_slice

mem_slice is one memory slice of a deterministic streaming inference
accelerator, in ASAP7 at 1.125 GHz. Four bank tiles (mem_tile) each hold
two SEC-DED protected banks of 256 rows of 256 bits and tap the eight
256-bit streams of the chip's stream fabric. A sequencer (mem_seq) issues
compiler-scheduled reads and writes from a 128-entry operation queue and
twelve strided address generators, and the top (mem_slice) holds the
AXI4-Lite control port, error counters, power-on initialization and the
command spine. The block has 25 SRAM macros and is built in two levels.

<img src="runs/mem_slice_routed.png" alt="mem_slice routed" height="345"> <img src="runs/mem_tile_routed.png" alt="mem_tile routed" height="345">

The top as routed (130 x 749 um, the four tiles above the sequencer, partitions
in grey) and one tile as routed (119.988 x 158.76 um, macros in grey).

**Status: not signed off.** The RTL is frozen (specification, section 6.6),
with the two changes of findings L3 and L6 recorded there. In this round
every level was rebuilt from that RTL, stage by stage rather than by one
`make signoff`:

- mem_seq, at its 54% outline (65.448 x 34.29 um), gives SIGNOFF PASS and
  is recorded (run 37).
- mem_tile now meets setup (+21.0 ps at SS), slew, capacitance, clock slew
  and routing before any repair (run 34, finding L2). Five scan inputs
  missed hold by up to 4.6 ps and are repaired on the routed tile with 14
  hold buffers (`make mem_tile-repair`). Its outline stays at 119.988 x
  158.76 um, above the locked goal, because the tile is routing-limited
  (specification, section 6.3).
- mem_slice is rebuilt on the new floorplan (704.43 um tall, the sequencer
  beside the south band) and grid, on the partitions' final views.

The open items, each with its figure and cause, are listed in
`signoff/pending`. The revisions gather_base and uncorr_flag have their
patches, benches, ECO scripts and sign-off configurations. Their benches
pass; their layouts are listed in `signoff/pending` until they are signed
off.

## Targets and measured results

Figures are from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given. Timing into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 0.8889 ns, setup 27 ps, hold 8 ps, 5% OCV | sequencer +33.6 ps, hold +5.0 ps (sign-off, runs 17 and 25); tile -26.5 ps SS, hold -12.3 ps FF (sign-off, open, runs 18 and 25); top after the final clock balance -22.9 ps SS, hold -43.4 ps FF (run 24, sign-off); top repaired on its routed layout: functional setup and hold met at SS, TT and FF, shift hold -0.6 ps at FF (run 28, sign-off, open); flat func SS setup -49.3 ps (op_ready), hold -37.0 ps (run 28, own script) | 38f10a4 run 17; 25031b4 run 18; 1a74d79 run 24; 74da473 run 25; 42b9945 run 28 |
| Control clock | 1.7778 ns, synchronous | ctl_clk registers 101 ps after their target at SS once extracted (run 21); after the final balance 13 ps (SS) and 38 ps (FF) after it, hold from clk to ctl_clk -43.4 ps at FF (run 24); met after the repair on the routed top with 287 hold buffers (run 28, sign-off) | 39f2ec5 run 21; 1a74d79 run 24; 42b9945 run 28 |
| Core skew | 100 ps | block 158.7 ps SS, 106.6 ps FF over 13,524 registers (run 21), 113.7 ps SS after the final clock balance (runs 24 and 25), 115.7 ps SS and 87.1 ps FF after the repair (run 28) (own script, open); tile port skew 35.0 ps against 44.4 ps; sequencer 26 ps | 39f2ec5 run 21; 1a74d79 run 24; 25031b4 run 18; 38f10a4 run 17 |
| Port budgets | streams 320 ps, op 445 ps, AXI4-Lite 890 ps, irq 800 ps | in the constraints; early sign-off passes on every level in CI | f58cfec CI |
| Read latency | 6 cycles, fixed | 6 in all four tiles (bench run latency) | 233c198 |
| Stream to bank | at most 5 cycles | 2 (taken in C0, written at the end of C1) | 233c198 |
| Gather row at the bank | one cycle after the tap | one cycle (bench run latency) | 233c198 |
| Bandwidth | 256 bytes per cycle | 256.0, strided and stream-addressed (bench run workload) | 233c198 |
| SLVT share | at most 28% of cells | top 813 of 20,975 cells (3.9%), partitions 0%; 0.54% of the block (own script on the final layouts, run 20) | deb5b8d run 20; 25031b4 run 18; 38f10a4 run 17 |
| Utilization | tile 46%, sequencer 54% | tile 30.12% routed; at its 46% outline global route overflows by 48,991 (routing-limited, open); sequencer 14.7% routed (open) | 25031b4 run 18, dd543e8 run 15, 38f10a4 run 17 |
| Plain channels | at most 12 um | tile none (cells in every channel), top 8.09 um; sequencer fails with a 30.1 um empty strip | 25031b4 run 18, f58cfec, 38f10a4 run 17 |
| Layers | partitions M1-M6, top M1-M7 | every level routed within its layers (sign-off routing check) | 38f10a4 run 17; 25031b4 run 18; 39f2ec5 run 21 |
| Static IR drop | 1.5% per level | mem_seq 1.01% (VDD), 0.90% (VSS); mem_tile 1.29%, 1.08%; top 12.70%, 16.02% (open; wide M5 straps stopped detailed route, run 23) | 38f10a4 run 17; 25031b4 run 18; 39f2ec5 run 21 |
| Cells (estimate) | tile 20,000, sequencer 19,000, top 9,000 | tile 16,700, sequencer 5,916, top 2,585 after synthesis, macros aside | 1ec46a7, 2750488 |
| ECO 1 reserve | 300 ps on both adder inputs | 414.2 ps base, 207.2 ps patched, with the write stream one-hot (run 29) | 52a88d0 run 29, [eco1_reserve](runs/eco1_reserve.rst) |
| Routing | no overflow, DRC clean | every level 0 overflow; tile one M4 spacing violation between the stacked check macros (open); top 0 router violations, 2 DRC markers of M6.AUX.3 (open, runs 21, 24 and 25); repaired top 0 router violations, one rerouted net left without a wire and routed again (run 28) | 25031b4 run 18; 39f2ec5 run 21; 42b9945 run 28 |
| Sign-off | SIGNOFF PASS at every level | mem_seq: SIGNOFF PASS; mem_tile: 4 misses open (slack, electrical, clocks, routing); mem_slice: SIGNOFF OPEN, misses in slack, IR drop and DRC, record not yet written (run 24); repaired top: 24 checks pass, LVS, parasitics and the timing audit among them; open: slack (shift hold -0.6 ps), IR drop, DRC (the same two markers), levels, record (run 28); all listed in `signoff/pending`. `make signoff` from a clean checkout (run 25): mem_seq SIGNOFF PASS, mem_tile SIGNOFF OPEN, mem_slice SIGNOFF OPEN (ir, drc, slack, levels, record), as runs 17, 18 and 24 | 38f10a4 run 17; 25031b4 run 18; 1a74d79 run 24; 74da473 run 25; 42b9945 run 28 |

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
| `make mem_slice-abstracts mem_slice-final` | partition views, then the top to its final layout and GDS (`FROM=cts` and the like start again at a stage) |
| `make mem_slice-repair` | timing repair on the routed top, the changed nets routed again, final report and GDS (flow variant `repair`); `make mem_tile-repair` does the same for the tile |
| `make mem_slice-picture` | the top's layout picture in `runs/` |
| `make mem_tile-target-grt` | tile at its 46% outline through global route |
| `make eco1-reserve` | ECO 1 timing reserve on the base and patched tile |
| `make checks` | the project's own checks (VT share, channels, utilization, scan shift through every chain, four-state run) |
| `make check-flat-timing check-skew` | flat timing of the whole slice and core skew, from the final netlists and parasitics |
| `make signoff` | every level from its RTL to GDS, the top's repair, `signoff run` on each, then the own checks |

`build/` holds every result and is never committed. Make it a link to a
cache folder to keep results between checkouts.
