.. ===========================================================================
.. mem_slice_route2.rst: top on the final views, grid and clock balance
.. ===========================================================================

==============================================
mem_slice on the partitions' final views
==============================================

1 Run
=====

Run 21 built the top from its RTL to GDS on views of the partitions' final
databases (runs 17 and 18), with the flow of run 20, which is what ``make
signoff-top`` does (``make mem_slice-abstracts ABSTRACT_SOURCE=6_final``,
then ``make mem_slice-final``, 6 threads). Hold repair at the clock tree met
every endpoint with 764 buffers, and global route added 166 more. Global
route had no overflow, and detailed route ended with no violation.

The full sign-off ran on it (``signoff run signoff/mem_slice.toml``, 6
threads, 99 minutes). With ``patience = 6`` in the configuration, the timing
audit finished in 46 minutes, so the sdc, exceptions, constrained and clocks
checks were judged for the first time, and they pass. The results are given
in the table below, with the own scripts on the same layouts.

=========================  ======================================  ==========
Item                       Run 21                                  Limit
=========================  ======================================  ==========
sdc, exceptions,           pass
constrained, clocks
LVS                        pass (metal and vias traced to the
                           cells' pins)
macros                     pass
electrical                 pass
bench, gatesim, equiv,     pass
crossings, mutants
setup, func, SS            -9.7 ps, op_valid into u_seq            0
hold, func, SS / FF        -76.4 / -76.1 ps, error counters into   0
                           the AXI4-Lite read buffer (clk to
                           ctl_clk), 34 / 79 endpoints
hold, shift, SS            -86.0 ps, ctl_rst_n into its            0
                           synchronizer, 37 endpoints
output hold, FF            pass (was -35.1 ps in run 20)           0
IR drop                    VDD 12.70%, VSS 16.02%                  1.5%
DRC                        2 markers of M6.AUX.3 (M6 may not
                           bend) at (127.83, 589.02) and
                           (127.94, 589.02), 195 of 975 windows
core skew (own script)     158.7 ps SS, 106.6 ps FF                100 ps
flat, func, SS (own)       setup -33.4 ps, hold -77.4 ps           0
flat, func, FF (own)       hold -76.4 ps, TNS -71,172 ps           0
flat, shift, SS (own)      hold -147.8 ps                          0
flat, shift, FF (own)      hold -101.2 ps, TNS -47,591 ps          0
=========================  ======================================  ==========

The DRC markers lie at the east end of the VDD M6 strap in the top of
channel 3, where the narrow M5 strap ends on it. The own skew script shows
that the trunk reaches the tiles over 43 ps (tile 3 at 671.6 ps, tile 1 at
714.4 ps at SS), while global route had estimated 17 ps. The top's
registers lie 56 to 96 ps after the tiles' mean. In flat timing at FF the
stream inputs of tile 1, the latest tile, miss hold by up to 38.5 ps, which
the partition's view hides. The clock to the AXI4-Lite registers is late by
the same kind of error: its chain of 15 wire stages was slower once
extracted than any estimate.

2 Wide M5 straps in the side strips (run 23)
============================================

IR drop is highest in two places, both found in the drop map of run 20:

- the side strips beside the tiles' pin bands, where every M6 track holds a
  stream pin, so the port buffers are fed along the 0.12 um M5 pair over up
  to 33 um, and from one end only beside the north band of tile 3 (VDD
  88.9 mV there);
- the last rail row below each partition in the channels (VSS 112 mV in
  channel 1), whose M2 to M5 vias fell inside the 1 um grid halo of the
  partitions, so that those rails were fed along their length only.

Run 23 gave each side strip one 0.984 um M5 strap for each supply and
halved the halo in height, from the floorplan on. Global route had no
overflow (9.2%), but detailed route did not converge: 10,598, 8,520 and
9,486 violations after its first three passes, against 3,434, 566 and 480
in run 21. The wide straps take the M5 tracks that the streams' vias need
in the side strips. The run was stopped, and the grid of run 21 stays. The
next grid keeps more M5 free for the vias, for example narrower straps
spread over the strip, and keeps the lower halo.

3 Clock balance on the extracted layout (run 24)
================================================

Every estimate before extraction missed the routed clock: global route
put the trunk's branches within 17 ps, extraction 43 ps apart. A hook
before the final report (``final_clock_balance.tcl``) now runs
``clock_balance.tcl``, which extracts the layout, reads the SPEF into both
corners, and balances the clock by swapping buffers between LVT, RVT and
SLVT, which share one layout, so no wire moves. The trunk is balanced from its root down, the earlier side's
own buffers made slower and then the later side's faster. Each tap's and
the sequencer's chain is then brought to the clock tree's target. A swap is
kept only while both corners ask for the same direction and the larger
error falls.

Run 24 applied the hook to the routed top of run 21 (``make do-6_report
do-gds`` of the flow on its ``6_1_fill.odb``, 8 threads, 21 minutes for the
stage). The hook's own lines, in ps short of the target at SS / FF before
and after::

    u_tile2/clk+u_tile3/clk slower   29.7 /  25.2 before,  -4.8 /   9.9 after, 4 swapped
    u_tile2/clk faster              -18.0 / -15.1 before,  -5.0 /  -9.2 after, 1 swapped
    u_tile3/clk slower               18.0 /  15.1 before,  18.0 /  15.1 after, 0 swapped
    clk_tap_channel0                -12.6 / -12.2 before,   1.4 /  -6.8 after, 2 swapped
    clk_tap_channel3                 38.5 /  42.4 before,  -0.2 /  26.5 after, 5 swapped
    ctl_clk_tap_south              -101.1 / -69.9 before, -12.8 / -37.9 after, 15 swapped
    sequencer                        -0.9 /  14.6 before,  -0.9 /  14.6 after, 0 swapped

Every buffer of the control clock's chain went to SLVT and it is still
late, most at FF. Tile 3's own leaf buffer was already RVT after the
halves were balanced, so it stays 18 ps early. The flow's final report
then gave the figures below, against run 21's.

The first final report of run 24 extracted the layout inside the stage
itself, and sign-off's routing check then failed with thousands of markers
(4,946 of Min_Area on M2, 2,706 of Corner_Spacing on M4, and more), with
the note that no wire had a patch: ``extract_parasitics`` strips the
router's patches from the wires of the database that the final files are
written from. The swaps are now chosen in a separate session on the stage's
input and only applied in the final report (commit 1a74d79). The final
report was made again that way, and its sign-off (``signoff run
signoff/mem_slice.toml -D top=build/mem_slice_bal``, 12 threads) passes the
routing check with no marker, and gives the same slack as the first report
to the tenth of a picosecond. The whole run took 65 minutes and ended
SIGNOFF OPEN: 25 checks pass, and slack, IR drop (12.70% and 16.02%, as in
run 21), DRC (the same two M6.AUX.3 markers), levels and record stay open,
each listed in ``signoff/pending``.

=========================  ===========  ===========
Figure                     Run 21       Run 24
=========================  ===========  ===========
setup WNS, SS (flow)       -4.4 ps      -2.8 ps
hold WNS, SS (flow)        -76.4 ps     +12.6 ps
hold WNS, FF (flow)        -76.1 ps     -43.4 ps
setup, func, SS            -9.7 ps      -22.9 ps
hold, func, SS             -76.4 ps     met
hold, func, TT             -73.9 ps     -15.6 ps
hold, func, FF             -76.1 ps     -43.4 ps
hold, shift, SS            -86.0 ps     -74.1 ps
hold, shift, FF            -76.1 ps     -68.2 ps
core skew, SS (own)        158.7 ps     113.7 ps
=========================  ===========  ===========

The rows without "flow" are sign-off's and the own skew script's. Setup on
``op_valid`` lost 13 ps. Its budget counts from the registers' mean, which
the slower branches to tiles 2 and 3 moved later, but the path was not
compared stage by stage.


4 Open
======

The misses stand in ``signoff/pending``. The control clock's chain needs
fewer wire stages, since even in SLVT it is late, and the hold misses that
remain need a repair after routing, on extracted parasitics, that routes
only the changed nets. The grid must feed the pin bands' side
strips without taking the streams' M5 tracks.

.. image:: mem_slice_routed.png
   :height: 320
