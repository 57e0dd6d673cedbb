.. ===========================================================================
.. mem_seq_first_pass.rst: sequencer from placement to GDS and sign-off
.. ===========================================================================

==========================================
mem_seq first pass to GDS and sign-off
==========================================

1 Run
=====

The sequencer was taken from its placed database through clock tree,
global and detailed routing, fill, extraction and GDS with the partition
targets (``make mem_seq-route`` and ``make mem_seq-final``, 4 threads), on
the RTL of commit 1ec46a7. The full sign-off command was then run on the
result (``signoff run signoff/mem_seq.toml -j 4``, as ``make
mem_seq-signoff`` runs it). The die is 119.988 x 63.990 um
with the queue macro at the south-west corner, and the top routing layer is
M6.

The clock tree was built with the queue's clock pins taken off the clock
net. They were then hung on a buffer of their own, fed beside a leaf buffer
of the register tree, and the SDC was read again on the built tree before
setup and hold repair at both corners.

The first sign-off run failed in three checks, and the IR check failed as
well once the feed points of the slice were given. After the fixes in
section 4 the flow was run again from the floorplan. The second run
passed every check but ``record``, and a third, with ``--record``, wrote the
first rows of ``runs/signoff.csv`` and ended with ``SIGNOFF PASS mem_seq``.

The stage runtimes of the second pass are listed below.

=====================  ==========
Stage                  Elapsed
=====================  ==========
Placement              1 min 15 s
Clock tree             35 s
Global route           1 min 20 s
Detailed route         6 min 41 s
Fill, report, GDS      1 min 2 s
Sign-off, all checks   7 min 32 s
=====================  ==========

The layout was drawn in ``mem_seq_layout.png`` (the queue macro dark, scan
flops blue, clock gates red, port buffers orange and the M6 straps as
lines). The picture now shows the smaller outline of run 32.

2 Sign-off results
==================

The second and third runs gave the following verdicts. Checks not listed (frozen,
antenna, rebuilt, levels, goals, faults) had nothing to judge.

===========  =======  ====================================================
Check        Verdict  Figures
===========  =======  ====================================================
slack        pass     setup +15.8 ps (func, SS), hold +6.4 ps (FF)
clocks       pass     skew 26 ps, port skew 15.5 ps, slew 20 ps, latency
                      214 ps (SS)
electrical   pass     worst slew 209 ps of 320 ps
power        pass     10.56 mW, of which the queue 8.69 mW
ir           pass     VDD 1.01% (7.09 mV), VSS 0.90% (6.27 mV), at most 1.5%
routing      pass     0 violations, 36,191 um of signal wire
drc          pass     0 markers judged, 10,181 in 14 stock rules
lvs          pass     0 opens of 7,083 nets, 0 shorts, 132 ports labelled
equiv, rtl   pass     scan held off (scan_en = 0, test_mode = 0)
gatesim      pass     12 runs on both netlists, 4 starts each
structure    pass     one listed unread input
crossings    pass     none found
placement    pass     17.9% utilization as sign-off counts it
record       n/a      13 figures written to the run table by the third run
===========  =======  ====================================================

Timing at each mode and corner is given below, in ps, with the extracted
parasitics of every corner. TNS is zero throughout.

======  ======  =========  ========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  ========
func    SS         +15.8     +17.0
func    TT        +166.2      +9.1
func    FF        +221.2      +6.4
shift   SS       +6676.1     +17.0
shift   TT       +6777.3      +9.1
shift   FF       +6832.3      +6.4
======  ======  =========  ========

The worst setup path runs from the queue head register to the enable of a
generator's clock gate (``u_fetch.head[36]`` to
``agen[11].u_agen.u_config_gate.u_icg/ENA``). The gate is clocked about
100 ps ahead of the flops at SS, because it stands above its own branch of
the tree. The worst hold path is a scan hop into a generator register.

The flow's own final report reads the SPEF into each corner and gave
+15.8 ps of setup at SS and +6.4 ps of hold at FF, within 0.1 ps of
sign-off's figures.

3 Failures of the first run
===========================

The first run ended with these lines::

    FAIL  structure    5 of 6 items passed, 16 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": op_data[0]
    FAIL  electrical   12 of 13 items passed, 112 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mem_seq: run once with --record, and commit it
    SIGNOFF FAIL mem_seq (not signed off): 25 passed; failed: structure, electrical, record

The IR check passed in that run only because the supplies were taken as
ideal along the whole length of every M6 strap. With the feed points of
the slice (section 4.3) it failed::

    FAIL  ir           0 of 2 items passed, 145 s
            fail drop/VDD: 1.5837 % (at most 1.5), 11.1 mV at u_fetch.u_queue/u_regfile (4.72, 17.232)
            fail drop/VSS: 1.6919 % (at most 1.5), 11.8 mV at u_fetch.u_queue/u_regfile (4.72, 16.848)

