.. ===========================================================================
.. handoff.rst: hand-off views of the present layouts
.. ===========================================================================

==========================
mem_slice hand-off views
==========================

1 Run
=====

Every level's constraints source the sign-off tool's clock arrival helper
(``at_mean_arrival``), so they could not be handed off as they stand. The
hand-off SDC of each mode is therefore read on the final database and
written out again by the timer, and each view is made by ``make handoff``
("mem_slice integration notes", section 2).

1.1 Views of runs 61 to 63
--------------------------

The latest views of the base and of revision gather_base were made from
run 61's layouts, in its checkout at commit 3cf839a and later (no change to
the views), on four threads while other steps of run 61 shared the
machine::

    make -k handoff-mem_tile handoff-mem_seq handoff-mem_slice handoff-gather_base HANDOFF_THREADS=4

build/handoff/summary.log gave PASS for all four (about 13 minutes), and
every SDC read back clean. The top's GDS is 99.6 MB. The func SDC of the top
carries the bound on the path from ``ctl_rst_n`` to ``axi_bvalid`` and
``axi_rvalid`` as written by the timer::

    set_max_delay -ignore_clock_latency\
        -from [get_ports {ctl_rst_n}]\
        -to [list [get_ports {axi_bvalid}]\
               [get_ports {axi_rvalid}]] 1777.8000

Revision uncorr_flag's views were made from its layout of run 63, on the
base of run 62, which repeats run 61's, in the project's checkout at commit
5d44c66. The partitions' views of run 62 were read, as made there by
``make -k -j2 handoff-mem_tile handoff-mem_seq``::

    make handoff-uncorr_flag HANDOFF_THREADS=2

It gave PASS in 7 minutes (05:01 to 05:08), and both of its SDC files read
back clean (2 clocks, 8,344 inputs, 8,251 outputs). Its GDS is 100.7 MB,
and its func SDC carries the same bound.

The views were not compared with flat timing or run through sign-off.

1.2 Views of run 58 (run 60)
----------------------------

These views were made from the base and both revisions of run 58, one
``make signoff`` from a clean checkout of commit 570e266, in that checkout
once brought to commit d0b12fb (which changes no view), on four threads
with no other run on the machine::

    make handoff HANDOFF_THREADS=4

It took 14 minutes (07:43 to 07:57). build/handoff/summary.log gave PASS for
mem_tile, mem_seq, mem_slice, gather_base and uncorr_flag, each from its
folder of run 58's results, and every one of the ten SDC files read back
clean in a fresh OpenSTA session with the same clock and port counts as in
run 57 below. The top's GDS is 99.5 MB, and ECO 2's 100.3 MB. The views were
not compared with flat timing or run through sign-off.

1.3 Release views (run 57)
--------------------------

These views were made from the base of run 53 (the release run of
commit 416beb8) and the revisions of run 56 (commit 6311c66), on four
threads, in the checkout of commit 6311c66::

    make handoff HANDOFF_THREADS=4 HANDOFF_BUILD=REV/build TOP_HOME=REV2/build/mem_slice

with REV the folder whose mem_tile results hold run 53's repaired tile and
run 56's ECO 1, and REV2 the one whose top results hold run 53's repaired
top and run 56's ECO 2. It took 15 minutes (00:59 to 01:14) while two
sign-off runs shared the machine, and build/handoff/summary.log ended with::

    handoff mem_tile: PASS, views of REV/build/mem_tile/results/asap7/mem_tile/repair in build/handoff/mem_tile
    handoff mem_seq: PASS, views of REV/build/mem_seq/results/asap7/mem_seq/base in build/handoff/mem_seq
    handoff mem_slice: PASS, views of REV2/build/mem_slice/results/asap7/mem_slice/repair in build/handoff/mem_slice
    handoff gather_base: PASS, views of REV/build/mem_tile/results/asap7/mem_tile/gather_base in build/handoff/gather_base/mem_tile
    handoff uncorr_flag: PASS, views of REV2/build/mem_slice/results/asap7/mem_slice/uncorr_flag in build/handoff/uncorr_flag/mem_slice

