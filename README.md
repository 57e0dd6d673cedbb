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

The top as routed (130 x 704.43 um, the four tiles above the sequencer and
the south band, partitions in grey, run 39) and one tile as routed (119.988
x 158.76 um, macros in grey, run 34).

**Status: not signed off.** The RTL is frozen (specification, section 6.6),
with the two changes of findings L3 and L6 recorded there. In this round
every level was rebuilt from that RTL, stage by stage rather than by one
`make signoff`:

- mem_seq, at its 54% outline (65.448 x 34.29 um), gives SIGNOFF PASS and
  is recorded (run 37).
- mem_tile meets every sign-off check but its outline goal: SIGNOFF OPEN
  with 27 checks passed, recorded (run 34). Setup (+21.0 ps at SS), slew,
  capacitance, clock slew and routing are met before any repair (finding
  L2), and five scan inputs that missed hold by up to 4.6 ps are repaired
  on the routed tile with 14 hold buffers (`make mem_tile-repair`). The
  outline stays at 119.988 x 158.76 um, above the locked goal, because the
  tile is routing-limited (specification, section 6.3).
- mem_slice is rebuilt on the new floorplan (704.43 um tall, the
  sequencer at the west end of the south band) and grid, on the
  partitions' final views, and routed with no overflow and no router
  violation (run 39). Its core skew is 88.9 ps at SS and 79.7 ps at FF
  (own script, finding L7 met). The flow's final report gives setup +11.8
  ps at SS and hold -72.8 ps at FF before the repair on the routed layout,
  and +23.0 ps and -5.7 ps after it (`make mem_slice-repair`, 644 cells
  new or resized, 1,480 nets routed again, no violation). On the repaired
  layout, sign-off's slack check passes in both modes at SS, TT and FF
  (setup +20.0 ps, hold +6.3 ps), and so do routing and static IR drop
  (1.10% VDD, 1.08% VSS against 1.5%, finding L1 met), LVS, clocks, electrical,
  placement, grid, macros, parasitics and power. Its full sign-off gives
  SIGNOFF OPEN with 28 checks passed, DRC, bench, coverage, mutants,
  equivalence, crossings and the timing audit among them, and is
  recorded. Only levels stays open, while the tile's outline goal is open. Flat timing (own script) meets SS but
  misses hold at FF by 27.2 ps on 5,523 stream inputs into the tiles,
  which sign-off on the tiles' views does not show, because it counts the
  port budgets from the top's own registers. Sizing those inputs' port
  buffers from flat timing on the routed top (run 43) failed in detailed
  route (finding L11).
- mem_slice rebuilt from run 39's clock tree with those port buffers sized
  right after the tree (`flow/mem_slice/stream_inputs.tcl`, all 8,192 now
  HB4xp67) routes with no overflow and no router violation, and its repair
  on the routed layout gives the reset synchronizer's first stage the same
  margin in shift mode (run 45). Flat timing of the repaired layout meets
  functional mode at SS and FF (hold +8.4 and +1.7 ps) and shift mode at
  SS, and misses shift hold at FF by 15.8 ps on `scan_in[13]` into the
  sequencer, by the same cause. Its repair's route left one M6 short,
  which `make mem_slice-route-fix` routes again; that fix was cut off
  with its machine before it ended, and run 45 has no sign-off.
- Every level rebuilt by make from an empty build folder on a new
  machine (run 47, commit 6ecabaf) reproduces the partitions' results
  (mem_seq SIGNOFF PASS, 29 passed; mem_tile SIGNOFF OPEN, 28 passed,
  only its outline goal open) and gives the top SIGNOFF OPEN with 29
  checks passed and only levels open: setup +18.5 ps at SS, hold +9.7 ps
  at FF in both modes, IR drop 1.10%, DRC, LVS and the bench among the
  passes. In that run `make signoff` built the top's tree without the
  stream input delay cells, so flat timing missed hold at FF by 27.5 ps
  again; `make signoff` now runs the top's own tree stage (commit
  51b14ac). Run 39 stays the recorded top.

The revision gather_base (ECO 1) is built on the routed tile by `make
gather_base-eco`: 175 cells added, no instance moved, 325 nets routed
again, the row registers' setup at +179.4 ps of the 334.4 ps reserve (run
40). Its sign-off passes 26 checks, frozen items, equivalence with the
patched RTL, its bench and slack among them, and failed on two Min Area
stubs left on the two ports that it no longer reads. The ECO route now
takes those wires off, and the rerun (run 41) passes 28 checks, routing
and DRC among them, and is recorded. Only the outline goal that it keeps
from the base stays open, as for mem_tile. The revision uncorr_flag (ECO 2)
is built on the repaired top of run 39 by `make uncorr_flag-eco` (run 44):
384 cells added, 9 of them flops on existing clock leaves and scan chains,
one instance resized in place, 899 nets routed again with no violation.
Its sign-off passes 28 checks, the frozen items, equivalence with the
patched RTL, bench, routing, DRC and LVS among them, and the scan shift
through all 16 chains passes. It misses setup at SS by 84.1 ps on the new
read decode into the AXI4-Lite read buffer (runs.rst, note 44). Run 46
puts the hold delay on each register's and input's own branch into the
new decode and ends at setup +17.2 ps and hold +6.7 ps before routing,
but its routed layout gives setup -60.8 ps and hold -3.4 ps in the flow's
final report, and was not signed off (note 46). The benches of both revisions pass in CI, and
The hand-off targets (`make handoff-NAME`) built the views of all three levels and both revisions
from these layouts (runs/handoff.rst).

`make signoff` has not yet run as one command from a clean checkout. Run
47 ran the same targets from an empty build folder in about 1 h 52 min on
this machine, against the 5 hours of finding L8 (runs.rst, note 47).

