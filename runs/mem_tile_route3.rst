.. ===========================================================================
.. mem_tile_route3.rst: repair on the routed tile, tried and dropped
.. ===========================================================================

==========================================
Run 22: repair on the routed tile (failed)
==========================================

The routed tile of run 18 misses setup by 26.5 ps on three stream outputs,
hold by 12.3 ps on 24 fabric scan inputs, and the slew limit on 195 pins,
all caused by detailed routes that are longer than their global routes in
the stream pin bands. This run tried to repair them on the routed database,
as a hook after detailed routing, and then route again.

Procedure
=========

The hook read the database of run 18 after detailed routing
(``5_2_route.odb``), extracted it with the platform's rules, read the SPEF
into both corners and the functional constraints again, and ran
``repair_design`` (slew and capacitance margins 20%) and ``repair_timing``
(setup and hold margins 10 ps) in an incremental global route. The flow's
own extraction agreed with sign-off before the repair::

    detailed route repair: before slow setup   -27.9 ps, hold     5.9 ps
    detailed route repair: before fast setup   129.2 ps, hold   -12.3 ps
    [INFO RSZ-0034] Found 250 slew violations.
    [INFO RSZ-0038] Inserted 226 buffers in 246 nets.
    [INFO RSZ-0032] Inserted 144 hold buffers.

Only the 408 new or resized cells were legalized, the others being held in
place.

First, only the 795 nets on those cells lost their wires. The detailed router
planned every one of the 321,879 guides again, with the old wires in the way,
and counted 540,177 violations at 30% of its first pass and 855,943 at 60%.
It was stopped. Second, every signal net lost its wires and the whole tile
was routed again from the updated guides: 12,467 violations after the first
pass, 1 after the 39th, and 1 h 58 min on 4 threads in all.

Result
======

The new routes took other detours in the pin bands, and the tile ended worse
than before the repair, as the table below shows (the flow's extraction, SS
setup and FF hold).

==========================  ============  ============
Figure                      Run 18        Run 22
==========================  ============  ============
Setup WNS (ps)              -27.9         -48.2
Hold WNS (ps)               -12.3         +6.6
Slew violations at SS       195           424
Capacitance violations      0             13
Router violations           1             1
==========================  ============  ============

The capacitance violations are on the repair's own wire buffers. The hook was
not kept, and the tile stays as run 18 built it.

What follows
============

A repair after routing helps only where the router keeps the wires of the
nets that did not change, and this router plans every guided net again. The
tile's next attempt repairs at global route with margins that cover the
measured detours: 195 pins went from within 320 ps at 20% margin to up to
651 ps, so slew needs about twice the estimate there, and the three stream
outputs lost about 40 ps of setup. A first try from the clock tree of run
18, with margins of 50% on slew and capacitance and 40 ps on setup (20 ps
on hold) given to the global-route hook, inserted 1,753 buffers in 1,029
nets and resized 475 cells (+2.4% area) and met setup at its margin, but
the incremental global route that follows had not ended after 55 minutes
on 3 threads and was stopped, so it gave no routed result.

Setup in run 22 was not judged by sign-off, and DRC, LVS and the rest were
not run on it.
