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

=========================  ===============  ===============
Figure                     Run 34           Run 35
=========================  ===============  ===============
Split at 80 um             yes              no
Overflow at 25%            70               39
Overflow at 20%            0                0
Setup after the GRT repair +10.9 ps         +21.1 ps
Slew pins at global route  1                29
Hold buffers at GRT        327              488
=========================  ===============  ===============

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
