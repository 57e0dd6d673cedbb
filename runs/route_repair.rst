.. ===========================================================================
.. route_repair.rst: timing repair on the routed top and tile
.. ===========================================================================

====================================
Repair on the routed top and tile
====================================

1 Stage
=======

The top of run 24 and the tile of run 18 miss hold and setup only once
extracted, so the last repair has to work on the routed database. ``make
LEVEL-repair`` does it in a flow variant of its own (``repair``), from the
base variant's ``6_final.odb`` and its extracted SPEF:

- ``eco_repair.tcl`` with the shift constraints, then again with the
  functional ones, each in a session of its own. It reads the SPEF into
  both corners, repairs hold and setup, and in the tile slew and the clock
  pins over the clock slew limit. Only the new and resized cells are
  legalized, every other cell is locked. Each session lists the cells it
  added or moved and the nets whose pins changed.
- ``eco_route.tcl`` removes the wires of those nets and of every net whose
  M1 or M2 wire crosses one of those cells, routes them globally, and drops
  the guides of every other net before detailed routing. The detailed
  router plans only the nets that have guides, so every other wire stays
  where it was.
- the flow's final report and GDS, without the clock balance hook, which
  the base variant already ran.

At the top, ``eco_clock.tcl`` also puts one buffer in front of the
sequencer's ``clk`` pin, because ``op_valid`` misses setup with the
sequencer balanced to the tiles (specification, section 3.5).

2 Top
=====

Run 26 repaired the top of run 24 (``build/mem_slice_bal``, 4 threads for
the repair, 4 and then 8 for routing). The repair's own lines, in ps at the
worst endpoint::

    eco shift before slow setup  6242.7 ps, hold   -73.4 ps
    eco shift before fast setup  6477.2 ps, hold   -67.0 ps
    [INFO RSZ-0032] Inserted 31 hold buffers.
    eco func before slow setup   -20.1 ps, hold    12.6 ps
    eco func before fast setup   174.6 ps, hold   -43.4 ps
    eco clock: BUFx2_ASAP7_75t_R      op port setup 5.3 ps, hold 34.9 ps, outputs 15.1 ps
    [INFO RSZ-0032] Inserted 142 hold buffers.
    eco func after  slow setup     5.3 ps, hold    13.8 ps
    eco func after  fast setup   177.6 ps, hold    10.1 ps

The first route kept the guides of every net and removed the wires of the
420 listed nets only. The router then planned those nets along their old
guides, which no longer reached the moved pins, and left 7 shorts on M2
after its fifth pass (366, 24, 22, 13, 7). Its first three passes visit the
whole die whatever few nets have guides, 36 minutes each on 4 threads. The
shorts lay where kept wires crossed the new cells' pins, and the router
cannot move a net that has no guide. It was stopped, and
``eco_route.tcl`` now also routes every net whose M1 or M2 wire crosses a
new or moved cell (230 more nets), after a global route of only the nets
without wires. Routed again so on 8 threads, the 650 nets were clean after
five passes (719, 31, 8, 2, 0).

The final report then gave -55.0 ps of setup at SS, hold +13.9 ps at SS
and +9.6 ps at FF. The hold repair had used the kit's HB4xp67 delay cells,
which the flow bars, on the read paths into ``u_axi.read_buffer``. Each
gave 110 to 125 ps at SS once extracted, and the paths from the AXI4-Lite
inputs through them missed setup::

    hold17888/Y (HB4xp67_ASAP7_75t_R)   119.1 ps
    hold17889/Y (HB4xp67_ASAP7_75t_R)   117.3 ps
    hold17890/Y (HB4xp67_ASAP7_75t_R)   116.4 ps
    u_axi.read_buffer[23]/D              -55.0 ps slack (axi_araddr[10])
    u_spine3.command[22]/D               -19.9 ps slack (u_seq/cmd_wr_row[1])
    op_ready                              -4.1 ps slack

The repair sessions now take the flow's list of cells that may not be used,
and the setup margin went from 5 to 20 ps. Run 28 repaired the same top so.

