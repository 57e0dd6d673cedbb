.. ===========================================================================
.. mem_tile_target.rst: the tile at its 46% utilization outline
.. ===========================================================================

===================================
mem_tile at its utilization target
===================================

1 Outline
=========

The tile's routed cell area in run 14 is 3,560.3 um2, and its six macros take
7,022.4 um2. At 46% the core is 7,022.4 + 3,560.3 / 0.46 = 14,762.2 um2.
Kept 118.908 um wide, as the macro band needs, the core is 124.15 um tall,
and the die 119.988 x 124.74 um in whole rows (specification, section 6.6).

The run used the committed floorplan scripts at that height (``make
mem_tile-target-grt``, TILE_HEIGHT 124.74, placement density 0.55 because
the logic regions shrink to about 18 um each) at commit 300bd67, with 4
threads, through the clock tree and a global route that keeps its
congestion. The macro band stays in the middle, and each half's 128 stream
slots (32.8 um) now stand about 15 um beside the band.

2 Result
========

The global route overflows by 48,991 tracks after ten rounds of rip-up, on
the same layers as the first floorplan. The router's lines are:

.. code-block:: text

   M2    202837   153494   75.67%   5 / 4 / 11398
   M4    208816   176309   84.43%   6 / 1 / 22685
   M6    254219   243173   95.65%   7 / 1 / 14070
   Total 1210544  878353   72.56%  20 / 17 / 48991

The congestion map (``mem_tile_target_congestion.png``, red for overflow)
shows both logic regions over capacity across the full width, and the
margins and channels beside the band as well. The first floorplan
overflowed by 52,161 for the same reason: stream bits whose pins stand
beside a macro must reach a logic region through the margins or cross on
M6.

===================  ==================  ===============  ===========
Outline              Die (um)            Free band (um)   GR overflow
===================  ==================  ===============  ===========
first floorplan      120 x 144           60, one band     52,161
present, split       119.988 x 158.76    about 70, two    0
46% target, split    119.988 x 124.74    about 36, two    48,991
===================  ==================  ===============  ===========

The tile is routing-limited, as finding R15 foresaw for an outline that
leaves the free band well under 58 um. It keeps its present outline, and
its 46% target stands open with the measured figure.

.. image:: mem_tile_target_congestion.png
   :height: 260
