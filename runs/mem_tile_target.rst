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

3 Crossing-track bound
======================

The review asked for a third attempt at this outline, with stream slots
spaced by the crossing tracks that each part of the edge has. The track
arithmetic was written first ("mem_slice specification", section 6.3). Every
stream net crosses every vertical cut through the tile, and at 124.74 um a
cut through a data macro column offers 2,447 derated tracks (40.2 um of logic
rows at 40.4 tracks per um and 84 um of band at 9.8). The 2,048 stream nets
alone take 84% of it, and with the 570 to 850 other crossings of the routed
tile the demand is 107% to 118%. No pin plan can route at this outline, so
the attempt below was run as a check of this bound.

4 Graded slot plan
==================

The graded plan keeps the lane order and the pin rule (eight pins of bit b at
one height on both edges, eastbound on M4 and westbound on M6). Its slot
groups at 124.74 um are given in the table below.

===========  ==========  ===========  ==========  ==============================
Bits         Slot (um)   Base y (um)  Top y (um)  Beside
===========  ==========  ===========  ==========  ==============================
0 to 70      0.256       2.032        20.208      south logic rows
71 to 184    0.704       22.256       102.512     macro band, M6 between straps
185 to 255   0.256       104.560      122.736     north logic rows
===========  ==========  ===========  ==========  ==============================

The dense groups fill the edge up to the macro edge, and the band takes the
other 114 bits at the sparsest even pitch that holds them. At 80% of the
band's M6 a slot would need 1.02 um, and only 224 of the 256 slots would fit.
The M6 straps run through the band to the edges, and the band's M6 pins take
free tracks between them. No placement region was set. The placer put 629 of
the band bits' 912 fabric registers in the west and east margins (283 and
244) and the two channels (102), beside their pins, and the other 283 in the
logic rows.

The run was ``make mem_tile-target-grt TARGET_TILE_SLOTS=graded`` at commit
3b63356, with 4 threads, placement density 0.55 as in section 2. The
floorplan check passed on the placed database, and failed on it against the
base tile's slot groups, as it should::

    check: pass utilization: 36.5% of 7746 um2 free core (ceiling 46%), cells 2826 um2, macros 7022 um2
    check: pass lane-order: 4096 stream pins in slot order, eastbound on M4 and westbound on M6, clear of 31 M6 straps
    check: FAIL lane-order: {st_e_in[71] at 22.524 outside slot 71} ...

The global route overflowed by 43,427 tracks after ten rounds of rip-up. The
router's final lines are:

.. code-block:: text

   M2    202938   149856   73.84%   6 /  1 / 10988
   M4    208816   170370   81.59%   5 /  0 / 21331
   M6    253759   238609   94.03%   6 /  1 / 10811
   Total 1210185  828835   68.49%  20 / 14 / 43427

The route report measured the pin-band use, which is the demand on M2, M4 and
M6 within 6 um of the west and east edges over the rows of each pin group,
against the router's derated capacity there::

    route: pin band south y    2.06 to   20.18: M2  74.9% M4  80.6% M6  78.8%, all  78.0% (11471 of 14707 tracks)
    route: pin band band  y   22.48 to  102.25: M2  47.8% M4  35.3% M6  29.5%, all  38.3% (22552 of 58928 tracks)
    route: pin band north y  104.59 to  122.70: M2  78.7% M4  80.1% M6  81.4%, all  79.9% (11724 of 14665 tracks)

The same report on the routed tile of run 18 reads 74.1% (south) and 76.4%
(north). The pin bands themselves are within 80%, because the band's pins
meet the margins, where every layer is free. The overflow lies further in.
The congestion map (``mem_tile_target3_congestion.png``, red for overflow)
shows both logic regions over capacity across their full width, and the
margins and channels beside the band as well, much as in section 2.

.. image:: mem_tile_target3_congestion.png
   :height: 260

The demand across a cut was counted from the route guides of this run. Cuts
at x = 25.65, 59.85 and 93.48 um are crossed by 2,572, 2,737 and 2,650 nets.
At x = 25.65 um the logic rows carry 806 and 772 crossings against 815 and 786
derated tracks, and the band 999 against 848, of which 107 are M2 and M4
wires over the macros, where those layers are blocked. The cut as a whole is
at 105% to 112%, inside the range that section 6.3 of the specification
gives.

=====================  ================  ==================  ==================
Figure                 Run 15, split     Run 30, graded      Run 11, present
=====================  ================  ==================  ==================
Die (um)               119.988 x 124.74  119.988 x 124.74    119.988 x 158.76
Slots beside the band  114, 0.256 um     114, 0.704 um       none
Overflow (tracks)      48,991            43,427              0
M2 / M4 / M6 use       75.7 / 84.4 /     73.8 / 81.6 /       59.4 / 60.3 /
                       95.7%             94.0%               55.6%
Total use              72.56%            68.49%              42.46%
Pin bands (all)        not measured      78.0%, 38.3%,       74.1%, 76.4%
                                         79.9%               (run 18)
=====================  ================  ==================  ==================

Both plans at this outline put 114 slots beside the band. The split plan
packs them in two blocks of 14.6 um next to the logic rows, and the graded
plan spreads them over the band. That lowers the overflow by 11%, and the
cause stays the same. It
is not adopted, since global route overflows, and the tile keeps its present
outline and pins. The 46% target stays open with the cut count as its cause.
No corrected attempt was run, because no pin plan raises the capacity of the
cut.

The congestion map and the placement of the run are kept in
``mem_tile_target3_congestion.png`` and ``mem_tile_target3_layout.png``.
Placement timing, the clock tree's timing and detailed routing were not
examined on this run, and the top was not built on it.
