.. ===========================================================================
.. mem_tile_grt2.rst: global route of the split tile floorplan
.. ===========================================================================

=======================================
mem_tile global route, split floorplan
=======================================

1 Floorplan
===========

The first floorplan left 52,161 tracks of global-route overflow, because 152
of the 256 stream slots stood beside the macro band (mem_tile first global
route, section 3). The tile was therefore split. The macro band now runs
across the middle of the tile, and each half of the stream bits has its pins
beside its own logic region.

The die is 119.988 x 158.760 um (2222 sites by 588 rows). Its height is the
84 um macro band plus, on each side, 128 slots of 0.256 um (32.768 um), 2 um
to the die edge and about 2.6 um to the band. The geometry is given in the
table below.

=============================  ====================================
Item                           Value
=============================  ====================================
Die                            119.988 x 158.760 um
Macro band                     y 37.392 to 121.392 um
Columns (x)                    9.360, 51.648, 77.184 um
Margins and channels           8.827 um
Stream slot                    0.256 um, four M6 tracks
Bits 0 to 127                  y 2.032 to 34.800 um
Bits 128 to 255                y 123.952 to 156.720 um
M6 straps beside the pins      stop 6 um inside the west and east edges
Placement density              0.35
=============================  ====================================

Each half's data macros stand in one back-to-back pair. The low pair (bank A
in R0, bank B in MY) is west of the check column, and the high pair (bank A
in MX, bank B in R180) east of it. The high macros are flipped north to
south, so that their read pins face the north logic and their address pins
the row logic in the south. The check column holds bank A's check macro (R0)
under bank B's (MY).

The stream slots take every M6 track beside the two logic regions, so the M6
straps there are cut 6 um short of the edges instead of leaving gaps between
the pins. The top's M7 straps still meet them across the middle of the tile.

2 Macro pairing
===============

The split band was first tried with each bank's two data macros in one pair
(bank A west of the check column, bank B east of it). That placement left 42
tracks of overflow at density 0.60 and 17 at 0.35. The bank mux and the write
data join bank A and bank B bit by bit, so with one pair per bank every bit
of a half had to reach both pairs across the check column. With one pair per
half, the two macros that serve a bit stand back to back, and the overflow
fell to 0.

The trial runs were made on a copy of the flow with the tile RTL of commit
28cce34 and 4 threads. Their results are listed below.

=====  ===============  ========  ==========  ==========
Run    Pairs            Density   Placed WNS  Overflow
                                  (ps)        (tracks)
=====  ===============  ========  ==========  ==========
1      one per bank     0.60      +50.1       42
2      one per bank     0.35      +14.6       17
3      one per half     0.35      +34.5       0
4      one per half     0.60      +31.0       1
=====  ===============  ========  ==========  ==========

Run 5 repeated run 3 with the scripts now in the flow and gave the same
figures. At density 0.60 the cells crowd the middle of each logic region, where the
stream crossings already take most horizontal tracks. At 0.35 they spread
over its full width.

3 Result
========

The floorplan was then run with the project's flow from a clean build:
``make mem_tile-gpl-check CI_THREADS=4``, ``make mem_tile-place`` and
``make mem_tile-grt``, with 4 threads. The results are given below, with the
first floorplan for comparison.

=========================  ================  ================
Figure                     First floorplan   Split floorplan
=========================  ================  ================
Die (um)                   119.988 x 143.910 119.988 x 158.760
Placement density          0.60              0.35
Utilization of free core   28.0%             24.2%
Placed WNS, slow (ps)      +103.2            +39.0
Placed TNS, slow (ps)      0                 0
Placed hold WNS, fast (ps) not recorded      -6.4
Overflow (tracks)          52,161            0
Global-route use           64.85%            42.46%
=========================  ================  ================

The checks on the placed tile reported::

    check: pass macros: 6 macros fixed in the core, R0, MY, MX, R180, on the track grid
    check: pass channels: pins face channels, widest 8.85 um (at most 12)
    check: pass lane-order: 4096 stream pins in slot order, eastbound on M4 and westbound on M6, clear of 39 M6 straps
    check: pass scan-chains: 3 chains of 993, 993, 994 flops, one clock each, all 2980 flops
    check: all floorplan and scan checks passed

The router's summary line was::

    Total          1748174        742219           42.46%             0 /  0 /  0

The placement and the congestion map are kept in
``mem_tile_grt2_layout.png`` and ``mem_tile_grt2_congestion.png``.

The placement checks of the global placement run (supplies, constraints and
power grid) passed as well. The placed WNS differs slightly from trial run 3
(+34.5 ps, with 21,959 cells against 21,966 here). The cause was not traced.

4 Not run
=========

Detailed route, extraction and sign-off were not run on this floorplan. The
IR drop of the cut M6 straps has not been checked. The flow's own report
after the clock tree shows a setup WNS of -232.4 ps on the stream outputs
(``st_w_out``), with the tree's insertion delay of about 357 ps counted
against the output budget. The port budgets count from the mean clock arrival
at the port registers instead, and this figure was not analysed further
(trial run 5 showed -252.4 ps at the same point). Timing of paths into and
out of the SRAMs rests on the kit's typical-only SRAM views and is an
estimate.
