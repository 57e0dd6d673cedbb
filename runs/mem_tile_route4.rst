.. ===========================================================================
.. mem_tile_route4.rst: tile rebuild on the L3 RTL, placement and margins
.. ===========================================================================

==========================================
mem_tile rebuilt on the one-hot tap select
==========================================

1 Runs
======

Runs 33 to 36 rebuilt the tile from the RTL of findings L3 and L6 (the
write's source stream one-hot on the spine, split into
``cmd_wr_stream_low`` and ``cmd_wr_stream_high``), with the macro script
that keeps the stacked check macros 0.48 um apart. They tried the closure
of finding L2 before routing: the fabric registers placed by query, nets
split at 80 um during placement repair with half the slew and capacitance
limits in hand, and hold margins taken from the drift that run 18 measured
(specification, section 6.7). Each run was judged at the clock tree and at
global route.

2 Placement by query (run 33)
=============================

Run 33 put each fabric register at the edge where its stream leaves, in the
row of its slot, beside its output buffer, with its overwrite mux. The
floorplan and scan checks passed, and placement met timing with +32.3 ps at
SS. Global route did not converge::

    streams: 10410 cells placed beside the slots of their stream bits, in 488 rows
    [INFO GRT-0101] Running extra iterations to remove overflow.
    congestion-5.rpt: horizontal overflow 68,605, vertical 51,060 (first 20,000 entries)

The overflow lay in every part of the tile, logic regions included. With
the register at the exit edge, every input net runs from its input buffer
across the whole tile to the register, and every register output runs back
to the tap in the middle of the logic region, so each stream bit has about
half again as much wire crossing the pin bands as with the register beside
the tap. The run was stopped after eight extra iterations and the placement
by query was dropped.

3 Margins (runs 34 to 36)
=========================

Runs 34 and 35 left the fabric registers to the timing-driven placer, with
hold margins of 10 ps on the tree and 5 ps at global route. Run 34 kept the
placement repair split at 80 um, and run 35 did without it. Both ended
global route with a small overflow (GRT-0116), one or two tracks in each
cell of the column beside the southern end of the west pin band, on M4 and
M2:

===========================  ===============  ===============
Figure                       Run 34           Run 35
===========================  ===============  ===============
Split at 80 um               yes              no
Overflow at 25%              70               39
Overflow at 20%              0                0
Setup after the GRT repair   +10.9 ps         +21.1 ps
Slew pins at global route    1                29
Hold buffers at GRT          327              488
===========================  ===============  ===============

The stream pins of that column take their tracks from the same global
routing cells that the adjustment of 25% already counts as partly blocked.
At 20% both routed with no overflow, and run 34, with the split, went on to
detailed route because it left one slew violation at global route against
29.

Run 36 took run 34's placement with the hold margin of 25 ps on the tree.
Hold repair stopped at the buffer cap (50% of the instances) after 12,141
buffers, with -11.7 ps left on the fabric scan inputs::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12141 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With 10 ps the tree took 6,253 hold buffers, most of them on the stream
inputs, whose budget counts from the tree's mean arrival.

4 Routed tile (run 34)
======================

Run 34 went on from global route to detailed route on 8 threads (47
minutes, 9,894 violations after the first pass, none after the eighth),
then to its final report and GDS. Sign-off of the final layout
(``signoff run signoff/mem_tile.toml``, 4 threads, 31 minutes) gave:

    SIGNOFF FAIL mem_tile (not signed off): 23 passed; failed: routing, clocks, electrical, record; open: slack, goals

Routing, clocks and electrical failed only because their pending rows no
longer had a miss to stand for: the M4 spacing marker between the check
macros, the leaf over the clock slew limit and the 195 slew pins of run 18
are gone. The figures against run 18 are given in the table below.

==============================  ======================  ======================
Figure                          Run 18                  Run 34
==============================  ======================  ======================
Setup at SS                     -26.5 ps                +21.0 ps
Hold (worst corner)             -12.3 ps (FF, 24)       -4.6 ps (TT, 5)
Pins over the slew limit        195, worst 650.7 ps     0
Clock slew at TT                128.6 ps (one leaf)     24.9 ps
Port skew at SS                 35.0 ps                 30.0 ps
Router violations, DRC          1, 1 marker             0, 0
IR drop VDD, VSS                1.29%, 1.08%            1.31%, 1.01%
Power (workload, TT)            67.6 mW                 66.1 mW
Cell area                       3,449 um2               3,227 um2
Mutants killed                  n/a                     93.3%
==============================  ======================  ======================

The five hold misses are scan inputs fed straight from a neighbouring
register (``u_fabric/fabric[340]`` to ``u_read/raw_data[3]/SI``), by at most
4.6 ps, in both modes. The ECO 1 reserve on the routed tile is 334.4 ps on
the row registers' inputs (``eco before`` line of the ECO script).

5 Repair on the routed tile
===========================

``make mem_tile-repair`` repaired hold on run 34's routed database with a
margin of 2 ps and no slew or setup repair, so that only the failing scan
inputs got buffers: 5 in shift mode and 9 in functional mode, 74 nets
routed again. The first route of the changed nets stopped with DRT-1231 on
a pin that no new cell touched::

    [ERROR DRT-1231] Pin u_fabric/fabric\[1560\]$_DFF_P_/SE does not have access point

The route script now reads such pins from its log, takes the wires off
every net of their cells and routes again, at most three times. The second
attempt ended with no violation after five passes. Sign-off of the
repaired tile (4 threads, 13 minutes to the timing checks) met setup
(+21.0 ps at SS) and hold at every corner in both modes, and left open only
the outline goal, which is listed in ``signoff/pending``:

    SIGNOFF FAIL mem_tile (not signed off): 26 passed; failed: slack, record; open: goals

Slack failed only because its pending row no longer had a miss to stand
for, and the record because the figures had moved from run 18. The row was
removed and the figures recorded with ``signoff run --record``.
