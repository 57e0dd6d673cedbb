.. ===========================================================================
.. mem_slice_route1.rst: first clock tree, route and sign-off of the top
.. ===========================================================================

==========================================
mem_slice first clock tree and route
==========================================

1 Run
=====

Runs 19 and 20 took the top from placement through its clock tree, global
and detailed routing, fill, extraction and GDS, on views of the partitions'
clock tree databases (``make mem_slice-abstracts ABSTRACT_SOURCE=4_cts``,
then ``make mem_slice-cts``, ``mem_slice-route`` and ``mem_slice-final``,
3 to 6 threads). The partitions' GDS were merged from their final
databases of runs 17 and 18. Sign-off then ran on the result with views of
those final databases, because the clock tree views put the partitions'
register clock about 45 ps later than their routed layouts do.

The clock structure of the top is built by its own scripts. Each band (the
south band and the four channels) gets a tap buffer for its registers and a
small tree under it. The tiles' clk pins are driven from a trunk in the
east side strip that branches at the midpoints between them, with
repeaters every 90 um or less. The south band's tap and the sequencer hang
on the trunk's leaf below tile 0, and each channel's tap on the leaf below
its tile, each through a delay chain. The chains are sized from three trial
chains so that the top's registers stand after the tiles' registers, by
80 ps asked at SS and 40 ps at FF, which the stream inputs' hold needs.

2 Clock tree
============

The first try (run 19) sized each chain with timing updates of its own,
which took 5 minutes a chain and 67 minutes for the stage. Hold repair then
put 7,366 buffers on the stream inputs and the side strips could no longer
hold the port buffers::

    [INFO RSZ-0032] Inserted 7366 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The 8,192 stream inputs miss hold at FF by a few picoseconds each: their
input delay counts from the top's registers, while the tile's registers
sit 500 ps behind a clock path that takes the full 5% derate. Their nets
are now kept from repair, so their hold shows in sign-off, and the chains
that time no pin of another are tried together. The stage then took 28
minutes. The balance that the script reports at the end of the stage, with
placement parasitics, is given below (run 20).

================  ===========  ===========
Group             SS (ps)      FF (ps)
================  ===========  ===========
tile registers    765.7        550.5
sequencer         816.7        552.0
south band        871.2        581.4
channel 0 to 3    824.5-874.3  558.4-585.4
ctl_clk           848.9        552.8
================  ===========  ===========

3 Route and final
=================

Global route had no overflow and used 8.7% of the tracks, 4.1% on M7.
Repair at global route added 266 hold buffers. Detailed route took 56
minutes on 6 threads and ended with no violation. The final stage wrote
the GDS with both partitions merged.

4 Sign-off
==========

``signoff run signoff/mem_slice.toml -D top=build/mem_slice_dev2`` judged
the layout with the final partitions' views, and ``make check-skew
check-flat-timing`` read the final netlists and parasitics of all three
levels (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` naming this build). The
figures are in the table below.

=========================  ====================================  ==========
Item                       Run 20                                Limit
=========================  ====================================  ==========
routing                    pass, no router marker
DRC, LVS                   not finished when this record was
                           written
bench, gatesim, equiv      pass
scan shift (own script)    16 chains, 0 mismatches
setup, func, SS            -60.6 ps, op_data[30] into u_seq,     0
                           286 endpoints
hold, func, FF             -90.4 ps, error counters into the     0
                           AXI4-Lite read buffer (clk to
                           ctl_clk), 135 endpoints
output hold, func, FF      -35.1 ps, 554 stream outputs          0
IR drop                    VDD 12.7%, VSS 15.9%                  1.5%
core skew (own script)     248.2 ps SS, 170.5 ps FF              100 ps
flat, func, SS (own)       setup -88.7 ps (rst_n synchronizer    0
                           to op_ready), hold -88.9 ps
flat, func, FF (own)       hold -90.7 ps, TNS -46,281 ps         0
flat, shift, SS (own)      hold -232.1 ps (rst_n into its        0
                           synchronizer, scan_in[14])
flat, shift, FF (own)      hold -164.3 ps, TNS -34,519 ps        0
=========================  ====================================  ==========

The skew script gives the causes. After routing, the long chains were
slower than their placement estimate, as the tile's had been: ctl_clk
registers arrive at 993 ps at SS, 140 ps after the top's clk registers (850
ps on average), which makes the hold misses between the error counters and
the AXI4-Lite read buffer. The trunk reaches the tiles 37 ps apart (tile 3
at 674.6 ps, tile 0 at 711.3 ps), and the top's registers spread over 111
ps. The op port misses setup because its budget counts from the top's
registers, at 850.5 ps on average after routing, while the sequencer's
registers that capture it are at 773.3 ps.

The sign-off's timing audit, which gives the sdc, exceptions, constrained
and clocks checks, did not finish within its 60-minute time-out on the top,
so those four checks were not judged. Its log ends after the Liberty files
and the database are read, while the slack check, which reads the same
files, finished in 12 minutes.

IR drop is highest in the side strips beside the tiles' pin bands (30 to
50 mV on average), which get current only along their M5 straps from the
M6 ties beside the macro bands, and on VSS in channels 1 and 2 (112 mV at a
clock buffer), where VDD stays under 7 mV. A VSS tie between the channels'
M6 straps and M7 is probably missing there. Neither was looked into further
in this run.

5 Open
======

The next pass sizes the chains again after global route with its
parasitics, as the tile's hook does for its leaves, balances the trunk's
branches on the same parasitics, and asks for a smaller offset at SS. The
grid needs M6 ties beside the pin bands and a check of the VSS ties in the
channels. The misses stand in ``signoff/pending``.

.. image:: mem_slice_routed.png
   :height: 320
