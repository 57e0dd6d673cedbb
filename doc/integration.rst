.. ===========================================================================
.. integration.rst: mem_slice integration notes and hand-off views
.. ===========================================================================

==============================
mem_slice integration notes
==============================

1 Design
========

mem_slice is one memory slice of the streaming accelerator, in ASAP7 at
1.125 GHz. It holds 64 KB of SEC-DED protected SRAM in four bank tiles
(mem_tile), a sequencer (mem_seq) that issues compiler-scheduled reads and
writes, and a top level with the AXI4-Lite control port, the error counters
and the power-on initialization. The chip places the slices side by side, so
that the stream fabric passes through each slice from edge to edge.

The function, registers and reset behavior are specified in "mem_slice ports
and registers", and the architecture, clocking and floorplan in "mem_slice
specification". This document gives what the chip integrator needs from
them, the hand-off views and what stands open.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` writes the views of every level and of each revision into
build/handoff, from the final routed database of each level. Nothing in that
folder is committed. The views of one level are listed in the table below,
with NAME standing for mem_tile, mem_seq or mem_slice.

======================  ====================================================
File                    Contents
======================  ====================================================
NAME.gds                layout, with the partitions merged into the top
NAME.lef                abstract with pins, supply pins and obstructions
NAME_ss.lib             timing model at SS (0.63 V, 100 C)
NAME_tt.lib             timing model at TT
NAME_ff.lib             timing model at FF
NAME.v                  netlist of the final layout
NAME_tt.spef            parasitics extracted from the final layout
NAME_func.sdc           constraints of the functional mode
NAME_shift.sdc          constraints of the scan shift mode
======================  ====================================================

The base views go to build/handoff/NAME, and those of a revision to
build/handoff/REVISION/NAME for the level that its ECO changes.

Each timing model is written by the timer (``write_timing_model``) in a
session of its own, with only that corner's cell libraries loaded, on the
final database with its parasitics and propagated clocks. The top reads the partitions' hand-off
models of the same corner. The functional constraints are read without
driving cells, which the model would otherwise count into every arc, and
without case analysis, so that the scan arcs stay in the model for the
shift mode at the next level.

2.2 Constraints
---------------

The project's constraints source the sign-off tool's clock arrival helper,
which turns each port budget into a delay against the register whose clock
arrives nearest the mean. The hand-off SDC holds the result instead. Each
mode's constraints are read on the final database with the three corners
loaded together, so that the chosen reference register is nearest the mean
at every corner, and are then written out by the timer (``write_sdc``). The
file names the project's SDC that it comes from, in whose comments the
reason for each exception stands.

After writing, each SDC is checked in a fresh OpenSTA session on the
hand-off netlist and the slow models. The check fails on a ``source`` line,
on any warning while the SDC is read (a name that matches nothing among
them), and on an error.

2.3 Folders
-----------

The make variables in the table below point the target at other databases.

==========================  ==================================================
Variable                    Default
==========================  ==================================================
HANDOFF_BUILD               build, the folder of both partitions
TOP_HOME                    build/mem_slice
HANDOFF_RESULTS_NAME        the final flow variant of level NAME, or the
                            revision's variant beside it
HANDOFF_REVISIONS           gather_base:mem_tile uncorr_flag:mem_slice
HANDOFF_HOME                build/handoff
HANDOFF_THREADS             2
==========================  ==================================================

A revision whose routed database is missing fails its hand-off with a line
in build/handoff/summary.log, and the other levels go on. ``make
handoff-NAME`` makes one level or revision, and the top and its revision
need the partitions' views from an earlier run. ``make
handoff-check HANDOFF_CHECK_DESIGN=NAME HANDOFF_CHECK_SDC=FILE`` reads one SDC
back alone.

``make handoff`` wrote every view of all three levels and revision
gather_base from the layouts of run 61, and ``make handoff-uncorr_flag``
those of revision uncorr_flag from its layout of run 63 ("mem_slice
hand-off views", section 1.1).

2.4 Limits of the views
-----------------------

The platform has one extraction rule set, at nominal wire parasitics, and
sign-off also reads it at every corner. Only this one SPEF is delivered,
named for the typical corner. SPEF for minimum and maximum wire parasitics
is not delivered, and the SS and FF models are characterized with the
nominal parasitics.

The Liberty models carry no register-to-register path, so they do not hold
the crossings between ``clk`` and ``ctl_clk`` inside the slice, and the
chip's clock trees must keep the offset between the two clocks at the pins
within the tolerance of section 4.

The kit's SRAM Liberty is typical only, so every arc through a macro in the
SS and FF models is an estimate. The kit ships no layout for its fakeram and
fakeregfile macros, and their cells are empty in every GDS.

The top's GDS holds the partitions' base layouts. For its sign-off,
``make signoff`` also merges the top's GDS with the gather_base tile (flow
variant gather_base of the top), but the hand-off of that revision delivers
the tile's views alone.

3 Floorplan and pins
====================

The slice is a strip of 130 x 704.43 um ("mem_slice specification", section
6.1). From south to north it holds the sequencer at the west end of the
south band, with the band's logic east of it, and the four tiles, each tile
above a channel of about 8 um. The tile origins are at x = 4.992 um and
y = 45.120, 211.968, 378.816 and 545.664 um.

3.1 Streams and abutment
------------------------

Streams 0 to 3 flow east and streams 4 to 7 flow west. Each of the four
stream buses of the slice has 4,096 bits, and bit ``1024t + 256s + b``
belongs to tile ``t``, stream ``s`` (or ``s + 4`` westbound) and bit
position ``b`` ("mem_slice ports and registers", section 2). The pins of
every bit position stand in a slot 0.256 um tall, at the same height on the
west and the east edge, and in the layers given in the table below
("mem_slice specification", section 6.4).

======  ================================  ================================
Edge    M4, pitch 0.048 um                M6, pitch 0.064 um
======  ================================  ================================
West    st_e_in, streams 0 to 3           st_w_out, streams 4 to 7
East    st_e_out, streams 0 to 3          st_w_in, streams 4 to 7
======  ================================  ================================

Within tile ``t``, the slot of bit position ``b`` starts 2.032 + 0.256b um
above the tile origin for ``b`` from 0 to 127, and 123.952 + 0.256(b - 128)
um above it for ``b`` from 128 to 255. The exact pin centres are in the
LEF. Two slices abut west to east with no gap and no rotation. The pin
st_e_out[k] of one slice then meets st_e_in[k] of its east neighbour on M4,
and st_w_out[k] of the east neighbour meets st_w_in[k] of the slice on M6.

A stream passes a slice in exactly one cycle through the tile's fabric
register, and each stream input and output has a port buffer in the side
strip. The fabric registers have no reset.

3.2 South edge
--------------

The clock, reset, scan, operation, AXI4-Lite and interrupt pins stand on
M5 along the south edge. The operation port, ``clk``, ``scan_en``,
``test_mode`` and the sequencer's scan pins stand below the sequencer, from
x = 15.36 to 51.2 um. Every other south pin stands east of the sequencer,
from x = 71.4 um on. Their order is in the LEF.

4 Clocks and modes
==================

The clocks and modes are given in the table below ("mem_slice
specification", section 3.1).

==========  ===========  ============  =====================================
Clock       Func period  Shift period  Notes
==========  ===========  ============  =====================================
clk         0.8889 ns    10 ns         core clock of every level
ctl_clk     1.7778 ns    10 ns         control clock, clk divided by two
==========  ===========  ============  =====================================

``ctl_clk`` is made outside the slice by dividing ``clk`` by two. Its rising
edges must coincide with rising edges of ``clk`` at the slice's pins,
because the transfers between the two domains are synchronous and timed by
STA. The AXI4-Lite port and ``irq`` belong to ``ctl_clk``, and every other
port to ``clk``. Both modes use 27 ps of setup and 8 ps of hold
uncertainty. The functional mode has ``scan_en`` and ``test_mode`` at 0, and
the shift mode both at 1.

The paths between the two domains inside the slice (counters and logs into
the AXI4-Lite read buffer, the clear toggle and select into the ``clk``
domain, the core reset copy and the interrupt) tolerate a limited offset
between the two edges at the pins. A ``ctl_clk`` edge later than the
``clk`` edge takes hold slack from the paths into ``ctl_clk`` and setup
slack from the paths out of it, and an earlier one the reverse. The largest
offset each way is given in the table below. It is the smallest crossing
slack of flat timing on the routed base (run 61, repeated exactly by run
62) and on the routed revision uncorr_flag (run 63), setup at SS and hold at
FF, with the uncertainty already taken, so it holds for every delivered
layout. Revision gather_base leaves the top as it is.

====================  ======================================  =========
Offset at the pins    Limiting path and slack                 Tolerance
====================  ======================================  =========
ctl_clk after clk     hold, clk to ctl_clk, 12.1 ps at FF     12.1 ps
                      (base; 14.4 ps in uncorr_flag)
ctl_clk before clk    hold, ctl_clk to clk, 71.7 ps at FF     71.7 ps
                      (uncorr_flag; 88.6 ps in the base)
====================  ======================================  =========

The other two limits are larger in both layouts: setup from ``clk`` to
``ctl_clk`` at SS (212.6 ps in the base, 204.2 ps in uncorr_flag) and setup
from ``ctl_clk`` to ``clk`` at SS (265.8 ps and 244.7 ps).

The abutting slices' stream hops assume a core clock skew of at most 100 ps
across the slice. The core clock skew is 90.1 ps at SS and 72.4 ps at FF
over the slice's 13,582 clk registers (run 61).

5 Resets
========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may change at any time. Each enters a two-stage
synchronizer, so a domain is in reset from the second rising edge of its
clock after the fall and leaves it at the second rising edge after the rise
("mem_slice ports and registers", section 1). A reset must be held low for
at least four cycles of its clock. The wire to the first stage is bounded
to one cycle of the domain's clock and has no hold check. ``ctl_rst_n``
also reaches ``axi_bvalid`` and ``axi_rvalid`` through gates alone, and that
path is bounded to one ``ctl_clk`` period less the 890 ps output budget. In
shift mode ``test_mode`` holds both resets inactive.

``ctl_rst_n`` is the AXI4-Lite interface's reset (ARESETn), so the master
and any interconnect on the port must be reset with it.

Each reset alone acts as given in the table below ("mem_slice ports and
registers", section 6). The reset falls during cycle X, and R is the first
cycle out of reset.

=================  ==========================================  ==========================================
Item               rst_n alone                                 ctl_rst_n alone
=================  ==========================================  ==========================================
Streams            pass as usual; reads issued up to X-2 are   pass as usual
                   delivered, later ones are lost
op_ready           low from X+2, high again in R+513, after    unchanged
                   the zero initialization of all rows
Operations         queue and patterns discarded, sequencer     unchanged
                   unsynchronized
AXI4-Lite          core registers answer SLVERR while the      axi_bvalid and axi_rvalid low in every
                   core is in reset                            cycle in which ctl_rst_n is low (from
                                                               power-up on), readies low while the
                                                               control domain is in reset, and a
                                                               response in progress discarded
irq                falls with the counts                       low during reset, then follows the counts
Counters and logs  zero                                        keep counting
SCRATCH            unchanged                                   zero
=================  ==========================================  ==========================================

No port accepts a transfer while the logic behind it is in reset. An
operation offered in the first cycle in which ``op_ready`` is high, and an
AXI4-Lite access in the first cycle after the control reset, are accepted.

6 First issue after a core reset
================================

After a core reset the sequencer discards every operation other than SYNC
at issue, and the first SYNC sets the schedule's time reference. Since each
slice synchronizes ``rst_n`` by itself, slices can leave reset one cycle
apart. The instruction control unit must therefore send SYNC to every slice
in one scheduled cycle, with every slice's queue empty and ``op_ready`` high
in every slice ("mem_slice ports and registers", section 3.3). Each slice
then issues SYNC five cycles after it accepted it, in the same cycle as the
others. Operations accepted before that SYNC are discarded and counted in
the conflict counter.

7 Port timing
=============

The budgets of the slice's ports are given in the table below. Each is the
time taken outside the slice, counted from the mean clock arrival at the
slice's port registers. The minimum delay is 0 at every port.

=================================  ========  ========  =============================
Ports                              Clock     Budget    Driver and load
=================================  ========  ========  =============================
st_e_in, st_w_in, st_e_out,        clk       320 ps    BUFx2_ASAP7_75t_R, 3 fF
st_w_out (abutting slices)
op_valid, op_data, op_ready        clk       445 ps    BUFx2_ASAP7_75t_R, 5 fF
axi_*                              ctl_clk   890 ps    BUFx2_ASAP7_75t_R, 5 fF
irq                                ctl_clk   800 ps    5 fF
every port in shift mode           as above  3 ns      BUFx2_ASAP7_75t_R, 5 fF
=================================  ========  ========  =============================

In the functional mode the scan ports carry a nominal 100 ps and are cut
from timing, since ``scan_en`` holds the chains. The budgets of the
partitions' ports are derived from these in "mem_slice specification",
section 5. The hand-off SDC gives each budget as a delay against one
register's clock pin, which carries the clock arrival into the chip's
timing.

8 Power
=======

The supply pins of the slice are its M7 straps. VDD and VSS straps are
0.544 um wide and run the full height of the strip, in pairs every 5.248
um. The top joins them down to M6, M5 and the rails, and to the partitions'
M6 straps with M6 to M7 vias ("mem_slice specification", section 7). The
LEF also lists the supply shapes below M7, which lie under the block's
obstructions. The slice has one supply and no power domain.

The static IR-drop limit is 3% per rail from the slice's supply pins. The
drops of the levels add, so it is shared as 1.5% in each partition and 1.5%
in the top. The measured shares are given in the table below. The chip's
grid above M7 adds its own drop, outside this budget.

==========  ===============  ===============  ======  ===================
Level       VDD              VSS              Limit   Run
==========  ===============  ===============  ======  ===================
mem_seq     0.70%            0.58%            1.5%    run 61 (sign-off)
mem_tile    1.31%            1.01%            1.5%    run 61 (sign-off)
mem_slice   0.95%            0.98%            1.5%    run 61 (sign-off)
==========  ===============  ===============  ======  ===================

The sequencer is fed at the V6 vias where the top's M7 pairs cross its M6
straps, 12 of VDD and 13 of VSS on each strap of its net. Sign-off's power
figure for the repaired top (run 61), with the activity of the testbench's
sustained workload, is 288.6 mW for the slice, of which 274.9 mW is in the
SRAM macros, with each tile counted at 66.1 mW and the sequencer at 10.5 mW
from their own runs. It rests on the typical-only SRAM views and is an
estimate.

9 Scan and test
===============

The slice has full scan with 16 chains, each on one clock, as given in the
table below ("mem_slice specification", section 3.4). The scan flops are
SDFHx1, which have only an inverted output, so a chain with an odd number of
inversions returns its pattern inverted.

========  ================  ========  ======  ============================
Chains    Level             Clock     Flops   Inverting
========  ================  ========  ======  ============================
3t, 3t+1  tile t            clk       993     yes
3t+2      tile t            clk       994     no
12        mem_seq           clk       552     yes
13        mem_seq           clk       553     no
14        top               clk       532     no
15        top               ctl_clk   127     yes
========  ================  ========  ======  ============================

The figures are from the project's scan shift check on the final layouts
of run 61, which shifted a pattern through every chain with no mismatch. In shift mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns, and every synchronized reset
is held inactive. The clock gates pass the clock while ``scan_en`` is 1. In
the functional mode each ``scan_out`` has no function.

10 Revisions
============

The base ships without the two late changes, and each is delivered as a
revision of the base, made by an ECO on its routed database ("mem_slice
specification", section 8). Neither revision changes a port at any level.
What each changes at the registers is given in the table below.

============  ==========  ===============================================
Revision      Level       Change
============  ==========  ===============================================
gather_base   mem_tile    the row of a GATHER or SCATTER, and of a
                          pattern with stream rows, is byte 0 of the
                          address stream plus the row field, modulo 256,
                          in the same cycle; READ and WRITE keep their
                          row; no flop is added
uncorr_flag   mem_slice   UERR_FLAGS (0x060, bits 3:0) holds a sticky
                          uncorrectable-error flag per tile, cleared by
                          writing 1 with byte strobe 0; IRQ_MASK (0x064,
                          bit 0) holds ``irq`` low while set; nine flops
                          are added, four on chain 14 and five on chain 15
============  ==========  ===============================================

In the base both addresses read zero and ignore writes. A core reset clears
UERR_FLAGS and leaves IRQ_MASK, and a control reset clears IRQ_MASK and
leaves the flags. The cycle of each set and clear is given in that
revision of "mem_slice ports and registers", section 5.4, and the revisions'
implementation in "mem_slice specification", sections 8.4 and 8.5.

The frozen RTL carries three changes since its freeze ("mem_slice
specification", section 10). Two are for timing and change no cycle or port
of the slice. One of them adds a one-hot copy of the write's source stream
to the spine, which replaces the tile's cmd_wr_stream port by
cmd_wr_stream_low and cmd_wr_stream_high and adds flops to the scan chains
of the sequencer and the top. The third gates ``axi_bvalid`` and
``axi_rvalid`` with the ``ctl_rst_n`` pin (section 5). The layouts of runs
61 to 63, and the views made from them, include all three, and both
revisions are built on them.

ECO 1 adds 175 cells, moves no instance and routes 324 nets again. ECO 2
adds 1,067 cells, 9 of them flops, moves no instance and routes 1,695 nets
again, 653 of the cells in the BUFx2 hold delay chains on the crossings
from the new flag flops and the read decode into the AXI4-Lite read buffer.
Each new cell is legalized on its target's side of every partition and
macro, so no chain cell lies across the sequencer from its load. Neither
ECO routes a clock net again unless its own pins changed, so the base's
clock arrivals stand. In the flow's final reports ECO 1 ends at setup
+21.0 ps at SS and hold +1.6 ps at FF, and ECO 2 at setup +21.6 ps at SS
and hold +9.6 ps at FF, against +22.7 ps and +10.2 ps for the base top
(runs 62 and 63).

11 Open items
=============

The design is not signed off. The misses that stand open are listed in the
project's pending list of sign-off, which is the source for the table below
and is kept up to date there. The figures are from run 61, and those of
revision uncorr_flag and of gather_base's tile from run 63.

======================  ======================================================
Item                    Miss
======================  ======================================================
mem_tile goals          die area 19,049 um2 against 14,967 um2 at 46%
                        utilization, missed in three attempts (runs 5, 15,
                        30); every other tile check passes
mem_tile utilization    28.28% against 46%, routing-limited at about 35%
mem_slice sign-off      SIGNOFF OPEN, 27 checks passed, only levels open
                        for the tile's goal
gather_base             SIGNOFF OPEN on the tile, 29 checks passed, only the
                        outline goal kept from the base open; the top on its
                        views SIGNOFF OPEN, 28 checks passed, only levels
                        open
uncorr_flag             SIGNOFF OPEN, 30 checks passed, only levels open
                        for the tile's goal
======================  ======================================================