Every SDC read back clean in a fresh OpenSTA session::

    handoff-check: PASS .../mem_tile/mem_tile_func.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../mem_tile/mem_tile_shift.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../mem_seq/mem_seq_func.sdc (1 clocks, 72 inputs, 63 outputs)
    handoff-check: PASS .../mem_seq/mem_seq_shift.sdc (1 clocks, 72 inputs, 63 outputs)
    handoff-check: PASS .../mem_slice/mem_slice_func.sdc (2 clocks, 8344 inputs, 8251 outputs)
    handoff-check: PASS .../mem_slice/mem_slice_shift.sdc (2 clocks, 8344 inputs, 8251 outputs)
    handoff-check: PASS .../gather_base/mem_tile/mem_tile_func.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../gather_base/mem_tile/mem_tile_shift.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../uncorr_flag/mem_slice/mem_slice_func.sdc (2 clocks, 8344 inputs, 8251 outputs)
    handoff-check: PASS .../uncorr_flag/mem_slice/mem_slice_shift.sdc (2 clocks, 8344 inputs, 8251 outputs)

Each folder holds the GDS, LEF, netlist, one SPEF, Liberty at SS, TT and FF
and the SDC of both modes; no SDC holds a ``source`` line. The top's GDS
is 99.5 MB, and ECO 2's 100.3 MB. The views were not compared with flat
timing or run through sign-off.

1.4 First run (runs 25 and 28)
------------------------------

The first run took the final databases of the partitions from run 25 and
the repaired top of run 28, at commit 066fce8, on two threads::

    make handoff HANDOFF_BUILD=BUILD TOP_HOME=BUILD/mem_slice_bal

with BUILD the build folder that holds them. It took 23 minutes, 10 on
the tile, 3 on the sequencer and 10 on the top, and ended with these lines in
build/handoff/summary.log::

    handoff mem_tile: PASS, views of BUILD/mem_tile/results/asap7/mem_tile/base in build/handoff/mem_tile
    handoff mem_seq: PASS, views of BUILD/mem_seq/results/asap7/mem_seq/base in build/handoff/mem_seq
    handoff mem_slice: PASS, views of BUILD/mem_slice_bal/results/asap7/mem_slice/repair in build/handoff/mem_slice
    handoff gather_base: FAIL, no routed database with its SPEF, GDS and netlist in BUILD/mem_tile/results/asap7/mem_tile/gather_base
    handoff uncorr_flag: FAIL, no routed database with its SPEF, GDS and netlist in BUILD/mem_slice_bal/results/asap7/mem_slice/uncorr_flag

1.5 Rebuilt layouts (runs 34 to 44)
-----------------------------------

The views were built again from the rebuilt layouts, each level and
revision by its own target on two or three threads: the sequencer of run 37
(``make handoff-mem_seq``), the repaired tile of run 34 and ECO 1 of run 41
(``make handoff-mem_tile handoff-gather_base``, 12 minutes), and the
repaired top of run 39 and ECO 2 of run 44 (``make handoff-mem_slice
handoff-uncorr_flag``, 20 minutes). The top's views of run 39 do not have
the stream input sizing of finding L11, and ECO 2's layout misses setup at
SS (runs.rst, note 44). build/handoff/summary.log ended with::

    handoff mem_seq: PASS, views of build/mem_seq/results/asap7/mem_seq/base in build/handoff/mem_seq
    handoff mem_tile: PASS, views of build/mem_tile/results/asap7/mem_tile/repair in build/handoff/mem_tile
    handoff gather_base: PASS, views of build/mem_tile/results/asap7/mem_tile/gather_base in build/handoff/gather_base/mem_tile
    handoff mem_slice: PASS, views of build/mem_slice/results/asap7/mem_slice/repair in build/handoff/mem_slice
    handoff uncorr_flag: PASS, views of build/mem_slice/results/asap7/mem_slice/uncorr_flag in build/handoff/uncorr_flag/mem_slice