4 Diagnosis and fixes
=====================

4.1 Unread operation bit
------------------------

Bit 0 of ``op_data`` is reserved in both operation formats (mem_slice ports
and registers, section 3.2), and the input register of the fetch stage
captures only bits 63 to 1. The input is listed under ``[[allow]]`` in the
sign-off configuration with that reason.

4.2 Scan outputs without a port buffer
--------------------------------------

The RTL ties ``scan_out`` low, so synthesis leaves no buffer on it, and
the chain stitching connected the last flop of each chain straight to the
port. The stitching script now adds a BUFx2 between the last flop and each
such port, placed at the pin, before detailed placement.

4.3 Static IR drop at the queue
-------------------------------

In the slice the sequencer is fed only where the top's M7 straps cross its
M6 straps of the same net. With the sequencer at x = 4.992 um and M7 pairs
every 10.432 um, that gives 88 VDD and 77 VSS points, which are now listed
as ``power.sources``. The worst drop is at the queue, which draws 8.69 mW
in sign-off's power run (its Liberty internal power and the 2.5 mW of the
specification). The current reached its M4 pins over only two M5 pairs
(0.12 um wide, 5.4 um pitch), and the nearest M7 feeds lie 4.2 to 4.7 um
along M6 from one of them. The M5 vias under the two pairs carried 1.1 to 1.7 mA
each.

The power grid now takes ``SRAM_M5_PITCH`` from the partition's settings.
Where it is set, the macro grid places M5 pairs at that pitch over the
macro body, in place of the core grid's, and joins them to the M4 pins and
to the M6 straps. The sequencer sets 1.35 um, so six pairs stand over the
queue. The tile leaves it unset and keeps its grid.

4.4 Run table
-------------

``runs/signoff.csv`` had no row for any level. The third run, with
``--record``, wrote the 13 main figures of mem_seq, against which later runs
are held within 2%.

4.5 Before and after
--------------------

The figures of the first and second runs are compared below.

==========================  ==============  ==============
Figure                      First run       Second run
==========================  ==============  ==============
Unlisted unread inputs      1               0
Ports without a buffer      2               0
IR drop VDD, M7 feed        1.58%           1.01%
IR drop VSS, M7 feed        1.69%           0.90%
Setup WNS, func SS          +28.7 ps        +15.8 ps
Hold WNS, FF                +6.3 ps         +6.4 ps
Cell area (no taps, fill)   1038.7 um2      1039.7 um2
==========================  ==============  ==============

The setup loss of 13 ps came with the new placement and sits on the same
clock gate enable path.

5 Open and unchecked
====================

No miss is left in the pending list. The following were not checked or
rest on estimates:

- Paths through the queue, its power and the IR drop rest on the kit's
  typical-only fakeregfile views and are estimates.
- The DRC deck ran on 36 of the die's 84 windows.
- LVS took the queue as a black box with its LEF pins.
- Crossings were not searched in shift mode.
- The project's own scan shift simulation, four-state run and VT share
  check were not run on this layout.
- No timing views (LEF, Liberty) of the partition were written.
- Setup at SS has 15.8 ps left. Hold at FF has 6.4 ps, against the 4 to
  6 ps that flat timing of a block inside its top has cost elsewhere.

6 Outline at the utilization target
===================================

The utilization target is 54% of the core minus the macro. The routed
standard-cell area, taps, port, hold and clock tree buffers included and
fill and decap excluded, is 1067.3 um2 (1039.7 um2 of cells and 27.6 um2 of
taps). The placed outline gives 14.7% against that definition.

The area at the target follows from the measured cell area::

    free core = 1067.3 / 0.54       = 1976.5 um2
    core      = 1976.5 + 8.36 x 33.6 = 1976.5 + 280.9 = 2257.4 um2

At the present core width of 118.908 um this is a core of 18.98 um, or 71
rows (19.17 um). The queue is 33.6 um tall in R0 or MY, the orientations
that the floorplan checks allow, so it does not fit.

The smallest core that holds the queue upright is 125 rows tall (33.75 um),
since the macro ends 33.618 um above the core's south edge. Its width is
2257.4 / 33.75 = 66.89 um, or 1,239 sites (66.906 um), which gives 53.98%.
The die is then 67.986 x 34.290 um. The 74 south pins end at x = 46.2 um
and the 56 north pins need 26.9 um at their pitch of 0.48 um, so both rows
fit. Four straps of each net fit in the height.

The floorplan of the slice sizes the sequencer at about 130 x 64 um for the
estimate of 19,000 cells. The partition has 5,403 logic cells (7,030 placed
cells with taps and buffers), so its outline must be chosen again at RTL
freeze, either as the narrower block above or with a changed target.
