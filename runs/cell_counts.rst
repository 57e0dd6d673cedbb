.. ===========================================================================
.. cell_counts.rst: cell counts of each level at first synthesis
.. ===========================================================================

=========================
Cell counts at synthesis
=========================

1 Counts
========

Each level was synthesized at full size by its flow (``make LEVEL-synth``,
Yosys with the ASAP7 LVT and RVT cells, no ABC, hierarchy kept above 1,000
gate equivalents). The counts after synthesis are given in the table below,
against the plan's estimates and the specification's ceilings.

=========  ===========  ==========  ========  =======  ===========  ========
Level      Cells        Area (um2)  Flops     Clock    Estimate     Ceiling
                                              gates
=========  ===========  ==========  ========  =======  ===========  ========
mem_tile   16,700       2,145       2,980     3        20,000       40,000
mem_seq    5,916        812         1,099     25       19,000       38,000
mem_slice  2,585        n/a         597       7        9,000        18,000
=========  ===========  ==========  ========  =======  ===========  ========

Macros are not counted: six per tile and the queue in the sequencer. The
tile grows to 21,402 cells at placement, with the port, fanout and timing
buffers. The top's count leaves out its 16,589 stream and control port
buffers, which the flow adds at placement, and the 229 buffers of synthesis
are included.

2 Sequencer size
================

Trial synthesis of the sequencer gave about 2,500 cells with 6 address
generators, 3,200 with 8 and 4,400 with 12, before scan and buffering.
NUM_AGEN was set to 12, the count that brings the sequencer nearest its
estimate. It stays at about a third of the estimate, because a generator
holds only its pattern registers, two 8-bit row adders and its counters, and
the queue is a macro.

3 Top size
==========

The top's own logic is the AXI4-Lite slave and register map, eight 16-bit
error counters with their logs, the conflict and late counters, the
initialization, the reset synchronizers, and the four spine and error return
stages of 64 flops each. It comes to 2,585 cells, under a third of the
estimate, and nothing is added to reach the estimate.
