.. ===========================================================================
.. eco_gather_base.rst: ECO 1 on the routed tile
.. ===========================================================================

=============================
ECO 1 (gather_base) on run 34
=============================

1 Run
=====

Run 40 is ``make gather_base-eco ECO_THREADS=3`` on the repaired tile of run
34, at commit 95315af. It took the cone of the row registers' D pins from
the revision's synthesized netlist (``make gather_base-synth``), swapped it
into a copy of the routed database, placed the new cells beside the row
registers with every other cell locked, repaired hold on the new nets
only, routed the changed nets again and made the final report and GDS, in
the flow variant ``gather_base``. The script's own lines::

    eco cone: 171 cells, 96 signals, 16 pins
    eco before  slow setup    21.0 ps, hold     2.4 ps, row registers setup   334.4 ps, hold     9.4 ps
    eco: port cmd_wr_scatter is no longer read
    eco: port cmd_rd_gather is no longer read
    eco: 80 cells of the old cone and 4 buffers removed, 171 cells added
    eco placed  slow setup    21.0 ps, hold     2.4 ps, row registers setup   179.4 ps, hold    -0.3 ps
    eco repair: 4 hold buffers
    eco repaired slow setup    21.0 ps, hold     2.4 ps, row registers setup   179.4 ps, hold    10.4 ps
    eco: 175 cells added, 0 of 78009 instances moved, 278 nets to route again
    eco route: 325 nets to route, 0 listed nets no longer exist

2 Results
=========

The figures before and after the ECO are given in the table below, from the
flow's final report of each variant.

==============================  ==============  ==============
Figure                          Base (repair)   gather_base
==============================  ==============  ==============
Setup at SS                     +21.0 ps        +21.0 ps
Hold at SS, FF                  +2.4, +1.6 ps   +2.5, +1.6 ps
Row registers' setup at SS      +334.4 ps       +179.4 ps
Cells added                     n/a             175
Instances moved                 n/a             0 of 78,009
Nets routed again               n/a             325
Router violations               0               2
==============================  ==============  ==============

The adder takes 155 ps of the reserve of 334.4 ps. The two router
violations are Min Area markers on M1 at the two input ports that the
revision no longer reads (``cmd_wr_scatter`` and ``cmd_rd_gather``). Their
port buffers went with the old cone, and each net keeps its wire from the
pin, which now ends in a short M1 stub where the buffer stood::

    violation type: Min Area
        srcs: net:cmd_wr_scatter
        bbox = (62.2800, 0.8800) - (62.2980, 0.9020) on Layer M1

3 Sign-off
==========

``signoff run signoff/mem_tile_gather_base.toml`` (4 threads, 32 minutes)
passed 26 checks, among them frozen (clock tree, pins, pin order, outline
and ports kept against run 34), equivalence with the resynthesized patched
RTL, the revision's bench, slack at every corner in both modes, clocks and
electrical, and the goal on moved cells::

    SIGNOFF FAIL mem_tile_gather_base (not signed off): 26 passed; failed: routing, drc, goals, record

Routing and DRC fail on the two M1 stubs alone (M1.A.1 in the deck), the
goal on the die area that the revision keeps from the base, and the record
because the revision has none yet.

4 Port nets without a cell (run 41)
===================================

The route script now takes the wire off every net that has ports and no
cell, before the changed nets are routed, and leaves such a net unrouted
(commit 591ed64). Run 41 repeated the ECO with it on 3 threads::

    eco route: 2 port nets that reach no cell lose their wires
    eco route: 325 nets to route, 0 listed nets no longer exist

Detailed route ended with no violation, the final report gives setup
+20.9 ps and hold +2.5 ps at SS and +1.6 ps at FF, and sign-off's routing
and DRC checks pass (``--only routing,drc``, 3 threads, 20 minutes). The
full sign-off with ``--record`` (8 threads, 17 minutes) then gave::

    SIGNOFF FAIL mem_tile_gather_base (not signed off): 28 passed; failed: record; open: goals

The record failed only on its stale pending row, which was removed, and the
figures went into runs/signoff.csv (moved_percent 0, setup +20.95 ps, hold
+1.6 ps). The outline goal, which the revision keeps from the base, stays
open.
