.. ===========================================================================
.. seq_budgets.rst: sequencer port budgets timed on the flat slice
.. ===========================================================================

======================================
Sequencer port budgets on the flat top
======================================

1 Measurement
=============

The flat timing of the repaired top (run 28) missed setup on ``op_ready``
by 49.3 ps and hold on ``op_data`` by 37.0 ps, while every level passed its
own sign-off. The sequencer's port budgets were therefore measured on the
flat slice, with the inputs of the flat timing check: the final netlists of
the tile and the sequencer (runs 17 and 18), the top of run 24
(``mem_slice_bal``, base variant) and of its repair (run 28), and the joined
parasitics of each. An ``sta`` session read them as
``scripts/flat_timing.tcl`` does, with ``constraints/mem_slice.sdc``, and
reported at SS the worst path through each sequencer pin
(``report_checks -through u_seq/PIN``) and the mean clock arrival of each
level's registers. The session script was not kept in the repository.

The mean clock arrivals at SS are given in the table below, in ps.

==============  ===========  ===========
Registers       Run 24       Run 28
==============  ===========  ===========
All 13,524      711.9        716.7
Top, 480        779.0        780.0
mem_seq, 1,100  709.0        768.0
Tiles           705 to 714   705 to 714
==============  ===========  ===========

Run 28's repair put a buffer in front of the sequencer's clock, which moved
its registers 59 ps later (63 ps with the late derate).

2 Paths
=======

The failing ``op_ready`` path of run 28 starts at the core reset
synchronizer and reaches the reset gate through three hold buffers, the
``test_mode`` gate, a fourth hold buffer and four levels of the reset's
buffer tree::

    816.0  u_reset.u_core_sync.stage2/CLK
    871.0  stage2/QN                          (SDFHx2_ASAP7_75t_SL)
    975.1  hold17907, hold17702, hold17908
    996.0  _2423_/Y                           (AND2x2, the test_mode gate)
   1139.8  hold17909, _2424_, _2425_, _2426_, _2427_
   1180.9  _3991_/Y                           (AND2x2, the op_ready gate)
   1234.1  op_ready (out)
   1184.8  data required time
    -49.3  slack (VIOLATED)

The sequencer's own ``op_ready`` register reaches the same gate at 976.8 ps,
163 ps earlier, and keeps +106.6 ps at the port.

Inside the sequencer, ``op_valid`` ran through three buffers of its own hold
repair, an inverter, two OR4 and an AND4 into the ``op_ready`` register,
232 ps in all. That path missed the top's sign-off by 22.9 ps (run 24) and
was the reason for the later clock, which in turn cost the hold of
``op_data`` into the input register (-37.0 ps flat, run 28).

3 Figures
=========

The time outside the sequencer, counted from its mean clock arrival with
late clock arrivals throughout, is given in the table below with the old
and the new budget. Run 28's figures are given without its 63 ps of later
sequencer clock.

====================  ======  ======  ===========  ===========
Ports                 Run 24  Run 28  Old budget   New budget
                      (ps)    (ps)    (ps)         (ps)
====================  ======  ======  ===========  ===========
op_valid, op_data in  498     491     500          570
op_ready out          534     529     520          540
cmd_* out             597     628     400          630
init_done in          353     355     250          400
rst_n in              283     398     250          420
err_* out             242     241     300          300
====================  ======  ======  ===========  ===========

The op inputs are judged at the top's sign-off from the mean of the top's
own registers, 74 ps after the sequencer's, which gives 445 + 34 + 74 = 553
ps, and their new budget covers that figure. The derivation is given in
"mem_slice specification", section 5.

The same session timed the tiles' ``cmd_*`` inputs of run 28. They reach
the tile pins 212 to 222 ps after the tiles' mean clock arrival, within
their 250 ps, so the ECO 1 reserve, which counts on that budget, stands. The
tile's ``rst_n`` arrives 676 ps after it (tile 3), against 250 ps, and stays
as finding C2 left it.

4 Sequencer with the new budgets
================================

The sequencer was synthesized, placed and taken through its clock tree with
the changed RTL and the new budgets (run 31). At placement,
with ideal clocks, the worst port paths at SS were the following.

==========================  ==========
Ports                       Slack (ps)
==========================  ==========
op_valid in                 +226.6
op_data in                  +208.3
op_ready out                +144.1
init_done in                +229.4
rst_n in                    +361.1
cmd_* out                   -1.3
err_* out                   +422.6
==========================  ==========

``cmd_wr_valid`` missed by 1.3 ps because its issue register also drives an
internal load. The repair after the clock tree buffered it, and ended with
+15.0 ps of setup and +10.0 ps of hold, against +10.6 ps and +10.0 ps in the
rebuild of run 25 with the old RTL and budgets. The ``op_ready`` path is now
the input register, one OA21 and the output buffer (177.8 ps).

5 Not checked
=============

The sequencer has not been routed and signed off with the change, and the
top has not been rebuilt on it. The flat timing check and the top's
sign-off must run again once both are rebuilt. Hold of the op port was not
measured here. Since run 28 the top's registers stand 50 ps after the tiles'
at SS instead of 80 ps, which lowers the op inputs' figure by about 30 ps,
and the budgets keep the figures measured here.
