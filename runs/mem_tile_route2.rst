.. ===========================================================================
.. mem_tile_route2.rst: second detailed route and sign-off of the tile
.. ===========================================================================

=================================
mem_tile second detailed route
=================================

1 Run
=====

Run 16 rebuilt the tile from its clock tree with the fixes of "mem_tile
first detailed route": SRAM clocks on leaves of their own net, the SDC read
again at global route, 33 delay buffers ahead of the early leaves behind the
tap and read clock gates, repair with 10 ps of setup margin and 20% of slew
and capacitance margin (``make mem_tile-route FROM=route mem_tile-final
FLOW_THREADS=8``). The global-route hook took 166 s and added 139 hold
buffers. Detailed route took about 40 minutes on 8 threads and left the same
single M4 spacing violation between the stacked check macros. The
instances and nets that insert_buffer had named alike (``leaf_delayN``) were
renamed in the routed database before the final stage, because Yosys
refuses a netlist in which a cell and a net share a name. The hook now
names them apart.

2 Sign-off
==========

``signoff run signoff/mem_tile.toml`` gives the figures in the table below,
against run 14.

===========================  ===================  ===================  ==============
Item                         Run 14               Run 16               Limit
===========================  ===================  ===================  ==============
gatesim                      12 of 24 runs fail   pass                 pass
equiv, rtl                   4 macro clocks       pass                 pass
setup, func, SS              -29.2 ps, 121 ends   -32.9 ps, 62 ends    0
hold, FF                     -1.5 ps              +0.25 ps             0
port skew, SS                50.9 ps              35.6 ps              44.4 ps
clock skew                   not reported         63.4 ps
clock latency, SS            324.1 ps             346.2 ps
clock slew, TT               140 ps, 1 pin        135.8 ps, 1 pin      60 ps
slew, SS                     113 pins, 475 ps     119 pins, 517 ps     320 ps
IR drop                      not run              1.17% (8.2 mV)       1.5%
power (workload)             not run              67.6 mW
DRC                          0 judged             0 judged             0
router violations            1                    1                    0
cell area (sign-off)         3,453.6 um2          3,449.3 um2
===========================  ===================  ===================  ==============

The delays brought the tap gate's leaves from 30 to 35 ps early to between 1
and 17 ps early, and the port skew within its limit. The tap select still
misses, now by 32.9 ps: its path is 575 ps from the port, of which 245 ps
are the buffer tree that carries ``cmd_wr_stream`` across the macro band to
the north half, against the 612 ps that the 250 ps port budget leaves. The
slew misses are at the inputs of stream output buffers, whose nets grew in
detailed routing beyond what repair at global route saw, margin included.

3 Open
======

The four misses stand in signoff/pending with these figures. The tap select
needs either a later capture clock on the tap's leaves (its write path to
the SRAMs keeps about 170 ps) or a separate select tree for each half, and
the output slews a repair on extracted parasitics. Neither was run in this
pass.

.. image:: mem_tile_routed.png
   :height: 320
