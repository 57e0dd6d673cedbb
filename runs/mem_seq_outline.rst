.. ===========================================================================
.. mem_seq_outline.rst: the sequencer at its 54% utilization outline
.. ===========================================================================

====================================
mem_seq at its utilization target
====================================

1 Outline
=========

The sequencer was built at 119.988 x 63.99 um for the planning estimate of
19,000 cells. With 5,403 logic cells it measured 14.7% of the free core, and
the plain-channel check failed on a 30.10 um empty strip north of the queue.
Run 32 builds it at its utilization target and signs it off.

The queue macro (fakeregfile_128x64, 8.36 x 33.6 um) stands upright, so the
core must be at least 125 rows (33.75 um) tall, and the die 127 rows (34.29
um) with one row of margin at each edge. The first build took the outline of
the specification's table, computed from the routed cell area of run 9::

    core = 280.9 + 1,067.3 / 0.54 = 2,257.4 um2
    width = 2,257.4 / 33.75       = 66.89 um, 1239 sites (66.906 um)
    die   = 1259 sites x 127 rows = 67.986 x 34.290 um (2,331.2 um2)

At that outline the routed cell area came out at 1,021.3 um2, 46 um2 less
than in run 9, because the wires are 13% shorter and need fewer buffers. That
is 51.66% of the free core, outside the check's window of 54 +/- 2%. The
core was therefore sized again from the new area::

    core = 280.9 + 1,021.3 / 0.54 = 2,172.2 um2
    width = 2,172.2 / 33.75       = 64.36 um, 1192 sites (64.368 um)
    die   = 1212 sites x 127 rows = 65.448 x 34.290 um (2,244.2 um2)

Both outlines are within the goal of at most 2,332 um2.

2 Floorplan
===========

The queue stays flush with the core's south-west corner in MY, its pins
facing east towards the logic and the op pins. Because it fills the core's
height, the flow's macro placer rejected it while checking the fixed macro
against its default halo of 10 um::

    [ERROR MPL-0006] Found macro that does not fit in the core.
       Height  |             53.60 |    33.75

The placer's vertical halo (MACRO_PLACE_HALO) is now 0. The rows keep their
own halo of 2 um, which the keep-out check confirms. The pin script is
unchanged. The 74 south pins (op port, clock, reset and scan) start just east
of the macro and end at x = 46 um, and the 56 north pins (cmd_*, err_*,
init_done) are centred on the die, all on free M5 tracks clear of the straps.
The sign-off feed points are the crossings of the top's M7 straps with the
sequencer's M6 straps at its place in the slice (x = 4.992 um), now 24 for
each net.

The placement keeps the intended order. The mean positions of the cells that
keep their hierarchical names (mostly registers) in the placed database of
run 32 are given below.

===================  ==========  ==========
Group                x (um)      y (um)
===================  ==========  ==========
u_fetch              15.5        12.9
agen[0] to agen[11]  20 to 54    11 to 24
u_issue              29.7        32.2
===================  ==========  ==========

The layout picture is ``mem_seq_layout.png`` (6 pixels a micron), made with
``flow/common/picture.tcl`` on the final database.

3 Results
=========

Both builds ran ``make mem_seq-place`` and ``make mem_seq-final`` (4
threads), then ``signoff run signoff/mem_seq.toml -j 4``. Each first sign-off
run failed ``record``, because the die and core areas and the wire length
moved beyond 2% of the recorded figures. The first build's run also failed
``goals``, since the pending row of the die area goal had no miss left under
it, and the row was removed. The second run of each, with ``--record``,
ended in SIGNOFF PASS. A third run on the final outline, without
``--record``, compared the committed figures and ended with::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mem_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults The lines of the final outline's first
run were::

    FAIL  record       13 of 15 items passed, 0 s
            fail core_area_um2: 2172.4, recorded as 2258.1 (within 45.2)
            fail die_area_um2: 2244.2, recorded as 2331.2 (within 46.6)
    SIGNOFF FAIL mem_seq (not signed off): 28 passed; failed: record

The own utilization check on the first build gave::

    utilization = cells / (core - macros)
                = 1021.3 um2 / (2258.1 um2 - 280.9 um2)
                = 51.66%, target 54%, -2.34 points
    check: FAIL utilization-target: 51.66% in 6_final.odb, target 54 +/- 2%

The figures of run 25, of the first build and of run 32 are compared below.
Slack and IR drop are sign-off's, utilization and channels the own checks'.

==========================  ==================  ==================  ==================
Figure                      Run 25              First build         Run 32
==========================  ==================  ==================  ==================
Die (um)                    119.988 x 63.99     67.986 x 34.29      65.448 x 34.29
Die area (um2)              7,678.0             2,331.2             2,244.2
Utilization                 14.7%               51.66%              54.00%
Widest plain channel        30.10 um            0.54 um             0.54 um
Setup at placement, SS      n/a                 +117.4 ps           +120.9 ps
Setup WNS, func SS          +33.6 ps            +32.5 ps            +17.8 ps
Hold WNS, FF                +5.0 ps             +6.2 ps             +7.8 ps
Clock skew, SS              26 ps               10.4 ps             13.4 ps
IR drop VDD / VSS           1.01% / 0.90%       1.01% / 0.90%       1.01% / 0.90%
Cell area, sign-off         1,040.0 um2         1,010.4 um2         1,010.5 um2
Signal wire                 36,189 um           31,607 um           31,992 um
Power, TT                   10.56 mW            10.42 mW            10.43 mW
DRC, judged markers         0                   0                   0
Verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
==========================  ==================  ==================  ==================

The worst setup path is the same as in run 9, from the queue head register
to the enable of a generator's clock gate (``u_fetch.head[38]`` to
``agen[5].u_agen.u_step_gate.u_icg/ENA``), and it lost 15.7 ps in the
narrower core. The worst drop is at the queue and did not move, since the
queue and its nearest M7 feed points keep their places. The deck's
unjudged markers rose from 8,224 in 15 stock rules to 8,297 in 16, with
one M1.S.4-5 marker as the new rule and more M4 spacing markers.

4 Open and unchecked
====================

- Paths through the queue, its power and the IR drop rest on the kit's
  typical-only fakeregfile views and are estimates.
- The setup margin at SS is 17.8 ps. Flat timing of the slice has not run
  on this layout, and neither has the top, whose floorplan must be made
  again around the smaller sequencer.
- The own checks ran on the final database: utilization 54.00%, widest
  plain channel 0.54 um, no SLVT cells, and scan shift through both chains.