Run 28 (``make mem_slice-repair`` on ``build/mem_slice_bal``, commit
42b9945 with the tile's views of run 18, 8 threads) took 68 minutes: 4 and
6 minutes for the two repair sessions, 37 for routing, 13 for the final
report and GDS. Only BUFx2 cells were used for hold::

    [INFO RSZ-0032] Inserted 53 hold buffers.                       (shift)
    eco clock: BUFx2_ASAP7_75t_R in front of u_seq/clk
    [INFO RSZ-0032] Inserted 287 hold buffers.                      (func)
    eco func after  slow setup     5.3 ps, hold    13.8 ps
    eco func after  fast setup   177.6 ps, hold    10.0 ps
    eco route: 383 cells new or moved, 303 more nets cross them on M1 or M2
    eco route: 1012 nets to route, 0 listed nets no longer exist

The router was clean after four passes (994, 65, 43, 0). The repair itself
estimates the new nets by wire load (EST-0027), and the final report, on
the flow's extraction of the routed result, gave::

    slow   setup WNS     12.7 ps  TNS        0.0 ps   hold WNS     13.9 ps
    fast   setup WNS    193.1 ps  TNS        0.0 ps   hold WNS      9.4 ps

The table compares the flow's final reports at SS (setup, hold) and FF
(hold).

==========================  ========  ========  ========
Figure                      Run 24    Run 26    Run 28
==========================  ========  ========  ========
Setup WNS, SS (ps)          -2.8      -55.0     +12.7
Hold WNS, SS (ps)           +12.6     +13.9     +13.9
Hold WNS, FF (ps)           -43.4     +9.6      +9.4
New cells                   0         174       341
Nets routed again           0         650       1012
Router violations           0         0         0
==========================  ========  ========  ========

Its sign-off (``signoff run signoff/mem_slice.toml -D top=build/mem_slice_bal
-D tile=...``, 7 threads) passed 17 checks in the first 28 minutes, bench,
gatesim, equiv, mutants, crossings, electrical and macros among them, and
gave these misses before it was stopped::

    OPEN  slack        29 of 30 items passed
          fail hold/shift/FF: -0.00062 ns, scan_in[14] to u_errors.toggle_seen$_SDFF_PN0_/SI
    FAIL  parasitics   fail SS: 1 of 37782 loaded nets have no or partial parasitics: seq_wr_addr\[4\]
    FAIL  routing      fail opens: 1 of 37787 signal nets open: seq_wr_addr[4]
                       (u_seq/cmd_wr_addr[4] on M5 at 64.428 81.948 um does not reach hold17595/A)
    FAIL  lvs          6 of 7 items passed
    OPEN  ir           12.702 % VDD, 16.016 % VSS, as before

Functional setup and hold are met at SS, TT and FF, where run 24 missed
setup by 22.9 ps and hold by 43.4 ps. The one net without a wire,
``seq_wr_addr[4]``, had been added for crossing a new cell. It was routed
globally and had guides, but the database that detailed routing wrote had
no wire for it, and neither the router nor the flow's checks reported it.
``eco_route.tcl`` now routes such nets once more on their own and stops
the stage if any is still without a wire; the check found this net on run
28's database and passed its neighbour ``seq_wr_addr[5]``. Run 28's layout
was routed again so in a session of its own, which does what that step
does (1 violation after the first pass, none after the second, 49 minutes
on 8 threads). The final report gave the same slack as before. Sign-off
on that layout passes routing and parasitics, and its slack is the same::

    OPEN  slack        29 of 30 items passed
          fail hold/shift/FF: -0.00062 ns, scan_in[14] to u_errors.toggle_seen$_SDFF_PN0_/SI
    PASS  parasitics   3 of 3 items passed
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row mem_slice:routing: remove the row

The routing row was then taken out of the pending list.

The own scripts on run 28's layout gave core skew 115.7 ps at SS and 87.1
ps at FF, and flat timing, the same before and after the net was routed
again (only the parasitics check passes after it)::

    flat timing: func  SS  setup WNS    -49.3 ps  hold WNS    -37.0 ps
    flat timing: func  FF  setup WNS    148.6 ps  hold WNS    -36.1 ps
    flat timing: shift SS                         hold WNS    -39.5 ps
    flat timing: shift FF                         hold WNS    -33.8 ps

Flat timing measures the op port against the mean arrival of all 13,524
registers, which lies about 120 ps before the mean of the top's own
registers that sign-off counts from. There, the later sequencer clock that
meets sign-off's setup on ``op_valid`` costs the op port's hold at SS
(``op_data[42]`` into ``u_seq/u_fetch.in_data[42]``, -37.0 ps), and
``op_ready`` misses setup by 49.3 ps. The clock step in ``eco_clock.tcl``
therefore trades a sign-off miss for a flat one, and stays listed as such.

On that layout LVS and the timing audit (sdc, exceptions, constrained,
clocks) pass as well. The run ended ``SIGNOFF FAIL mem_slice: 24 passed;
failed: routing; open: ir, drc, slack, levels, record``: routing failed
only on the stale pending row, DRC has the same two M6.AUX.3 markers, and
IR drop stays at 12.70% and 16.02%. What was not run: any repair of the
tile that moves the wires of its pin bands.

3 Tile
======

Run 27 repaired the tile of run 18 (``build/mem_tile``, 3 threads). The
repair itself met its targets on the extracted parasitics::

    eco shift: 48 hold buffers, fast hold 3.6 -> 10.0 ps
    eco func before slow setup   -27.9 ps, hold     5.9 ps
    eco func before fast setup   129.2 ps, hold   -12.3 ps
    eco clock slew: 1 pins of clknet_3_1_0_clk_regs over 75 ps, repeater at 20.1 35.4 um
    [INFO RSZ-0034] Found 250 slew violations.
    [INFO RSZ-0039] Resized 37 instances.
    [INFO RSZ-0038] Inserted 226 buffers in 246 nets.
    [INFO RSZ-0032] Inserted 97 hold buffers.
    eco func after  slow setup    14.9 ps, hold    13.3 ps
    eco func after  fast setup   190.4 ps, hold    10.0 ps

Its routing did not converge. Global routing of the 797 listed nets first
stopped with GRT-0116 (129 overflowing edges, most in the pin bands), and
now runs with ``-allow_congestion``. With the 1,051 nets that cross the
409 new or moved cells added, the detailed router counted 17,677
violations at 80% of its first pass, against 12,853 after the whole first
pass of the tile's full route. The new buffers stand in the stream pin
bands, where the kept wires leave no tracks to route around them. The run
was stopped, and the tile stays as run 18 built it. A repair there needs
the pin bands' wires to move too, that is a full detailed route from the
repaired placement, which run 22 found slower and worse, or the margins of
the tile's own repair before routing.