## Targets and measured results

Figures are from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given. Timing into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 0.8889 ns, setup 27 ps, hold 8 ps, 5% OCV | sequencer setup +30.5 ps, hold +7.6 ps (sign-off, run 37); tile setup +21.0 ps at SS, hold met at SS, TT and FF after its repair on the routed layout (sign-off, run 34); top after its repair setup +20.0 ps, hold +6.3 ps over SS, TT and FF in both modes (sign-off slack check, run 39); setup +18.5 ps, hold +9.7 ps (full sign-off, run 47) | eab4226 run 37; 95315af run 34; 95315af run 39; 6ecabaf run 47 |
| Control clock | 1.7778 ns, synchronous | top only; see the status above | |
| Core skew | 100 ps | 88.9 ps at SS and 79.7 ps at FF over the slice's 13,582 clk registers (own script on run 39; 115.7 ps in run 28); tile port skew 30.0 ps against 44.4 ps (sign-off, run 34); sequencer 3.5 ps | 95315af run 39; 95315af run 34; eab4226 run 37 |
| Port budgets | streams 320 ps, op 445 ps, AXI4-Lite 890 ps, irq 800 ps | in the constraints, with the partitions' budgets of specification, section 5; early sign-off on every level in CI | 95315af CI |
| Read latency | 6 cycles, fixed | 6 in all four tiles (bench run latency) | 233c198 |
| Stream to bank | at most 5 cycles | 2 (taken in C0, written at the end of C1) | 233c198 |
| Gather row at the bank | one cycle after the tap | one cycle (bench run latency) | 233c198 |
| Bandwidth | 256 bytes per cycle | 256.0, strided and stream-addressed (bench run workload) | 233c198 |
| SLVT share | at most 28% of cells | sequencer 0 of 6,807 cells, tile 0% (own script on the final layouts, runs 37 and 34); top 3.9% in run 20 | eab4226 run 37; 95315af run 34; deb5b8d run 20 |
| Utilization | tile 46%, sequencer 54% | sequencer 53.61% (own script, run 37); tile 28.28% of its free core (own script, run 34), routing-limited at 119.988 x 158.76 um, its 46% outline overflows global route in three attempts (runs 5, 15, 30; open) | eab4226 run 37; 95315af run 34; 3b63356 run 30 |
| Plain channels | at most 12 um | sequencer 0.54 um (run 37); tile none, cells in every channel; top channels 7.95 to 8.09 um | eab4226 run 37; 95315af run 34 |
| Layers | partitions M1-M6, top M1-M7 | every level routed within its layers (sign-off routing check) | eab4226 run 37; 95315af run 34 |
| Static IR drop | 1.5% per level | mem_seq 1.01% (VDD), 0.90% (VSS), run 37; mem_tile 1.31%, 1.01%, run 34; top 1.10%, 1.08% (sign-off, run 39; 12.70% and 16.02% in run 21) | eab4226 run 37; 95315af run 34; 95315af run 39 |
| Cells (estimate) | tile 20,000, sequencer 19,000, top 9,000 | tile 15,295, sequencer 5,654 after synthesis, macros aside (runs 34 and 37) | 95315af run 34; eab4226 run 37 |
| ECO 1 reserve | 300 ps on both adder inputs | 334.4 ps on the routed tile (run 34), 179.4 ps with the adder in place (ECO 1 script) | 95315af run 34 |
| Routing | no overflow, DRC clean | sequencer and tile 0 overflow, 0 router violations, DRC clean (runs 37 and 34); top 0 overflow, 0 router violations, DRC clean on 185 of 923 windows (sign-off, run 39) | eab4226 run 37; 95315af run 34; c81d131 run 39 |
| Sign-off | SIGNOFF PASS at every level | mem_seq SIGNOFF PASS, recorded (run 37); mem_tile SIGNOFF OPEN, 27 checks passed, open only the outline goal, recorded (run 34); mem_slice SIGNOFF OPEN, 28 checks passed, open only levels for the tile's goal, recorded (run 39); gather_base 28 passed, open only the inherited outline goal (run 41); uncorr_flag 28 passed, setup at SS -84.1 ps on the new read decode, recorded (run 44); every level rebuilt by make gives the same verdicts, mem_slice with 29 passed (run 47, not recorded) | eab4226 run 37; 95315af run 34; 45e9bdd run 39; 591ed64 run 41; 45e9bdd run 44; 6ecabaf run 47 |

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
| `make mem_slice-abstracts mem_slice-final` | partition views, then the top to its final layout and GDS, with the stream input delay cells sized after the clock tree (`FROM=cts` and the like start again at a stage) |
| `make mem_slice-route-fix` | the nets of any violation that the repair's route left, routed again alone, then the final report and GDS (run by `make mem_slice-repair`) |
| `make mem_slice-repair` | timing repair on the routed top, optionally with the stream input port buffers sized from flat timing (`STREAM_HOLD=1`), the changed nets routed again, final report and GDS (flow variant `repair`); `make mem_tile-repair` does the same for the tile |
| `make mem_slice-picture` | the top's layout picture in `runs/` |
| `make mem_tile-target-grt` | tile at its 46% outline through global route |
| `make eco1-reserve` | ECO 1 timing reserve on the base and patched tile |
| `make checks` | the project's own checks (VT share, channels, utilization, scan shift through every chain, four-state run) |
| `make check-flat-timing check-skew` | flat timing of the whole slice and core skew, from the final netlists and parasitics |
| `make signoff` | every level from its RTL to GDS, the top's repair, `signoff run` on each, then the own checks |

`build/` holds every result and is never committed. Make it a link to a
cache folder to keep results between checkouts.