and the read-back of the SDC files with::

    handoff-check: PASS .../mem_tile/mem_tile_func.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../gather_base/mem_tile/mem_tile_func.sdc (1 clocks, 2121 inputs, 2062 outputs)
    handoff-check: PASS .../mem_seq/mem_seq_func.sdc (1 clocks, 72 inputs, 63 outputs)
    handoff-check: PASS .../mem_slice/mem_slice_func.sdc (2 clocks, 8344 inputs, 8251 outputs)
    handoff-check: PASS .../uncorr_flag/mem_slice/mem_slice_func.sdc (2 clocks, 8344 inputs, 8251 outputs)

Each shift-mode SDC read back alike. The results below are those of the
first run on runs 25 and 28.

2 Results
=========

The read-back of each SDC in a fresh OpenSTA session on the hand-off netlist
gave the lines below, with no warning and no ``source`` line::

    handoff-check: PASS .../mem_tile/mem_tile_func.sdc (1 clocks, 2108 inputs, 2062 outputs)
    handoff-check: PASS .../mem_tile/mem_tile_shift.sdc (1 clocks, 2108 inputs, 2062 outputs)
    handoff-check: PASS .../mem_seq/mem_seq_func.sdc (1 clocks, 72 inputs, 58 outputs)
    handoff-check: PASS .../mem_seq/mem_seq_shift.sdc (1 clocks, 72 inputs, 58 outputs)
    handoff-check: PASS .../mem_slice/mem_slice_func.sdc (2 clocks, 8344 inputs, 8251 outputs)
    handoff-check: PASS .../mem_slice/mem_slice_shift.sdc (2 clocks, 8344 inputs, 8251 outputs)

The constraints before and after are compared in the table below.

=============================  ==============================  ==============================
Item                           Project SDC                     Hand-off SDC
=============================  ==============================  ==============================
Files sourced                  /opt/signoff/sdc.tcl, and the   none
                               level's base SDC
Port budget reference          computed when read              -reference_pin, one register
                                                               per clock and mode
Reference at the top (func)    n/a                             u_spine1.error[3] (clk),
                                                               u_axi.read_buffer[18] (ctl_clk)
Reads in OpenSTA alone         needs the helper                yes, no warning
=============================  ==============================  ==============================

The SS model of the tile equals the view that the top of run 28 was built
on, line for line, apart from the library's name. The SS, TT and FF models
differ as they should, for instance 305, 226 and 182 ps for the sequencer's
clock to ``op_ready`` at the smallest load. Extraction left drivers without
parasitics only where no wire is drawn: 87 in the sequencer, 62 in the
tile (37 clock-tree dummy loads and 16 check-macro outputs that nothing
reads) and 53 in the top, which were not listed.

The scan shift check (``make check-scan-mem_slice``) ran on the same
databases and passed, with the chain lengths given in "mem_slice integration
notes", section 9.

3 Bad inputs
============

The read-back was seen to fail on two bad inputs::

    make handoff-check HANDOFF_CHECK_DESIGN=mem_tile HANDOFF_CHECK_SDC=constraints/mem_tile_func.sdc
    handoff-check: constraints/mem_tile_func.sdc line 5 sources a file: source constraints/mem_tile.sdc
    handoff-check: FAIL constraints/mem_tile_func.sdc

    make handoff-check HANDOFF_CHECK_DESIGN=mem_seq HANDOFF_CHECK_SDC=tests/cases/handoff_unknown_port.sdc
    Warning 366: handoff_unknown_port.sdc line 9, port 'op_strobe' not found.
    handoff-check: tests/cases/handoff_unknown_port.sdc gives 1 warnings
    handoff-check: FAIL tests/cases/handoff_unknown_port.sdc

Both ended with exit status 2 from make.

4 Open
======

In the first run both revisions failed, since neither ECO had a routed
database. Both are handed off from the rebuilt layouts. The
platform has one extraction rule set, so one SPEF was delivered and SPEF
for the slow and fast wire corners is missing. The hand-off SDC files were
not run through sign-off, the models were not compared with flat timing,
and the LEF was not compared with the GDS, which are the flow's own copies
that sign-off's DRC and LVS judged in runs 25 and 28. For the rebuilt
layouts sign-off's LVS passed in runs 34, 37, 39, 41, 44 and 53, and its
DRC deck found no marker in any of them.
