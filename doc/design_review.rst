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
R1 to R15 come from that review. S1 is a case of the same kind that was found
after it, and it is handled in the same way.

2 Findings
==========

Each finding is given in the table below with its failing case, its severity,
the fix in the design and the testbench runs or flow runs that cover it. The
testbench runs and the project checks are described in "mem_slice
specification", sections 9.2 and 9.4, and the flow runs are started with the
make targets named here.

===  ========  ==================================  ==================================  ========================
ID   Severity  Failing case                        Fix in the design                   Covered by
===  ========  ==================================  ==================================  ========================
R1   high      With one spine register per tile    The spine is a broadcast. The       latency run (read data
               hop, read data reaches the streams  issue register drives one register  6 cycles after issue in
               6, 7, 8 and 9 cycles after issue    below each tile, so all tiles are   all four tiles, a gather
               in tiles 0 to 3, against a fixed    in C0 one cycle after issue and     and a scatter in one
               limit of 6. A scatter then writes   read data is on the streams 6       cycle). Spine timing at
               stream data of different cycles in  cycles after issue.                 the top's placement
               different tiles.                                                        (make mem_slice-report).
                                                                                       Flat timing at SS.

R2   high      Gather and scatter are single       A pattern can take its rows from    workload run, strided
               operations, and the op port         byte 0 of an address stream at      and stream-addressed,
               delivers one operation per cycle.   each access. Two patterns sustain   256 bytes per cycle for
               Stream-addressed traffic then       one read and one write per cycle    both.
               reaches 128 bytes per cycle, while  with either kind of row.
               a strided-only workload would
               still report 256.

R3   high      The fakeram models of the kit OR    A behavioral model of each macro    latency run (a row
               each write into the old row, so     is written behind its wrapper and   written twice reads the
               initialization leaves unknown rows  named for simulation and sign-off.  second value). init run
               and a rewritten row is not a                                            (all rows zero without
               codeword. Its fakeregfile_128x64                                        error after
               model is single-port, unlike its                                        initialization). make
               LEF and Liberty, and none of the                                        check-xprop with the
               models parse in Icarus.                                                 same models.

R4   medium    The queue read is registered. An    A prefetch register sits ahead of   schedule run (delay 1 on
               operation accepted in cycle t       issue. The earliest issue is five   consecutive cycles, late
               cannot issue before about t+3,      cycles after acceptance, and a      operations, a full
               back-to-back issue needs a          late operation issues then and is   queue).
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
               reset, which also clears the                                            falls after the last
               memory.                                                                 clear).

R7   high      The local reset of the sequencer    The top gates op_ready and all      core_reset and ctl_reset
               lags the top synchronizer by a      AXI4-Lite readies with the          runs (reset in
               cycle. After rst_n falls, op_ready  synchronized reset of the domain.   mid-traffic with valid
               stays high for one or two edges     A domain is in reset from the edge  held high, first access
               and an operation is accepted by     on which its synchronizer output    after release).
               logic in reset. The AXI4-Lite       falls.
               readies behave alike with
               ctl_rst_n.

R8   medium    ECO 1 adds an 8-bit add in C0. It   At least 300 ps of setup slack at   make eco1-reserve (base
               takes about 240 ps in RVT at SS,    SS with OCV on both adder inputs    and patched tile placed
               or about 430 ps as a ripple of      into the bank address registers,    and timed at SS),
               full adders, against a reserve of   with free area beside them.         recorded with the runs
               150 ps, and the ``cmd_`` row input                                      before RTL freeze.
               of the adder has no reserve.

R9   medium    With synchronous reset, a register  The enable of each clock gate       ctl_reset run (control
               behind a closed clock gate gets no  includes the synchronized reset of  registers read their
               edge during reset. A control        its domain.                         reset values). make
               register keeps its value through                                        check-xprop.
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

