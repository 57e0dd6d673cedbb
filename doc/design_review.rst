.. ===========================================================================
.. design_review.rst: findings of the architecture plan review
.. ===========================================================================

=======================
mem_slice design review
=======================

1 Review
========

The architecture plan of mem_slice was reviewed before design work began, by
engineers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed, and "mem_slice specification" describes the fixed design. Findings
R1 to R15 come from the first review and S1 from a second review of the plan.

2 Findings
==========

Each finding is given in the table below with its failing case, its severity,
the fix in the design and the testbench runs or flow runs that cover it. Run
names are those of "mem_slice specification", section 9.

===  ========  ==================================  ==================================  ========================
ID   Severity  Failing case                        Fix in the design                   Covered by
===  ========  ==================================  ==================================  ========================
R1   high      With one spine register per tile    The spine is a broadcast. The       basic run (latency 6 in
               hop, read data reaches the streams  issue register drives one register  all four tiles, a gather
               6, 7, 8 and 9 cycles after issue    below each tile, so all tiles are   and a scatter in one
               in tiles 0 to 3, against a fixed    in C0 one cycle after issue and     cycle). Flat timing of
               limit of 6. A scatter then writes   read data is on the streams 6       the spine to tile 3 at
               stream data of different cycles in  cycles after issue.                 the slow corner.
               different tiles.

R2   high      Gather and scatter are single       A pattern can take its rows from    workload run, strided
               operations, and the op port         byte 0 of an address stream at      and stream-addressed,
               delivers one operation per cycle.   each access. Two patterns sustain   256 bytes per cycle for
               Stream-addressed traffic then       one read and one write per cycle    both.
               reaches 128 bytes per cycle, while  with either kind of row.
               a strided-only workload would
               still report 256.

R3   high      The fakeram models of the kit OR    A behavioral model of each macro    basic run (a row written
               each write into the old row, so     is written behind its wrapper and   twice reads the second
               initialization leaves unknown rows  named for simulation and sign-off.  value, all rows zero
               and a rewritten row is not a                                            after initialization).
               codeword. Its fakeregfile_128x64                                        Four-state run with the
               model is single-port, unlike its                                        same models.
               LEF and Liberty, and none of the
               models parse in Icarus.

R4   medium    The queue read is registered. An    A prefetch register sits ahead of   schedule run (delay 1 on
               operation accepted in cycle t       issue. The earliest issue is five   consecutive cycles, late
               cannot issue before about t+3,      cycles after acceptance, and a      operations).
               back-to-back issue needs a          late operation issues then and is
               prefetch stage, and an operation    counted.
               due with the queue empty has no
               defined outcome.

R5   low       An error flag held in a             The flags are qualified by an       ecc run (one corrected
               clock-gated register stays high     ungated read-valid bit that         read and idle cycles add
               while the gate is closed. One       travels with the read.              1).
               corrected read followed by 9 idle
               cycles adds 10 to the counter.

R6   low       The counters have no clear. irq     An AXI4-Lite write clears the       ecc run (irq rises on an
               can then fall only through a core   counters and the log of a tile.     uncorrectable error and
               reset, which also clears the                                            falls after a clear).
               memory.

R7   high      The local reset of the sequencer    The top gates op_ready and all      core_reset and ctl_reset
               lags the top synchronizer by a      AXI4-Lite readies with the          runs (reset in
               cycle. After rst_n falls, op_ready  synchronized reset of the domain.   mid-traffic with valid
               stays high for one or two edges     A domain is in reset from the edge  held high, first access
               and an operation is accepted by     on which its synchronizer output    after release).
               logic in reset. The AXI4-Lite       falls.
               readies behave alike with
               ctl_rst_n.

R8   medium    ECO 1 adds an 8-bit add in C0. It   At least 300 ps of setup slack at   Placed timing of the
               takes about 240 ps in RVT at SS,    SS with OCV on both adder inputs    base and of the patched
               or about 430 ps as a ripple of      into the bank address registers,    RTL at SS, recorded with
               full adders, against a reserve of   with free area beside them.         the runs before RTL
               150 ps, and the ``cmd_`` row input                                      freeze.
               of the adder has no reserve.

R9   medium    With synchronous reset, a register  The enable of each clock gate       ctl_reset run (control
               behind a closed clock gate gets no  includes the synchronized reset of  registers read their
               edge during reset. A control        its domain.                         reset values).
               register keeps its value through                                        Four-state run.
               ctl_rst_n, and gated state stays
               unknown after power-on.

R10  medium    With asynchronous assertion, the    Both resets are asserted and        core_reset run (accesses
               core-reset state that selects       released synchronously, and the     around the reset).
               SLVERR reaches ctl_clk flops        core-reset state reaches ctl_clk    Sign-off crossing check.
               untimed. A response can go          as a timed level. The first cycle
               metastable or take an illegal       of SLVERR is specified.
               value.

R11  low       A sticky flag on ctl_clk misses a   The ECO 2 flags live in the clk     uerr_flags run of the
               one-cycle clk pulse half the time.  domain. A clear is a single clk     ECO 2 revision (an error
               A flag on clk cleared by a          cycle pulse, and a set wins over a  in the clear cycle,
               two-cycle control pulse can lose    clear in the same cycle.            errors in both clk
               an error that arrives during the                                        phases).
               clear.

R12  high      Read as one 0.5 um slot per stream  A 0.5 um slot belongs to one bit    Floorplan check in CI
               bit and layer, the 1,024 slots on   position and holds its eight pins,  (pin order, layers and
               a layer need 512 um of edge on a    four on M4 and four on M6. The 256  heights on both edges
               134 um tile.                        slots span 128 um. Slots and M6     against the lane order).
                                                   straps share one grid.

R13  high      A switching port needs a buffer.    Side strips of 5 um hold the port   Sign-off electrical
               The 16,384 stream port buffers of   buffers of the top. Port, hold and  check at all levels.
               the top have no room in 2 um        clock buffers count in the area     Utilization script on
               strips, and each tile gains about   that sizes each outline.            the routed tile.
               4,100 port buffers and hold
               buffers on about 700 SRAM inputs.
               Sized without them, a tile lands
               near 53%, not 46%.

R14  medium    Five 16.72 um macro columns with    The tile is 120 um wide, and the    Placement of mem_tile
               four 8 um gaps need 115.6 um,       strip about 130 x 690 um.           with legal macros
               against a tile 112 um wide, and                                         (sign-off macro check).
               the strip height is summed                                              Floorplan check
               wrongly.                                                                (keep-outs, orientation,
                                                                                       channels).

R15  medium    The track budget derates the free   The first floorplan is 120 x 144    Global route of mem_tile
               band but not M6 over the macros.    um with a free band of 60 um. If    at the first and at the
               With one derate on all layers and   the outline at 46% leaves much      freeze outline, with
               about 600 other crossing nets, the  less, its first global route        overflow and congestion
               free band needs about 58 um, not    decides.                            recorded with the runs.
               46 um.

S1   high      Each slice synchronizes rst_n by    The SYNC operation and the          sync run (reset released
               itself, so two slices can leave     integration rule of "mem_slice      at two phases, issue
               reset one cycle apart. The first    ports and registers", section 3.3.  timing after SYNC,
               issue has no chip-wide reference,   Operations before the first SYNC    operations before it
               and the schedules of the two        are discarded.                      discarded and counted).
               slices start one cycle apart and
               never realign.
===  ========  ==================================  ==================================  ========================
