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

The top as routed and repaired (130 x 704.43 um, the four tiles above the
sequencer and the south band, partitions in grey) and one tile as routed
and repaired (119.988 x 158.76 um, macros in grey), the top from run 61 and the tile from run 53, which run 61 repeated.

**Status: not signed off.** Release 1.0 is commit 416beb8 (tag v1.0), and
its release run is run 53 ("mem_slice runs", note 53). Since then
`axi_bvalid` and `axi_rvalid` are gated by the `ctl_rst_n` pin itself
(review finding L12), and run 61 built every level and both revisions again
from a clean checkout, running the steps of `make signoff` by hand in their
order while the checkout was brought forward from commit ec6c373 to
3cf839a ("mem_slice runs", note 61). On a new machine, run 62 built the
partitions and the top again at commit 701fe6a, which repeated run 61's
figures, and revision uncorr_flag on them at commit 72273cf ("mem_slice
runs", note 62). Run 63 built both revisions again on that base at commit
5d44c66, whose legalization keeps every new cell on its target's side of
each partition ("mem_slice runs", note 63). Run 64, one `make signoff`
from a clean clone of commit c5f1a53 with empty home and build folders,
repeated runs 62 and 63 figure for figure at every level and in both
revisions ("mem_slice runs", note 64); the whole command had last run at
commit 570e266 (run 58).

- mem_seq gives SIGNOFF PASS with 28 checks passed (setup +30.5 ps, hold
  +7.6 ps, 6,807 cells on 65.448 x 34.29 um at 53.6% utilization). Its
  static IR drop is 0.70%, fed at the 48 VDD and 52 VSS vias of the top's
  grid (review finding L14). `signoff run --release` was last run in run 58.
- mem_tile is not signed off: SIGNOFF OPEN with 27 checks passed, and only
  its outline goal open. Its die is 19,049 um2 (119.988 x 158.76 um)
  against the 14,967 um2 of the 46% utilization target, and the project's
  utilization-target check fails at 28.28%. Three different attempts at
  the target outline overflowed global route (runs 5, 15 and 30), because
  every stream net crosses the macro band, whose tracks bound the tile at
  about 35% (specification, section 6.3). Setup +21.0 ps at SS, hold
  +1.6 ps, IR drop 1.31%, port skew 30.0 ps and every other check pass.
- mem_slice is not signed off: SIGNOFF OPEN with 27 checks passed, and only
  levels open, for the tile's outline goal. Setup +20.2 ps at SS and hold
  +10.2 ps at FF in both modes, clock skew 50.6 ps, static IR drop 0.98%,
  DRC clean on 185 of the 923 windows, LVS, bench, gate-level simulation,
  equivalence, crossings, constrained and exceptions all pass. Its figures
  were recorded in runs/signoff.csv by that run (`--record`).
- The project's own checks pass but one: scan shift through all 16
  chains, the four-state run, VT share (top 4.2% SLVT, partitions 0%),
  plain channels, utilization ceilings, core skew (90.1 ps at SS, 72.4 ps
  at FF over 13,582 clk registers) and flat timing of the whole slice
  (func setup +26.5 ps and hold +8.0 ps at SS, hold +1.2 ps at FF; shift
  hold +29.0 ps at SS and +2.8 ps at FF). The tile's utilization target
  fails, as above. The crossings between `clk` and `ctl_clk` tolerate
  `ctl_clk` up to 12.1 ps after `clk` at the pins and 71.7 ps before it in
  the base and in revision uncorr_flag alike ("mem_slice integration
  notes", section 4).
- Revision gather_base (ECO 1, tile only), by `make gather_base-eco` on the
  repaired tile: 175 cells added, 0 of 78,009 instances moved, 324 nets
  routed again, setup +21.0 ps and hold +1.6 ps. SIGNOFF OPEN with 29
  checks passed, and only the outline goal kept from the base open (run
  63). The top signed off again on its tile and views gives SIGNOFF OPEN
  with 28 checks passed and only levels open (setup +20.2 ps, hold
  +10.2 ps, power 288.7 mW, record passed; run 61).
- Revision uncorr_flag (ECO 2, top only), by `make uncorr_flag-eco` on the
  repaired top: 1,067 cells added, 9 of them flops on existing clock leaves
  and scan chains and 653 in BUFx2 hold delay chains, 0 of 81,895
  instances moved, 1,695 nets routed again with no violation left. The
  flow's final report gives setup +21.6 ps at SS and hold +9.6 ps at FF.
  Its sign-off gives SIGNOFF OPEN with 30 checks passed and only levels
  open, for the tile's goal: setup +20.0 ps at SS and hold +9.6 ps at FF,
  routing, LVS, DRC, equivalence with the patched RTL, bench and record
  (within 2% of the figures recorded in run 62) pass (run 63, commit
  5d44c66). Every hold chain cell lies on its
  load's side of each partition (`make check-eco-sides`). The
  legalization of every ECO and repair keeps each new cell on its
  target's side of every partition and macro, and their route step
  routes the nets of any violation that its router leaves again; each
  stops if it cannot.

Known weaknesses, listed and not fixed: the bench of revision uncorr_flag has no room for run axi_reset (sign-off
allows 12 runs), and the valid check that every run makes stands in for
it there; SPEF comes at the nominal corner only, since the platform has
one extraction rule set ("mem_slice integration notes", section 2.4); and
the project's duplicate finder reports one repeat of 10 lines, the
new-instance bookkeeping of the old-endpoint hold repair in
eco/uncorr_flag/eco.tcl and of eco_repair in flow/common/eco_logic.tcl,
left as it was run.

`make handoff` wrote the hand-off views of all three levels and revision
gather_base from run 61's layouts, and those of revision uncorr_flag from
its layout of run 63 ("mem_slice hand-off views", section 1.1).

## Targets and measured results

Figures are from the runs named in [runs/runs.rst](runs/runs.rst), at the
commit given. Timing into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 0.8889 ns, setup 27 ps, hold 8 ps, 5% OCV | sign-off, in both modes at SS, TT and FF: sequencer setup +30.5 ps, hold +7.6 ps; tile setup +21.0 ps, hold +1.6 ps after its repair on the routed layout; top setup +20.2 ps (SS), hold +10.2 ps (FF); flat slice (own script) setup +26.5 ps, hold +1.2 ps (func, FF) and +2.8 ps (shift, FF) | ec6c373 to 3cf839a, run 61 |
| Control clock | 1.7778 ns, synchronous | top only, in the same sign-off slack figures; ctl_clk skew 3.0 ps at SS over 127 registers (own script); crossings tolerate ctl_clk 12.1 ps after and 71.7 ps before clk at the pins in the base and in uncorr_flag (flat timing, own script) | ec6c373 to 3cf839a, run 61; 5d44c66 run 63 (uncorr_flag) |
| Core skew | 100 ps | 90.1 ps at SS and 72.4 ps at FF over the slice's 13,582 clk registers (own script; 115.7 ps in run 28); top clock skew 50.6 ps, tile port skew 30.0 ps against 44.4 ps, sequencer 5.5 ps (sign-off) | ec6c373 to 3cf839a, run 61 |
| Port budgets | streams 320 ps, op 445 ps, AXI4-Lite 890 ps, irq 800 ps | in the constraints, with the partitions' budgets of specification, section 5; met in every level's sign-off and in flat timing | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Read latency | 6 cycles, fixed | 6 in all four tiles (bench run latency, sign-off bench) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Stream to bank | at most 5 cycles | 2 (taken in C0, written at the end of C1) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Gather row at the bank | one cycle after the tap | one cycle (bench run latency) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Bandwidth | 256 bytes per cycle | 256.0, strided and stream-addressed (sign-off bench) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| SLVT share | at most 28% of cells | top 906 of 21,605 cells (4.2%), tile and sequencer 0% (own script on the final layouts) | ec6c373 to 3cf839a, run 61 |
| Utilization | tile 46%, sequencer 54% | sequencer 53.61% (own script); tile 28.28% of its free core (own script), routing-limited at 119.988 x 158.76 um; its 46% outline overflows global route in three attempts (runs 5, 15, 30; open) | ec6c373 to 3cf839a, run 61; 3b63356 run 30 |
| Outline goals | tile at most 14,967 um2, sequencer at most 2,332 um2 | sequencer 2,244.2 um2 (met); tile 19,049 um2 (open, as above) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Plain channels | at most 12 um | widest plain channel: sequencer 0.54 um, tile 0.48 um, top 0.01 um between its partitions; the tile's channels that face its pins are at most 8.85 um (own scripts) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Layers | partitions M1-M6, top M1-M7 | every level routed within its layers (sign-off routing check) | 416beb8 run 53; 570e266 run 58; ec6c373 to 3cf839a, run 61 |
| Static IR drop | 1.5% per level | mem_seq 0.70% (fed at the top's V6 vias), mem_tile 1.31%, top 0.98% (sign-off; the top was 12.70% and 16.02% in run 21) | ec6c373 to 3cf839a, run 61 |
| Power (estimate) | none given | 288.6 mW for the slice at the bench's workload, 274.9 mW of it in the SRAM macros (sign-off, typical-only SRAM model) | ec6c373 to 3cf839a, run 61 |
| Cells (estimate) | tile 20,000, sequencer 19,000, top 9,000 | after synthesis, macros aside: tile 15,295, sequencer 5,654, top 2,643; placed with buffers and tree: 27,226, 6,807 and 21,605 | ec6c373 to 3cf839a, run 61 |
| ECO 1 reserve | 300 ps on both adder inputs | 334.4 ps on the routed tile (run 34), 179.4 ps with the adder in place (ECO 1 script, run 40) | 95315af run 34 |
| Routing | no overflow, DRC clean | every level and both revisions 0 overflow, 0 router violations; DRC clean (top on 185 of 923 windows) | ec6c373 to 3cf839a, run 61; 5d44c66 run 63 (both revisions) |
| Sign-off | SIGNOFF PASS at every level | mem_seq SIGNOFF PASS, 28 passed; mem_tile SIGNOFF OPEN, 27 passed, open only its outline goal; mem_slice SIGNOFF OPEN, 27 passed, open only levels, recorded; gather_base SIGNOFF OPEN, 29 passed (run 63), open only the outline goal kept from the base; the top on gather_base's views SIGNOFF OPEN, 28 passed, open only levels; uncorr_flag SIGNOFF OPEN, 30 passed (run 63), open only levels, its figures within 2% of those recorded in run 62; lock is not applicable in run 61's clone and passes in the project's checkout | ec6c373 to 3cf839a, run 61; 5d44c66 run 63 (both revisions); all repeated by c5f1a53 run 64 (`make signoff`) |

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

It runs the bench, coverage and mutants through `signoff`, the benches of
both revisions on their patched copies of the RTL, the reference model's own
test, a four-state simulation, mem_tile through global placement with its
floorplan and scan checks, and `signoff run --early` on every level.

Other entry points:

| Command | What it does |
|---|---|
| `make mem_tile-place`, `make mem_seq-place` | partition through placement, with timing and floorplan checks |
| `make mem_tile-grt` | tile through global route, with congestion pictures |
| `make mem_tile-final`, `make mem_seq-final` | partition to its final layout and GDS |
| `make PARTITION-signoff` | partition to GDS, then `signoff run` on it |
| `make mem_slice-abstracts mem_slice-final` | partition views, then the top to its final layout and GDS, with the stream input delay cells sized after the clock tree (`FROM=cts` and the like start again at a stage) |
| `make mem_slice-repair` | timing repair on the routed top, optionally with the stream input port buffers sized from flat timing (`STREAM_HOLD=1`), the changed nets routed again, final report and GDS (flow variant `repair`); `make mem_tile-repair` does the same for the tile |
| `make mem_slice-picture` | the top's layout picture in `runs/` |
| `make mem_slice-feed-points` | the sequencer's supply feeds (the V6 vias of the top's grid over it) from the top's floorplan, for `[power]` in signoff/mem_seq.toml |
| `make mem_tile-target-grt` | tile at its 46% outline through global route |
| `make eco1-reserve` | ECO 1 timing reserve on the base and patched tile |
| `make checks` | the project's own checks (VT share, channels, utilization, scan shift through every chain, four-state run) |
| `make check-eco-sides` | every hold delay chain cell of revision uncorr_flag on its load's side of each partition, on the revision's final layout |
| `make check-flat-timing check-skew` | flat timing of the whole slice and core skew, from the final netlists and parasitics |
| `make gather_base-eco`, `make uncorr_flag-eco` | revision gather_base (ECO 1) on the repaired tile, revision uncorr_flag (ECO 2) on the repaired top: the patched RTL synthesized, the ECO script on the routed database, the changed nets routed again, final report and GDS |
| `make handoff` | hand-off views of all three levels and both revisions in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and a self-contained SDC for each mode; `make handoff-NAME` makes one |
| `make signoff` | every level from its RTL to GDS, the top's tree stage and repair, both revisions, the top built again on ECO 1's tile, `signoff run` on every level and revision, then the own checks, flat timing, core skew and the ECO chain check; verdicts in build/signoff/summary.log |

`build/` holds every result and is never committed. Make it a link to a
cache folder to keep results between checkouts.