R12  high      Read as one 0.5 um slot per stream  A 0.5 um slot belongs to one bit    Floorplan check (make
               bit and layer, the 1,024 slots on   position and holds its eight pins,  mem_tile-check, make
               a layer need 512 um of edge on a    four on M4 and four on M6. The 256  mem_tile-gpl-check in
               134 um tile.                        slots span 128 um. Slots and M6     CI): pin order, layers
                                                   straps share one grid.              and heights on both
                                                                                       edges against the lane
                                                                                       order.

R13  high      A switching port needs a buffer.    Side strips of 5 um hold the port   Sign-off electrical
               The 16,384 stream port buffers of   buffers of the top. Port, hold and  check at all levels.
               the top have no room in 2 um        clock buffers count in the area     make check-util-mem_tile
               strips, and each tile gains about   that sizes each outline.            on the routed tile.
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

R15  medium    The track budget derates the free   The first floorplan is 120 x 144    make mem_tile-grt at the
               band but not M6 over the macros.    um with a free band of 60 um. If    first and at the freeze
               With one derate on all layers and   the outline at 46% leaves much      outline, with overflow
               about 600 other crossing nets, the  less, its first global route        and congestion recorded
               free band needs about 58 um, not    decides.                            with the runs.
               46 um.

S1   high      Each slice synchronizes rst_n by    The SYNC operation and the          sync run (reset released
               itself, so two slices can leave     integration rule of "mem_slice      at both phases,
               reset one cycle apart. The first    ports and registers", section 3.3.  operations before SYNC
               issue has no chip-wide reference,   Operations before the first SYNC    discarded and counted,
               and the schedules of the two        are discarded.                      issue timing after
               slices start one cycle apart and                                        SYNC).
               never realign.
===  ========  ==================================  ==================================  ========================

3 Status
========

The runs made so far and their results are given for each finding in the
table below. The flow figures are at the slow corner, and the records named
are kept with the runs.

===  ==========================================================================
ID   Status
===  ==========================================================================
R1   The latency run passes. At the top's placement the spine to tile 3 misses
     by 0.01 ps with placement parasitics and keeps 69.7 ps with global route
     parasitics. Flat timing has not run, since its script is not written.
R2   The workload run passes with 256.0 bytes per cycle for both kinds of
     row.
R3   The latency and init runs pass, and make check-xprop passes.
R4   The schedule run passes.
R5   The ecc run passes.
R6   The ecc run passes.
R7   The core_reset and ctl_reset runs pass.
R8   The reserve is met. make eco1-reserve leaves 426.4 ps in the base and
     222.7 ps in the patched tile on the worst adder input, the address
     select, after the address stream went one-hot on the spine (commit
     28cce34). The first run found 289.4 ps ("ECO 1 timing reserve run").
     The ECO itself and its gather_base run have not run.
R9   The ctl_reset run passes, and make check-xprop passes.
R10  The core_reset run passes. The crossing check has not run.
R11  The ECO 2 RTL patch keeps the flags on clk, with a set winning over a
     clear in the same cycle. The uerr_flags run of the revision's
     testbench passes on it (make uncorr_flag-bench). The ECO itself has
     not run.
R12  The floorplan check passes on the tile in CI (make mem_tile-gpl-check
     at commit a77c587), with the 4,096 stream pins in slot order, eastbound
     on M4 and westbound on M6, clear of the M6 straps, and pins, straps and
     route guides on M6 and below. At the top's placement no stream pin is
     off the height or layer of its tile pin.
R13  The top's placement (commit 2750488) holds 16,589 port buffers, and
     every stream buffer stands in a side strip, at most 3.02 um from its
     pin. The electrical check and the utilization check of the routed tile
     have not run.
R14  The same floorplan check passes with the six macros fixed, R0 or MY,
     on the track grid, halos clear and the widest channel 8.85 um. The
     sign-off macro check has not run.
