.. ===========================================================================
.. eco1_reserve.rst: gather base timing reserve before RTL freeze
.. ===========================================================================

===========================
ECO 1 timing reserve run
===========================

1 Run
=====

ECO 1 puts an 8-bit adder in front of the row registers ``read_row`` and
``write_row`` of mem_tile, adding byte 0 of the address stream to the base on
``cmd_rd_row`` or ``cmd_wr_row``. "mem_slice specification", section 8.2,
asks the base design for at least 300 ps of setup slack at the slow corner on
both adder inputs, and for free placement area beside the registers.

The base tile and a copy of its RTL with the gather base patch were each
synthesized and placed with the base settings on 4 threads. Both placed
databases were then timed at the slow corner with the functional constraints
of the tile. These hold 5% OCV derates, 27 ps of setup uncertainty and the
250 ps budget of the ``cmd_`` inputs, with ideal clocks and placement
parasitics. Row and fabric registers are scan flops (SDFHx1). The run is
repeated by ``make eco1-reserve``, which writes its reports to
``build/mem_tile_eco1``.

The byte 0 input of the adder is the output of the byte 0 mux. Its paths
start at the fabric registers (the data) and at ``cmd_rd_gather``,
``cmd_rd_addr``, ``cmd_wr_scatter`` and ``cmd_wr_addr`` (the select), and
both are judged. The row input starts at ``cmd_rd_row`` and ``cmd_wr_row``.

2 Results
=========

The worst setup slack into the row registers at the slow corner is given in
the table below for each group of startpoints.

==========================  ==========  ==========  ========
Startpoints                 Base (ps)   Patched     Limit
                                        (ps)        (ps)
==========================  ==========  ==========  ========
Fabric registers, byte 0    553.3       313.7       300 / 0
Address select ports        289.4       79.1        300 / 0
``cmd_rd_row``              465.6       298.4       300 / 0
``cmd_wr_row``              432.2       293.7       300 / 0
Whole tile                  100.8       51.4
==========================  ==========  ==========  ========

The limit is 300 ps for the base and 0 ps for the patched tile. The adder
takes 139 to 240 ps, in line with the estimate of about 240 ps in section 8.2.
The worst path of the patched tile is in the tap's write data register
(``u_tap/write_data[8]``) and not in the row logic. It moved there from
``write_data[94]`` only because the tile was placed again.

The free area was measured in a box of 20 x 20 um centred on the 16 row
registers, as given in the table below.

=========================  =========  =========
Figure                     Base       Patched
=========================  =========  =========
Row area in the box        400.0 um2  400.0 um2
Cell area in the box       178.6 um2  181.9 um2
Free area                  221.4 um2  218.1 um2
Density                    45%        45%
Logic ahead of the rows    24.5 um2   33.1 um2
=========================  =========  =========

The adders add 8.6 um2 of logic ahead of the row registers, which fits about
25 times into the free area beside them.

3 Worst paths
=============

The worst base path into the row registers starts at the write address select
and loses most of its time in the fanout of the port buffer and of the first
inverter of the decode::

    250.0  250.0 ^ input external delay
      6.8  256.8 ^ cmd_wr_addr[2] (in)
     82.3  339.1 ^ input39/Y (BUFx2_ASAP7_75t_R)        fanout 25, slew 129.6
     66.5  405.6 v _358_/Y (INVx2_ASAP7_75t_L)          fanout 21
     49.1  454.7 v _454_/Y (AO21x1_ASAP7_75t_R)
     49.6  504.4 v _459_/Y (AO222x2_ASAP7_75t_L)
     44.1  548.4 v _460_/Y (AO221x1_ASAP7_75t_L)
            548.8   data arrival time
            838.2   data required time
            289.4   slack (MET)

In the patched tile the same select ends in the carry chain of the adder::

     81.9  341.2 ^ input20/Y (BUFx2_ASAP7_75t_R)        fanout 25
     62.0  403.2 v _336_/Y (INVx2_ASAP7_75t_L)          fanout 20
     ...
     37.5  735.9 v _454_/Y (MAJx2_ASAP7_75t_L)
     23.7  759.7 v _455_/Y (XNOR2x1_ASAP7_75t_L)
            759.7   data arrival time
            838.8   data required time
             79.1   slack (MET)

4 Verdict of the first run
==========================

The reserve check fails. The byte 0 input keeps only 289.4 ps in the base,
10.6 ps under the 300 ps limit, because of the address select. Its data from
the fabric registers keeps 553.3 ps, and the row input keeps 432.2 ps. The
patched tile meets setup on both inputs, with 79.1 ps on the select path, and
the free area beside the registers is sufficient. The 312 ps that section 8.2
leaves for the port buffer, decode and row mux are exceeded on the select
path (322.5 ps including the setup time). The fanout of the ``cmd_*_addr``
port buffers is the cause. No fix has been applied in this run.

