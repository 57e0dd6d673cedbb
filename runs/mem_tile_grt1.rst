.. ===========================================================================
.. mem_tile_grt1.rst: first global route of the bank tile
.. ===========================================================================

=====================================
mem_tile first global route (R15)
=====================================

1 Run
=====

The bank tile was taken through placement, clock tree and global route on its
first floorplan, with the RTL of commit 28cce34 and the flow of commit
1ec46a7 (``make mem_tile-grt``, 4 threads). The die is 119.988 x 143.910 um.
The six macros stand in one band along the north edge, from y = 59.6 um to
143.6 um, with margins and channels of about 8.8 um. The stream pin slots are
0.5 um tall and run from 8 um to 136 um above the south edge, as the plan
gives.

Placement met timing at the slow corner (WNS +103.2 ps, TNS 0) at 28.0%
utilization of the free core. The global route did not converge.

2 Result
========

The router's final congestion report, by layer, is given below.

=======  ==========  ==========
Layer    Overflow    Use of the
                     derated
                     resource
=======  ==========  ==========
M2       10,768
M3        4,159
M4       23,470
M5        5,058
M6        8,706      79%
Total    52,161      65%
=======  ==========  ==========

The router's own summary line was::

    Total          1514002        981861           64.85%            18 / 19 / 52161
    [ERROR GRT-0116] Global routing finished with congestion.

A second run with the placement density lowered from 0.60 to 0.35 left
46,311 of overflow (73.0% use, 22 / 24 maximum per cell). Spreading the
cells only moved the overflow into the margins and channels.

The congestion map (red is overflow) and the placement are kept in
``mem_tile_grt1_congestion.png`` and ``mem_tile_grt1_layout.png``.

3 Diagnosis
===========

The overflow was summed over cells of 20 x 12 um from the router's
congestion report. Horizontal overflow covers the whole macro band, and is
highest in the west and east margins (up to 1,023 per cell). Vertical
overflow sits in the rows from y = 48 to 84 um, where the free band meets the
macro band, at up to 5,194 per cell.

The cause is the floorplan. 152 of the 256 slots stand beside the macro band,
so 1,216 stream bits a side have their pins where the macros block M1 to M4.
Each slot needs eight east-west crossings, 16 per um, and M6 over the macros
gives about 11 usable tracks per um after the power straps and the 25%
derate, about 870 in all. The fabric registers of those bits must also reach
the tap and the ECC logic in the free band, which adds a vertical net for
each bit through the 8.8 um margins and channels. Neither fits, whatever the
placement density.

4 Next
======

The tile is routing-limited, as the review's finding R15 expected, and its
floorplan has to change before routing. The data path is bit-sliced: words 0
to 3 use only bits 0 to 127 and the low data macros, and words 4 to 7 only
bits 128 to 255 and the high ones. A macro band across the middle of the tile,
with the slots of bits 0 to 127 beside the south logic and those of bits 128
to 255 beside the north logic, leaves no stream pin beside a macro and only
the control and the check bits crossing the band. This is being tried in the
next floorplan.