R15  The first global route of the tile (make mem_tile-grt) overflowed by
     52,161, and by 46,311 at a lower placement density ("mem_tile first
     global route (R15)"). The split floorplan, with the macro band across
     the middle of the tile and the two halves of the data path on either
     side, routes globally with no overflow ("mem_tile global route, split
     floorplan", commit f58cfec). Its detailed route has not run.
S1   The sync run passes.
===  ==========================================================================

Every bench run passes on the RTL in the sign-off function checks at
mem_slice (CI at commit a77c587), with 16 of 16 bench items, 100% of lines
(428) and of branches (167) covered, and 30 of 30 mutants and 19 of 20
control mutants caught.

The tile's own mutant draw (sign-off of mem_tile, run 14) catches 28 of 30
mutants and 18 of 20 control mutants, within the bars. The four survivors
were each applied by hand in tile 0 and in tile 3 and run through all twelve
bench runs. None of them changes an output under the stimulus that the
specification allows, so they are listed here as known limits of the bench
rather than answered with a test. They are given in the table below.

======  ===========================================  ==========================================
Mutant  Change                                       Why no specified stimulus reaches it
======  ===========================================  ==========================================
13      word 7 never flags an uncorrectable error    the check-test field flips the same bits
                                                     in all eight words, so word 7 is never
                                                     the only word in error
27      word 1 takes syndrome 0x6A for a single      0x6A needs two flipped bits that are not
        error in data bit 30                         adjacent, and the check-test field flips
                                                     only adjacent pairs
97      read_b_c2 ignores the first cycle of reset   the effect ends after the second reset
                                                     cycle, and a reset lasts at least four
100     the tile's guard against a read and a        the sequencer drops such a write, so the
        write to bank B in one cycle                 tile never sees the pair
======  ===========================================  ==========================================

The core_reset run gained reads in flight across the reset edge while these
were examined. It caught a read pipeline that takes the reset a cycle early,
which no earlier run did.

4 Review of later changes
=========================

Three later changes to the architecture were reviewed in the same way, by a
reviewer who had no part in them and was given the requirements, the
specification and a description of each change: the address stream sent
one-hot on the spine, the initialization moved to channel 0, and a tile
floorplan with the macro band across the middle of the tile and the stream
slots split between the south and north logic (0.256 um slots, a tile about
120 x 158.8 um). The reviewer's measurements were taken on the top's placed
database, the tile's first clock tree database and the study run of the new
floorplan. The findings are given in the table below. None is open against
the one-hot address, which held in every case worked.

===  ========  ==================================  ==================================  ========================
ID   Severity  Failing case                        Fix in the design                   Covered by
===  ========  ==================================  ==================================  ========================
C1   medium    The top's worst spine path starts   Drive the spine from the OR of the  Top placement timing;
               at the core reset synchronizer in   sequencer's commands, which are     init and core_reset runs.
               the south band and crosses a        zero when it does not issue, and a
               buffer tree to the initialization   registered initialization command
               mux in channel 0 (381 ps), then     that is zero once initialization
               457 ps of spine to tile 3: -0.01    is done, or drive the select from
               ps at placement. Taller tiles add   a flop in channel 0.
               about 44 um of spine, -40 ps.
C2   medium    The partition budgets of the tile   Derive section 5 of the             Flat timing script at
               rst_n and the sequencer's cmd_*     specification again from the        SS and FF.
               outputs do not add up with the      measured top side (rst_n about 720
               top's side: rst_n reaches u_tile3   ps outside, sequencer cmd_* about
               at 660.6 ps against a 250 ps        600 ps outside) and write the flat
               budget, cmd_* reaches u_spine3      timing check before RTL freeze.
               after 555 ps against 400 ps. Each
               level passes alone only because
               the partitions use little of their
               share.
C3   medium    On the new floorplan the tap        Send cmd_wr_stream and              Tile clock tree run with
               select cmd_wr_stream, with a        cmd_rd_stream one-hot on the        repair, at SS.
               fanout of 2,048 across both         spine as well, with one port
               halves, misses setup after the      buffer tree per half, and repair
               clock tree by 88 ps with global     timing after the clock tree.
               route parasitics, before repair.
C4   medium    The tile's 46% utilization target   Listed as open with its figure and  Utilization check on the
               cannot be met: the new floorplan    cause (routing-limited), or         routed tile.
               measures 24.2%, and no outline      settled as a ceiling in writing.
               under change 3 exceeds about 29%.
C5   low       Global route uses 86.6 to 89.5% of  Detail-route the tile before its    Detailed route of the
               the derated horizontal capacity in  outline is adopted.                 tile.
               the pin bands, above the 80% that
               section 6 plans for.
C6   medium    The top's side-strip supply ties    Tie M7, M6 and M5 in each side      IR drop at the top.
               M5 to M7 only in the channels, so   strip beside the macro band and in
               about 159 um of strip beside tile   every channel, so that no pin band
               3 is fed from one end: an           runs more than 32.6 um between
               estimated 134 mV at an assumed      ties.
               activity of 0.1.
C7   low       The strip is 749 / 130 = 5.8 times  Keep the tile at the least height   Floorplan check.
               taller than wide, and the tile      the split floorplan allows.
               1.32 times, at the edge of "about
               five" and "slightly taller than
               wide".
===  ========  ==================================  ==================================  ========================

The new tile floorplan routes globally with no overflow, against 52,161 on
the first one, and is adopted (commit f58cfec). The fixes stand as follows.
C1 is fixed: the zero writes now come from a register in channel 0 and are
ORed onto the spine, and the spine to tile 3 keeps +91.8 ps at the top's
placement and +202.7 ps at its global-route estimate. C5 is closed: the tile
detail-routes with one router violation (run 16, "mem_tile second detailed
route"). C3 stands open. Repair and delays on the tap gate's clock leaves
brought the gate's leaves within 17 ps of the mean, but the select still
misses by 32.9 ps after detailed routing. The fix named in the table (one
select tree for each half) needed a one-hot stream select, which the RTL
gained after freeze as the fix of L3 (section 5). C3 is closed once the tile
is rebuilt with it. C4 stands open with its figures (30.2% routed; at
46% global route overflows by 48,991 tracks). C6 is fixed in part: the top
ties its side-strip straps in every channel and beside each tile's macro
band, and its IR drop has not run. C2 and C7 stand open until the flat
timing check runs on a routed top.


The findings below were raised against the frozen design, from the figures
of its routed runs. Each one changes the frozen RTL without changing what is
seen at the slice's ports, and each change is recorded with its reason in
"mem_slice specification", section 10.
=======
A later change of the tile's stream pins was reviewed in the same way, apart
from its design and from the requirements, the specification, the tile's
route records and a description of the change. The change is the graded slot
plan at the 46% outline, with slots of 0.256 um beside the logic regions and
114 slots of 0.704 um beside the macro band. The review was done by
arithmetic, before the run's results. Its findings are given in the table
below.

===  ========  ==================================  ==================================  ========================
ID   Severity  Failing case                        Fix in the design                   Covered by
===  ========  ==================================  ==================================  ========================
V1   high      At 119.988 x 124.74 um a vertical   The plan was run as a check of the  Run 30: 43,427 tracks of
               cut through a data macro column     bound in section 6.3 of the         overflow, cuts at 105%
               offers 2,447 derated tracks. The    specification, not as a candidate.  to 112%.
               2,048 stream nets take 84% of       It is not adopted, and the 46%
               them, and with the other crossings  target stays open with the cut
               of the routed tile the cut is at    count as its cause.
               107% to 118%, so the plan cannot
               meet its own adoption rule.

V2   medium    The pin-band rule fails in the      The route report gives the demand   Run 30: 78.0%, 38.3% and
               dense groups by construction, with  on M2, M4 and M6 within 6 um of     79.9%.
               31.25 stream nets per um against    each edge over each pin group,
               40.4 tracks. The study run          against the router's derated
               reported overflow by layer only,    capacity. The routed tile of run
               so the pin-band use would not have  18 reads 74.1% and 76.4% by this
               been measured.                      measure.

V3   low       The top ties its side strips only   If the plan were adopted, one       None, the top was not
               in pin-free stretches of at least   0.288 um strap of the tile strap's  built on the plan.
               1.672 um. With graded slots 79.8    own net would stand at each tile
               um of band pins get no M6 tie, and  strap height beside the band. This
               the present pair does not fit at a  is not done, since the plan is not
               tile strap height, where 0.336 um   adopted.
               is free.

V4   low       The lane-order check needs the      The targets give the graded         Floorplan check on run
               variant's slot groups, which were   groups, and the check was run on    30: passes, and fails
               given for the base tile only, and   the placed database of run 30. The  against the base groups.
               the study target does not run the   study target still does not run
               floorplan check.                    it, because the split plan at
                                                   124.74 um has no groups of its
                                                   own.
===  ========  ==================================  ==================================  ========================

The review found the pin arithmetic sound. The 256 slots keep the lane order
with equal heights on both edges, the top repeats them by query, no band M6
pin comes within 0.232 um of a strap centre, and 110 um of M6 adds about 13
ps to a stream hop. What fails is the cut through the macro band, which no
pin plan can change at this height. The plan is therefore kept as a study
variant, and the base tile keeps its 158.76 um outline and split slots. With
this, finding C4 is settled as a ceiling in writing (about 35%, section 6.3
of the specification). C7 stays open, because the strip would come down to
4.7 times its width only with the shorter tile.

5 Review of the implementation
==============================

Findings against the implementation carry the prefix L. Those answered here
are given in the table below, in the same form as above.

===  ========  ==================================  ==================================  ========================
ID   Severity  Failing case                        Fix in the design                   Covered by
===  ========  ==================================  ==================================  ========================
L3   medium    C3 stays open. The tap select       The source stream of a write is     Bench, coverage and
               cmd_wr_stream fans out to 2,048     sent one-hot on the spine, and      mutants at mem_slice.
               mux inputs across both logic        each channel register holds it      Equivalence of both
               regions of the tile and misses      twice, so each half of the tile     partitions. make
               setup by 10.6 ps at SS on the       takes its select from pins of its   eco1-reserve (run 29).
               routed tile (run 18).               own (cmd_wr_stream_low,             Tile timing after its
                                                   cmd_wr_stream_high).                rebuild.

L6   medium    The op port meets sign-off only     op_valid and op_data end in         Bench, coverage and
               with the sequencer's clock one      registers at the sequencer's pins,  mutants at mem_slice
               buffer later, and flat timing of    and op_ready is formed after its    (schedule, core_reset
               the repaired top then misses by     registers. The top's reset gate     and sync runs).
               49.3 ps on op_ready, whose reset    takes the synchronizer output on    Equivalence of the
               gate hangs on the core reset's      its own net. The sequencer's        sequencer. Flat timing
               buffer tree, and by 37.0 ps of      budgets are measured again on the   and the top's sign-off
               hold on op_data (run 28). The       flat slice (specification, section  after the rebuild.
               sequencer's budgets on op_* and     5), and the later clock is taken
               cmd_* do not add up with the top    out of the top's repair.
               (C2).

L2   high      The tile meets setup, output slew   Placement repair splits nets at     Runs 33 to 36 at the
               and hold only by a repair after     80 um with half the slew and        tree and global route
               detailed routing, whose buffers     capacitance limits in hand, hold    (mem_tile_route4.rst).
               cannot be routed in the pin bands   is repaired on the tree (10 ps)     Sign-off of the routed
               (run 27).                           and at global route (5 ps), and     tile (run 34).
                                                   global route takes a layer
                                                   adjustment of 20%. Fabric
                                                   registers placed at the exit edge
                                                   by query overflowed global route
                                                   (run 33) and were dropped, and a
                                                   hold margin of 25 ps hit the
                                                   buffer cap (run 36).

L1   high      The top's static IR drop is 12.70%  The side strips keep their port     Sign-off IR drop on the
               (VDD) and 16.02% (VSS) against      buffers in the outer 2.7 um and     repaired top of run 39:
               1.5% (run 28): the side strips      four M5 pairs in the inner part.    1.10% (VDD) and 1.08%
               beside the pin bands hang on one    The grid's halo around the          (VSS). ir_estimate.tcl
               0.12 um M5 pair fed from the band   partitions is 0.5 um, so M5 meets   drop maps before and
               ends, one band from one end only,   every channel rail. An M6 pair      after on the placed top.
               and the last rail of each channel   ties the strip above the last slot
               has no via to M5.                   of each tile, and M7 runs at 5.248
                                                   um for the sequencer's vias.

L4   medium    The tile's utilization misses 46%   The track arithmetic is in          Run 30 (43,427 tracks of
               with two attempts recorded, and a   section 6.3 of the specification.   overflow) and review
               third, a pin plan spaced by layer   The graded slot plan ran at the     V1 to V4.
               capacity, had not run.              46% outline as a study variant and
                                                   is not adopted, because every
                                                   stream net crosses the macro band.

L5   medium    The sequencer keeps a 119.988 x     The sequencer is built at its       Run 32: 54.0%, widest
               63.99 um outline at 14.7% with a    target, 65.448 x 34.29 um, with     plain channel 0.54 um,
               30.1 um empty strip, against 54%    the queue in its south-west corner  SIGNOFF PASS, run 37 on
               and 12 um, and its 54% outline was  and the issue logic at its north    the L6 RTL. The strip is
               set aside without a run.            edge. The top places it at the      704.43 um tall (run 39).
                                                   west end of the south band, beside
                                                   the band's logic.

L7   medium    Core skew is 115.7 ps at SS         The offset of the top's registers   Skew script on run 39:
               against 100 ps (run 28). The        is cut to 50 ps (SS) and 35 ps      88.9 ps at SS, 79.7 ps
               tiles spread 64 ps inside, and the  (FF), which keeps the top's latest  at FF over 13,582
               top's registers stand 70 ps after   register within the limit of the    registers. The top's
               the tiles' mean by design, to give  tiles' earliest.                    registers stand 45 ps
               the stream inputs hold at FF.                                           after the tiles' mean.

L8   medium    make signoff took 6 h 16 min (run   make signoff builds the two         Run 58: the whole
               25) against 5 h, and the top's      partitions side by side (the tile   command from a clean
               repair has not run inside it.       at 11 threads, the sequencer at     checkout in 3 h 35 min
                                                   4), signs off each partition while  with no other run
                                                   the top's views and ECO 1 build,    ("mem_slice runs", note
                                                   runs the top's tree, stream delay   58); run 53, the release
                                                   cells and repair inside             run, took 3 h 42 min
                                                   the command, and runs ECO 2 beside  with other runs sharing
                                                   the top's verdicts. The revisions'  the machine from its
                                                   verdicts run last: ECO 2's beside   fourth hour. The order
                                                   the revised tile's, and then the    of the last step: run
                                                   top's on that tile's views.         59.

L9   low       The constraints source a helper of  The hand-off views write each       make handoff.
               the installed sign-off tool.        mode's SDC from the timer on the
                                                   final database, with no file
                                                   sourced.

L10  low       A control mutant that drops the     None, because the design is         core_reset run, last
               test_mode term of a tile's local    correct and frozen. The bench       round: test_mode raised
               reset (rst_n_q | test_mode)         raises test_mode in the first       in X+3 of a core reset,
               passed every bench run, since no    cycle of the partitions' reset      reads issued from X-5
               run raised test_mode.               copies, while reads are in flight.  to X+2 delivered in all
                                                                                       four tiles.
L11  high      Flat timing of the repaired top     A step after the top's clock tree   Flat timing, runs 50, 53:
               (run 39) misses hold at FF by up    gives each stream input port the    func setup +26.9 ps,
               to 27.2 ps on 5,523 of the 8,192    delay cell that estimated flat      hold +8.4 ps at SS and
               stream inputs, which the top's      hold asks for (specification,       +1.5 ps at FF; shift
               sign-off passes. Sign-off counts    section 3.5), and the shift repair  hold +29.0 ps at SS and
               port budgets from the top's own     gives the top's registers fed from  +2.8 ps at FF. Run 43
               registers, which stand 35 ps after  ports, and the partition pins fed   (sizing after route)
               the tiles' at FF.                   from the top, the same margin.      stopped in detailed
                                                                                       route.
L12  high      axi_bvalid and axi_rvalid stay      Both valids are also gated by the   Bench run axi_reset and
               high for two to three ctl_clk       ctl_rst_n pin, held inactive by     the valid check in every
               cycles after ctl_rst_n falls,       test_mode, and the path from the    run; four-state run from
               until the synchronized reset acts,  pin to both outputs is bounded in   the first driven cycle.
               and are unknown at power-up,        the constraints.                    Run 61.
               against the AXI reset rule for a
               slave.
L13  medium    The documents give no tolerance     The tolerance each way is derived   Flat timing crossing
               for the offset between the clk and  from the crossing paths' worst      report, run 61.
               ctl_clk edges at the pins, and the  slack ("mem_slice integration
               timing models carry no register-    notes", section 4).
               to-register path to check it by.
L14  low       The sequencer's IR sign-off feeds   The feeds are the V6 vias of the    Sequencer sign-off, run
               its M6 straps at six points each,   top's floorplan, listed by make     61.
               from an M7 pitch of 10.432 um that  mem_slice-feed-points.
               the top no longer has.
===  ========  ==================================  ==================================  ========================

L10 is closed. The mutant was applied by hand to a copy of the RTL, once in
the read pipeline of every tile and once in the whole local reset of every
tile. Both copies fail the core_reset run, because the reads issued in X-1,
X and X+1 never reach their streams, and both pass the eleven other runs. On
the clean RTL all twelve runs pass. In the sign-off function checks at
mem_slice the core_reset run now catches the mutant. The figures before and
after the new round are given in the table below. The first row is from the
full sign-off of run 28, whose RTL, bench and model are those of commit
69c7104, and the second from the function checks at commit adc91a1. The
new round also passes the sign-off gate-level check on the top's synthesized
and final netlists of run 28.

==========  =================  ==========================  ==================
Commit      Mutants caught     Control mutants caught      Survivor
==========  =================  ==========================  ==================
69c7104     30 of 30 (100%)    19 of 20 (95%), 1 set       L10's mutant
                               aside
adc91a1     30 of 30 (100%)    20 of 20 (100%), 1 set      none
                               aside
==========  =================  ==========================  ==================

L3 and L6 change the frozen RTL without changing a cycle at the slice's
ports, and each change is recorded with its reason in "mem_slice
specification", section 10. For L3 the bench, coverage (100% of 434 lines
and 163 branches) and mutants (30 of 30, and 19 of 20 in control logic) pass
at mem_slice on the changed RTL. The synthesized and placed netlists of
both partitions are equivalent to each other and to the RTL, and the ECO 1
reserve keeps 414.2 ps (run 29). The tile rebuilt with the change meets
setup at +21.0 ps at SS in sign-off (runs 34 and 50), and the ECO 1 reserve
on its routed layout is 334.4 ps (run 34).

For L6 the same function checks pass on the changed RTL, with 100% of 435
lines and 161 branches covered, and the sequencer's synthesized and placed
netlists are equivalent to each other and to the RTL. With the bench's
test_mode round of L10 added, both changes together catch 30 of 30 mutants
and 20 of 20 in control logic, the only survivor of the earlier draws being
L10's mutant. The sequencer's early
sign-off passes with its new budgets. Rebuilt with the change, with no
clock offset in the top's repair, the sequencer gives SIGNOFF PASS (runs 37
and 50), the top's sign-off meets setup and hold on the op port in both
modes (run 50), and flat timing is met (run 50), so L6 is closed.