5 Fix and second run
====================

The address stream now travels the spine one-hot (commit 28cce34): the
sequencer decodes it before its issue register, and the tile's byte 0
select is a single AND-OR level with no decoder behind the port buffer. The
check was run again with ``make eco1-place eco1-reserve`` on the base tile of
that commit and the patched copy. The slack at the slow corner, before and
after the fix, is given in the table below.

==========================  ===========  ===========  ===========
Startpoints                 Base, first  Base, fixed  Patched,
                            run (ps)     (ps)         fixed (ps)
==========================  ===========  ===========  ===========
Fabric registers, byte 0    553.3        585.2        353.5
Address select ports        289.4        426.4        222.7
``cmd_rd_row``              465.6        482.0        297.8
``cmd_wr_row``              432.2        474.0        339.2
Whole tile                  100.8        103.2        23.9
==========================  ===========  ===========  ===========

The reserve is met: every adder input keeps at least 426.4 ps in the base,
and the patched tile meets setup on all paths. The free area in the box
around the row registers is 229.9 um2 in the base, against 10.0 um2 of logic
that the adders add.

6 Not checked
=============

The following were not checked by this run:

- the clock tree, which moves the ``cmd_`` budgets to the mean clock arrival
  at the port registers, and routed parasitics
- hold of the new paths at the fast corner
- the ECO itself on the frozen routed database, with its limit of 1% of moved
  instances, and its equivalence to the patched RTL
- the testbench and the reference model with the patch applied

7 Third run, one-hot write stream
=================================

The source stream of a write now travels the spine one-hot, with one copy
for each half of the tile (``cmd_wr_stream_low`` and
``cmd_wr_stream_high``), to close the tap select finding of run 18. The
change touches the tap and not the row logic, and the gather base patch
applies to it unchanged. The check was run again as run 29 with ``make
eco1-reserve ECO_THREADS=4 FLOW_THREADS=4``, which synthesized and placed
the base tile and the patched copy on 4 threads. The slack at the slow
corner is given in the table below, against the second run.

==========================  ===========  ===========  ===========  ===========
Startpoints                 Base,        Patched,     Base,        Patched,
                            second run   second run   run 29       run 29
                            (ps)         (ps)         (ps)         (ps)
==========================  ===========  ===========  ===========  ===========
Fabric registers, byte 0    585.2        353.5        533.7        337.8
Address select ports        426.4        222.7        414.2        207.2
``cmd_rd_row``              482.0        297.8        466.8        283.5
``cmd_wr_row``              474.0        339.2        471.1        346.6
Whole tile                  103.2        23.9         112.8        131.4
==========================  ===========  ===========  ===========  ===========

The reserve is met. The worst adder input keeps 414.2 ps in the base, on
the address select (``cmd_rd_addr[3]``), and the patched tile meets setup
on every path. The free area in the box around the row registers is 273.2
um2 in the base, against 10.8 um2 of logic that the adders add (16.2 um2
of row logic in the base, 27.0 um2 patched). The second run was made on
the first floorplan, and run 29 on the split floorplan, so the two columns
differ in placement as well as in the RTL.

The worst path of the whole base tile is still the tap select, now with a
fanout of 128 for each select pin and no decode behind the port buffer.
The flow's timing of the placed tile, before and after the change, is
given in the table below. The before figure is the placement that the
final tile of runs 18 and 25 was built from, timed again with the same
script and constraints.

================================  ==========================  ==========================
Figure                            Runs 18 and 25              Run 29
================================  ==========================  ==========================
Setup WNS at SS                   +40.6 ps                    +112.8 ps
Worst path                        cmd_wr_stream[0] to         cmd_wr_stream_high[6] to
                                  u_tap/write_data[187]       u_tap/write_data[204]
Buffers between the port and      5, fanouts 33, 4, 6, 37     2, fanouts 40 and 30
the tap mux                       and 23
Standard cells                    25,675 (2,857.5 um2)        23,326 (2,689.9 um2)
================================  ==========================  ==========================

The lines of the new worst path are the following::

    250.0  250.0 ^ input external delay
    105.5  355.5 ^ cmd_wr_stream_high[6] (in)               22.1 fF, slew 176.7
    140.3  495.7 ^ input74/Y (BUFx4_ASAP7_75t_R)            fanout 40
    124.6  620.3 ^ u_tap/place6763/Y (BUFx3_ASAP7_75t_R)    fanout 30
     48.7  669.0 ^ u_tap/_2257_/Y (AO22x1_ASAP7_75t_L)
     ...
            720.6   data arrival time
            833.4   data required time
            112.8   slack (MET)

Its largest item is the wire from the south edge to the north logic region,
which every ``cmd_wr_stream_high`` pin must cross.

The following were not checked by run 29: the clock tree, routing and
sign-off of the rebuilt tile, hold of the new paths at the fast corner, and
the ECO itself.
