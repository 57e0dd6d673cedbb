.. ===========================================================================
.. make_signoff1.rst: first rebuild of the partitions by make signoff
.. ===========================================================================

==========================================
First make signoff on the partitions
==========================================

1 Run
=====

``make signoff`` was started in parts on an empty build folder at commit
38f10a4: ``make signoff-partitions`` (the sequencer on 4 threads beside the
tile on 8), then ``make signoff-verdict-mem_seq`` and
``signoff-verdict-mem_tile``. The top's part (``make signoff-top``) was
started on the final partitions (section 3). The scan, threshold voltage,
channel and utilization checks of the partitions were run by their make
targets.

The sequencer built from its RTL to GDS in 22 minutes. The tile's flow
stalled at global route. The flow's own repair there times the ports
against the clock tree's reference register, put 599 hold buffers on the
stream registers, and the incremental route after it ran for over 90
minutes on one thread in ``FastRouteCore::mazeRouteMSMD``. It was stopped,
the tile was set to skip that repair (its global-route hook repairs once,
after the SDC is read again, commit 25031b4), and the tile was rebuilt from
global route with ``make mem_tile-final FROM=route``. Global route then
took 14 minutes, detailed route about 40, and the tile ended with the known
M4 spacing violation at the check macros.

2 Results
=========

The sign-off verdicts and the own checks are listed below.

=======================  =================================================
Item                     Result
=======================  =================================================
mem_seq sign-off         first pass FAIL on ``record`` only (setup +33.6
                         ps against +15.8 ps recorded); with ``--record``
                         SIGNOFF PASS, 27 checks
mem_tile sign-off        SIGNOFF OPEN, 24 checks pass; open: slack,
                         electrical, clocks, routing
mem_tile slack           setup -26.5 ps on 3 stream outputs, -10.6 ps on
                         2 tap select endpoints; hold -12.3 ps FF on 24
                         fabric scan inputs
mem_tile electrical      195 pins over 320 ps at SS, worst 650.7 ps at a
                         stream output buffer input (output3684/A)
mem_tile clocks          one leaf pin at 128.6 ps of slew at TT (60 ps)
mem_tile IR drop         VDD 1.29%, VSS 1.08% (1.5%)
mem_tile port skew       35.0 ps at SS (44.4 ps)
scan shift               tile 3 chains and sequencer 2 chains, 0 mismatches
SLVT share               0% on both partitions
utilization              tile 30.12%, sequencer 14.70% (46% and 54%)
plain channels           tile none, sequencer 30.10 um (12 um)
=======================  =================================================

Against run 16 the tile's setup improved (-32.9 ps on 62 endpoints before)
and its hold and output slew got worse: the single repair at global route
left 24 hold misses on scan inputs and more stream output nets that
detailed routing lengthened. Both are the kind of miss that a repair on the
routed database would take, which this pass did not run.

3 Top part
==========

``make signoff-top`` wrote the partitions' views from their final databases
and built the top on them (commit deb5b8d). The clock tree stage took 28
minutes. With these views the chains put the top's registers 38 to 86 ps
after the tiles' at SS and -1 to +36 ps at FF (placement parasitics), and
hold repair met every endpoint with 764 buffers, the stream inputs included
although they were kept from repair. Setup was left at -3.0 ps on
``u_seq/op_valid``. Global route had no overflow (8.7% of the tracks) and
added 166 hold buffers. The run was stopped in the second iteration of
detailed route (3,434 violations after the first), because its sign-off
could not end within the session. The top's figures in the README come
from run 20.

4 Not run
=========

``make signoff`` did not run as one command from a clean checkout. The
top's part stopped in detailed route, so its verdicts, and the flat timing
and skew on its layout, were not run.
