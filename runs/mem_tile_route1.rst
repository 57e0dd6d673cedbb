.. ===========================================================================
.. mem_tile_route1.rst: first detailed route and sign-off of the tile
.. ===========================================================================

==================================
mem_tile first detailed route
==================================

1 Run
=====

The tile of run 11 (split floorplan, clock tree of run 13) was taken through
detailed route and the flow's final stage with ``make mem_tile-route
mem_tile-final FLOW_THREADS=8`` at commit eb1bd59, and ``signoff run
signoff/mem_tile.toml`` judged it (run 14). Global route had no overflow.
Detailed route took 34.5 minutes on 8 threads and left one violation, an M4
spacing between the pin ``check_out[0]`` of bank B's check macro and bank A's
check macro below it, where the two abut.

Sign-off failed on function, clocks and timing, as listed in the table below.
DRC, LVS, antennas, crossings, the power grid and the structure checks passed.

==========================  =================================  ==========================================
Check                       Result                             Cause
==========================  =================================  ==========================================
gatesim                     12 of 24 runs fail on the final    four SRAM clock pins hung on leaves behind
                            netlist (tile 0 stream 5 reads     the tap and read clock gates
                            zero in bits 128 to 255)
equiv                       4 of 706 macro inputs differ       the same four clock pins
setup, func, SS             -29.2 ps, 121 endpoints            ``cmd_wr_stream`` to ``u_tap/write_data``
hold, FF                    -1.5 ps, 3 endpoints               stream inputs to fabric registers
port skew, SS               50.9 ps against 44.4 ps            leaves of the south-east quarter 40 to 50
                                                               ps late, the tap gate's leaves 30 ps early
clock slew, TT              140 ps at one register             one long leaf net (limit 60 ps)
slew, SS                    113 pins over 320 ps, worst 475    stream output nets lengthened by detailed
                                                               routing
routing                     1 M4 spacing violation             abutting check macros
power, ir                   not run                            the workload fails on the final netlist
==========================  =================================  ==========================================

2 Diagnosis
===========

**Macro clocks.** post_cts.tcl hangs each SRAM clock pin on a copy of the
leaf buffer nearest to it. It chose among all leaves that drive register
clock pins, so four macros were clocked from leaves below the tap and read
clock gates and only saw edges while those gates were open. The bench on the
final netlist read zero from the high data macros. Only leaves reached from
the macro's own clock net through buffers now qualify.

**Port budget reference.** The SDC written by the flow at the clock tree
fixes the register whose arrival stands for the mean (``-reference_pin``).
After routing that register arrived 25 ps after the new mean, so the flow's
own repair at global route saw +4 ps where sign-off, which reads the SDC
afresh, saw -29 ps.

**Leaf spread.** Measured with global-route parasitics on the same database,
the tap gate's leaves arrive 34 ps before the mean and the leaves of the
south-east quarter up to 31 ps after it, the same pattern as sign-off found
after extraction (``leaves_grt`` probe on ``5_1_grt.odb``). The clock tree
estimate after CTS had shown neither.

3 Fix
=====

A global-route hook (post_global_route.tcl) now reads the committed SDC
again on global-route parasitics, so that the port budgets refer to the
routed mean, and repairs setup and hold before detailed route. Repair keeps
20% of slew and capacitance in hand (SLEW_MARGIN, CAP_MARGIN) and 10 ps of
setup slack.

Three ways of balancing the leaves were tried, as listed below.

==================================  ==========================================  =============================
Attempt                             Result                                      Kept
==================================  ==========================================  =============================
after detailed route, on            setup met in the flow's view (+1.8 ps),     no
extracted wires (copy of run 14)    but the incremental global route of 5,528
                                    changed nets had not ended after 25 min
at global route, every early leaf   64 delay buffers, 523 hold buffers in the   no
delayed                             pin bands, full global route again: 850
                                    tracks of overflow, the stage stopped
at global route, only leaves        see "mem_tile second detailed route"        yes
behind clock gates delayed
==================================  ==========================================  =============================

Delaying the stream registers' own leaves moves their hold checks against
inputs that arrive at the mean, which the hold repair answers with buffers
in the densest part of the tile. The stream registers' leaves therefore keep
their timing, and the port skew of the late south-east quarter is not
repaired by these delays.
