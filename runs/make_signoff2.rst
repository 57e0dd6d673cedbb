.. ===========================================================================
.. make_signoff2.rst: make signoff from a clean checkout
.. ===========================================================================

=====================================
make signoff from a clean checkout
=====================================

1 Run
=====

Run 25 is one ``make signoff SIGNOFF_THREADS=8`` in a fresh clone of commit
74da473, with a build folder of its own. It built the sequencer (4 threads)
beside the tile (8 threads), then signed off the partitions (4 threads)
while the top was built on views of their final databases, and then ran
the top's sign-off beside the own checks, the flat timing and the skew
script. The top's repair after routing (``route_repair.rst``) came into
``make signoff`` later, at commit ae8a934, so this run has the top of the
flow before it, as run 24 had.

The run's stages took the times below.

==============================  ============  ==========
Step                            Threads       Minutes
==============================  ============  ==========
mem_seq, RTL to GDS             4             30
mem_tile, RTL to GDS            8             126
mem_seq sign-off                4             23
mem_tile sign-off               4             36
partition views, 3 corners      8             10
mem_slice, RTL to GDS           8             146
mem_slice sign-off              8             96
own checks, flat timing, skew   2 to 4        about 30
==============================  ============  ==========

The tile's global route took 29 minutes and its detailed route 79. The
top's clock tree took 37 minutes, its detailed route 43 and its final
report with the clock balance 38. The run shared the machine with the
repair runs of ``route_repair.rst``, so these times are longer than the
run would take alone.

2 Results
=========

The summary that the run wrote, one line for each verdict, is given below::

    build mem_seq exit 0, mem_tile exit 0
    mem_seq: SIGNOFF PASS mem_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults (exit 0)
    mem_tile: SIGNOFF OPEN mem_tile (not signed off): 24 passed; open: routing, slack, clocks, electrical; ... (exit 0)
    build mem_slice exit 0
    checks: make[2]: Target 'checks' not remade because of errors. (exit 2)
    skew: make[3]: *** [tests/timing.mk:77: check-skew] Error 1 (exit 2)
    flat-timing: make[3]: *** [tests/timing.mk:68: check-flat-timing] Error 1 (exit 2)
    mem_slice: SIGNOFF OPEN mem_slice (not signed off): 25 passed; open: ir, drc, slack, levels, record; ... (exit 0)

The own checks fail only on the sequencer's plain channel (30.10 um north
of its queue, as before). Scan shift, the threshold voltage share, the
tile's channels and utilization script and the four-state run pass.

The sequencer and the tile came out as runs 17 and 18 to the last figure
(sequencer setup +33.6 ps and hold +5.0 ps, tile setup -26.5 ps and hold
-12.3 ps, the same 195 slew pins and the same M4 spacing marker), so a
clean checkout rebuilds them exactly at pinned thread counts.

The top came out as run 24. Its sign-off passes 25 checks, LVS, routing,
parasitics and the timing audit (sdc, exceptions, constrained, clocks)
among them. It gives setup -22.9 ps at SS on ``op_valid``, hold -43.4 ps at
FF and -15.6 ps at TT from the error counters to the AXI4-Lite read buffer,
IR drop 12.70% and 16.02%, and the same two M6.AUX.3 markers at (127.83,
589.02) and (127.94, 589.02) um, and has no record row. Flat timing and
skew on it::

    flat timing: func  SS  setup WNS    -19.3 ps TNS      -56.0 ps  hold WNS      6.0 ps TNS        0.0 ps
    flat timing: func  FF  setup WNS    146.8 ps TNS        0.0 ps  hold WNS    -43.7 ps TNS   -50321.8 ps
    flat timing: shift SS  setup WNS   6159.5 ps TNS        0.0 ps  hold WNS   -130.0 ps TNS     -394.7 ps
    flat timing: shift FF  setup WNS   6441.0 ps TNS        0.0 ps  hold WNS    -94.8 ps TNS   -33842.5 ps
    skew: clk     SS  registers  13524  insertion min  670.0 mean  711.9 max  783.7 ps  skew  113.7 ps

The skew script ran beside flat timing, not after it: the sub-make took
job slots from ``make -j3``. Both read the same parasitics, which make
built once, so the figures stand, and the sub-make now runs with ``-j1``
(commit d5961e0).

3 Not run
=========

The whole run took 6 h 16 min on a shared machine. The top's repair was
not part of it, and no level was recorded with ``--record``.
