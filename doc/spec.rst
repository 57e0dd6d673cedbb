.. ===========================================================================
.. spec.rst: mem_slice specification, floorplan and clocking
.. ===========================================================================

=======================
mem_slice specification
=======================

1 Design
========

mem_slice is one memory slice of a deterministic streaming inference
accelerator, built in ASAP7 and closed at 1.125 GHz. The chip holds 320
slices, about 20 MB of SRAM in all. The compiler fixes each SRAM access to a
cycle. Nothing in the slice arbitrates, and each latency given here is a fixed
number of cycles.

The slice stores 64 KB in SRAM, and each 32-bit word carries a SEC-DED code.
Four bank tiles each serve one 32-byte superlane of the chip's stream fabric,
which carries four 256-bit streams east and four west through each tile. In
each cycle a tile can read one 256-bit row onto any stream and write one row
from any stream, in different banks. The sequencer takes decoded operations
from the instruction control unit, queues them and issues them on their
scheduled cycles to all four tiles at once. The top holds the AXI4-Lite
control port, the error counters, the power-on initialization and the command
spine that carries commands north to the tiles.

The block is built in two levels. The tiles and the sequencer are hardened
partitions placed in the top, as listed in the table below.

=========  ==================  ====================================
Level      Instances           Contents
=========  ==================  ====================================
mem_tile   u_tile0 to u_tile3  4 fakeram_256x128, 2 fakeram_256x64
mem_seq    u_seq               1 fakeregfile_128x64
mem_slice  top                 the five partitions
=========  ==================  ====================================

The slice thus contains 25 macros, which are 16 data macros, 8 check macros
and the operation queue.

The ports, operations, registers and reset behavior of all levels are
specified in "mem_slice ports and registers". This document gives the
architecture, clocking, floorplan and power plan behind them.

2 Targets
=========

The targets below are the specification's limits. Timing is met at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and hold also at the
fast corner. Port budgets count from the mean clock arrival at the port
registers.

========================  ====================================================
Item                      Target
========================  ====================================================
Core clock clk            1.125 GHz (0.8889 ns)
Control clock ctl_clk     562.5 MHz (1.7778 ns), clk divided by two
Scan shift                100 MHz (10 ns) on both clock ports
Clock uncertainty         27 ps setup, 8 ps hold
Core clock skew           at most 100 ps, as the neighbors' stream hops assume
Stream ports st_*         320 ps in, 320 ps out (abutting slices)
Operation port op_*       445 ps in and out
AXI4-Lite axi_*           890 ps in and out (ctl_clk)
Interrupt irq             800 ps out (ctl_clk)
Ports in shift mode       3 ns in and out
Port drivers and loads    BUFx2_ASAP7_75t_R drivers, 3 fF on streams and 5 fF
                          on other ports
Read latency              6 cycles from issue to data on the stream, fixed
Stream to bank            at most 5 cycles
Gather row                at its bank one cycle after the tap
Sustained bandwidth       256 bytes per cycle (bench figure bytes_per_cycle)
SLVT share                at most 28% of cells
Utilization               46% in mem_tile, 54% in mem_seq (section 6.5)
Plain channels            at most 12 um wide
Routing layers            M1 to M6 in partitions, M1 to M7 at the top
Static IR drop            3% per rail, 1.5% in each partition and 1.5% at the
                          top
Macro power               3.5 mW per fakeram_256x128, 2 mW per fakeram_256x64,
                          2.5 mW for the queue
Cells (estimate)          20,000 per tile, 19,000 in the sequencer, 9,000 in
                          the top and its 16,384 stream port buffers
========================  ====================================================

The cell counts are planning estimates, about 108,000 cells in all. The
sign-off configuration of each level sets its cell ceiling at twice the
estimate. The counts measured at the first synthesis are given in "Cell counts
at synthesis", and every level is well below its estimate.

3 Clocks, resets and test
=========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, given in the table below.

======  =========  ===========  ============================================
Mode    scan_en    test_mode    Clocks
======  =========  ===========  ============================================
func    0          0            clk at 0.8889 ns, ctl_clk at 1.7778 ns
shift   1          1            clk and ctl_clk at 10 ns
======  =========  ===========  ============================================

``clk`` clocks the tiles, the sequencer and the core side of the top.
``ctl_clk`` clocks the AXI4-Lite slave, its register file and the interrupt.
It is made outside the block by dividing ``clk`` by two, with its rising edges
aligned to those of ``clk`` at the block pins. It enters on a separate port,
which gives the AXI4-Lite and interrupt ports their clock at the boundary.
Transfers between the two domains are synchronous and are timed by STA. The
sign-off configuration for clock-domain crossings names the pair as related
clocks. A value passed from ``clk`` to ``ctl_clk`` is held for at least two
``clk`` cycles, or is sticky until it is read.

3.2 Resets
----------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is
sampled in the top by a two-stage synchronizer (``sync_2ff``) clocked by its
domain, which makes both assertion and release synchronous. All resets inside
the block are synchronous. No ASAP7 scan flop has an asynchronous reset, and
an asynchronous assertion would also send the core-reset state into
``ctl_clk`` flops untimed. The core-reset state instead reaches the control
domain as a synchronous level that STA times, and the first cycle of SLVERR
responses is fixed ("mem_slice ports and registers", section 5.3).

The partitions receive the synchronized ``rst_n`` of the top and register it
once more. Their logic therefore enters and leaves reset one cycle after the
synchronizer output in the top. To keep a port from accepting a transfer while
the logic behind it is in reset, the top gates ``op_ready`` and all AXI4-Lite
ready outputs with the synchronized reset of the domain, which leads the
partition copies by that cycle. The gate of ``op_ready`` takes the
synchronizer output on a net of its own, ahead of the ``test_mode`` hold and
of the buffer tree that distributes the core reset. On the repaired top of
run 28 that tree and its hold buffers brought the reset to the gate 325 ps
after the synchronizer's clock edge ("Sequencer port budgets on the flat
top"). In shift mode ``test_mode``
holds all synchronized resets inactive, and ``op_ready`` has no function.

``ctl_rst_n`` is the reset of the AXI4-Lite interface, which a slave must
hold at ``axi_bvalid`` and ``axi_rvalid`` low while it is asserted, and it
can be asserted between two edges. Both valids are therefore gated by the
pin itself as well as by the synchronized reset. The pin term is held
inactive by ``test_mode`` like the synchronized resets. It is the only use of
a reset pin outside the synchronizers, and its path to the two outputs is
bounded to one ``ctl_clk`` period less the 890 ps output budget.

The synchronizer latency, the minimum reset width and what each reset alone
does to each output are given in "mem_slice ports and registers", sections 1
and 6. The fabric registers have no reset, because the fabric owns their
contents.

3.3 Clock gating
----------------

Registers that hold their value for many cycles are clock-gated through the
``clock_gate`` wrapper, which places an ICGx1 cell. Its test enable is driven
by ``scan_en``, and gated registers shift in shift mode. The gated groups are
the write-data, raw-read and corrected-read registers of each tile, the error
logs, the generator state and the AXI4-Lite register file. The fabric
registers capture in each cycle and are not gated.

The enable of each gate includes the synchronized reset of its domain. With
synchronous reset, a register behind a closed gate would otherwise see no edge
during reset and keep its old value, or stay unknown after power-on.

3.4 Scan
--------

The design uses full scan with SDFH flops, stitched by location after
placement into 16 chains. Chains 0 to 11 belong to the tiles (three per tile),
12 and 13 to the sequencer, 14 to the ``clk`` domain of the top and 15 to its
``ctl_clk`` domain. No chain mixes clock domains, and no chain ends on the
first stage of a synchronizer. The scan ports (``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``) are declared in the RTL of all levels, so that the
LEF and RTL of a partition agree.

3.5 Clock distribution
----------------------

Each partition builds its own tree. At the top, the tiles' ``clk`` pins are
driven from a trunk in the east side strip, which branches at the midpoints
between them with repeaters every 90 um or less. The south band and each
channel have a tap buffer with a small tree for their registers. The south
band's tap and the sequencer's ``clk`` pin hang on the trunk's leaf below
tile 0, and each channel's tap on the leaf below its tile, each through a
delay chain. ``ctl_clk`` has its own tap in the south band behind a chain
from its port.

The chains are sized at the clock tree so that the top's registers stand
after the tiles' registers, by 50 ps at SS and 35 ps at FF, which keeps the
top's latest register within the skew limit of the tiles' earliest. On the
extracted layout, the trunk's branch buffers and the chain stages are
balanced once more by swapping each between LVT, RVT and SLVT, which leaves
every wire in place.

The top's sign-off counts the port budgets from the mean clock arrival at
the top's own registers, since the partitions' registers are hidden inside
their views. Flat timing counts from the mean over every register of the
slice, which the tiles' registers set, and so gives the stream inputs about
35 ps less hold at FF. The stream inputs' hold must therefore be judged by
flat timing. After the clock tree, a step of its own
(``flow/mem_slice/stream_inputs.tcl``, part of ``make mem_slice-cts``) gives
each stream input port buffer the smallest delay cell, from HB1xp67 to
HB4xp67, that brings the input's flat hold slack at FF to 8 ps, while its
setup slack at SS keeps 20 ps both flat and in the top's own timing. At FF
these cells add 4.9, 12.4, 20.7 and 29.8 ps over the BUFx2 that they
replace, and at SS 9.7, 31.8, 56.9 and 84.1 ps (Liberty, 2 fF load). The
flat slack at that stage is estimated from the top's timing on the
partitions' views, moved by the difference between the top's reference and
the mean clock arrival over every register of the slice. On the clock tree
of run 39 this estimate lay 46.9 ps below the flat slack of the routed top
(standard deviation 2.8 ps over the 8,192 inputs), so the step gives nearly
every input the largest cell. The repair on the routed top can also swap
the port buffers from flat timing of the routed top
(``make mem_slice-repair STREAM_HOLD=1``), but the reroute of the side
strips that this needs does not finish clean, so the flow leaves it off.

The same difference applies in shift mode to the top's own ``clk``
registers that an input port reaches through buffers alone, which are the
reset synchronizer's first stage, fed by ``rst_n`` and ``scan_in[14]``. The
shift step of the repair on the routed top gives their clock pins that
difference as extra hold uncertainty (``flow/mem_slice/input_hold.tcl``).

The sequencer's ``clk`` pin takes no added delay. Its op port inputs end in
registers at its pins (section 4.3), so the op port needs no offset between
the sequencer's clock and the top's.

4 Architecture
==============

4.1 Bank tile
-------------

A tile contains two banks (A and B), the stream tap and eight 256-bit fabric
registers, one per stream. Each bank is 256 rows of 256 bits, held in two
fakeram_256x128 data macros (bits 0 to 127 and 128 to 255) and one
fakeram_256x64 check macro.

Streams 0 to 3 flow east and streams 4 to 7 flow west. Each stream hop passes
an input port buffer, the overwrite mux and the fabric register, and leaves
through an output port buffer. The fabric register captures the incoming bits,
or the corrected read data when a read targets that stream. The tap reads the
fabric register outputs. It selects one stream (or zero) into the write-data
register, and it fans the corrected read data back to all eight overwrite
muxes. The row of a gather or scatter is taken from byte 0 of the address
stream, also at the fabric register output. The command names that stream
one-hot on ``cmd_rd_addr`` or ``cmd_wr_addr``, which are zero unless the
command is a gather or a scatter. The byte 0 select is therefore a single
AND-OR level ahead of the row register, with no decoder.

The source stream of a write also arrives one-hot, in two copies. Bits 0 to
127 of the tap take their select from ``cmd_wr_stream_low`` and bits 128 to
255 from ``cmd_wr_stream_high``, so each select pin drives the 128 mux inputs
of one logic region (section 6.2) through a single gate, and no select net
crosses the macro band.

Cycle C0 is the cycle in which a command is on the ``cmd_`` pins of the tile,
one cycle after the sequencer issues it. The pipeline is given in the table
below.

=====  ======================================  ==================================
Cycle  Read                                    Write
=====  ======================================  ==================================
C0     row from the command or from byte 0 of  tap selects the source stream (or
       the address stream, into the read row   zero) into the write-data
       register                                register, row as for reads
C1     bank select of the row, address at the  ECC encode, data and check bits at
       SRAM, read at the end of C1             the SRAM, written at the end of C1
C2     SRAM output through the bank mux and
       the syndrome logic into the raw-read
       register (256 data + 56 syndrome bits)
C3     correction and error flags into the
       corrected register
C4     corrected data through the overwrite
       mux into the destination fabric
       register, error pulses to the top
C5     read data leaves the tile on the
       destination stream
=====  ======================================  ==================================

A read and a write in one cycle always target different banks, because the
sequencer drops the write of a same-bank pair. The outcome wherever two
requests meet on one bank, row or stream is given in "mem_slice ports and
registers", section 4.2.

The kit's SRAM Liberty has only a typical view. The timing of the paths into
and out of the macros (the C1 address and data paths and the C2 read path) is
therefore an estimate at both corners. The constraints derate those instances
by 10%, as sign-off requires.

4.2 Error correction
--------------------

Each 32-bit word is protected by a Hsiao (39,32) SEC-DED code with seven check
bits. A row of eight words carries 56 check bits. Their place in the macros of
a bank is given in the table below.

========================  ================================================
Macro                     Contents
========================  ================================================
fakeram_256x128, low      data bits 0 to 127 (words 0 to 3)
fakeram_256x128, high     data bits 128 to 255 (words 4 to 7)
fakeram_256x64            bits 8w to 8w+6 hold the check bits of word w,
                          bit 8w+7 is written as zero and never read
========================  ================================================

Zero data has zero check bits, so an all-zero row is a valid codeword and the
power-on initialization leaves no ECC error. The check operation of "mem_slice
ports and registers", section 3.2, inverts chosen codeword bits after
encoding, which lets the testbench inject single and double errors.

C2 computes the syndrome of each word, and C3 corrects a single-bit error and
flags a double-bit error. The syndrome is placed in C2 because C2 holds only
the macro's clock-to-output and the bank mux, while the correction in C3
needs the rest of the cycle.

The code's parity-check matrix is given in the table below. Check bit ``ci``
is codeword bit ``32+i`` and is the XOR of the data bits of its mask. Each
data column is one of the 35 weight-3 vectors of 7 bits, in lexicographic
order of their three check-bit indices, leaving out {0,1,2}, {0,3,4} and
{1,5,6}.

=====  ============  ======================================================
Check  Mask          Data bits
=====  ============  ======================================================
c0     0x00001FFF    0 to 12
c1     0x003FE00F    0 to 3, 13 to 21
c2     0x0FC1E0F0    4 to 7, 13 to 16, 22 to 27
c3     0x71CE2311    0, 4, 8, 9, 13, 17, 18, 19, 22, 23, 24, 28, 29, 30
c4     0xB6724C22    1, 5, 10, 11, 14, 17, 20, 21, 22, 25, 26, 28, 29, 31
c5     0xDA949544    2, 6, 8, 10, 12, 15, 18, 20, 23, 25, 27, 28, 30, 31
c6     0xED291A88    3, 7, 9, 11, 12, 16, 19, 21, 24, 26, 27, 29, 30, 31
=====  ============  ======================================================

A read with at least one corrected word raises ``err_corr``,
and a read with an uncorrectable word delivers the data as stored and raises
``err_uncorr``. Both are registered pulses in C4, sent to the top with the
bank and row. They are qualified by an ungated read-valid bit that travels
with the read. A flag held in a gated register would otherwise be counted
again in each cycle that the gate stays closed.

4.3 Sequencer
-------------

The sequencer accepts 64-bit operations on the op port into a 128-entry queue,
a two-port fakeregfile_128x64. The queue read is registered, and its timing is
an estimate for the reason given in section 4.1. A prefetch register ahead of
issue holds the next operation, which lets operations with a delay of 1 issue
on consecutive cycles.

``op_valid`` and ``op_data`` go only into an input register at the
sequencer's pins, and an operation is qualified one cycle later with the
``op_ready`` it was offered with. ``op_ready`` is therefore formed after
registers, by one gate: it is the register ``ready_idle`` (room for one more
operation if none is taken at this edge), cleared when the input register
holds an offered operation and the register ``last_slot`` shows that this
operation fills the queue.

Each operation issues the number of cycles given by its delay field after the
previous one, and no earlier than five cycles after it was accepted. An
operation whose earliest cycle comes after its scheduled one is late, issues
at the earliest cycle and is counted. The exact rule is given in "mem_slice
ports and registers", section 3.3.

After a core reset the sequencer is unsynchronized and discards all operations
other than SYNC when they reach issue. The first SYNC sets the time reference.
Because each slice synchronizes ``rst_n`` by itself, the slices of a chip can
leave reset one cycle apart, and without a common reference their schedules
would stay offset from then on. The integration rule therefore requires the
instruction control unit to send SYNC to all slices in one scheduled cycle,
with all queues empty and ``op_ready`` high in each slice. Each slice then
issues SYNC five cycles after accepting it, in the same cycle as the others.

NUM_AGEN address generators each run one pattern at a time. Eight were
planned, and any number from 6 to 12 is accepted. NUM_AGEN is 12, the number
that brings the sequencer nearest its cell estimate. Trial synthesis gave
about 2,500 cells at 6 generators, 3,200 at 8 and 4,400 at 12, far below the
estimate of 19,000, because each generator holds only its pattern registers,
two 8-bit row adders and its counters. The rows of a pattern are either
two-level strided or taken from byte 0 of an address stream at each access,
and rows wrap modulo 256. Two patterns with an interval of one cycle sustain
one read and one write per cycle with either kind of row. The full bandwidth
therefore does not need two operations per cycle from the op port.

In each cycle the sequencer drives at most one read and one write command to
the spine. Competing requests are resolved by the rules in "mem_slice ports
and registers", section 3.5, and the conflict counter records them. Both
commands always carry the operation's 8-bit row field, which holds the base
for gather and scatter accesses.

The 3-bit address stream of a gather or scatter is decoded to one-hot before
the issue register, and the 8-bit field on the spine is zero for every other
access. This widens the spine by ten bits. In return no decoder stands
between the tile's port buffers and its row registers, which keeps the setup
reserve that ECO 1 needs (section 8.2).

The source stream of a write is decoded to one-hot before the issue register
as well, and each channel register of the spine holds it twice, once for each
half of the tile's data path. The channel register thus grows from 53 to 66
bits, which adds 13 flops to each channel and 52 to the spine, and the issue
register gains 5. The destination stream of a read stays a 3-bit code. The
tile registers it at its pins in C0 and decodes it only in C3, into the
one-hot overwrite registers, so it has no select tree behind its port
buffers.

4.4 Top
-------

The top contains the AXI4-Lite slave and its register file on ``ctl_clk``, and
on ``clk`` the error counters, the conflict and late counters, the power-on
initialization, the command spine and the error return. The counters and logs
are read synchronously from ``ctl_clk``. Each tile has a corrected and an
uncorrectable counter (16 bits, saturating, cleared by an AXI4-Lite write) and
a log of the last uncorrectable bank and row. ``irq`` is high while any
uncorrectable count is non-zero.

After a core reset the initialization writes zero to all 256 rows of both
banks in all tiles through the spine, which takes 512 cycles. It then sets
``init_done``, and the sequencer may issue. The initialization counter and
the mux that puts its writes on the spine are placed in channel 0, at the
root of the spine, because from the south band the sequencer's commands would
run down and back up, which cost about 100 ps on the spine path to tile 3.

The command spine is a broadcast. The issue register of the sequencer drives
one register in the channel below each tile. Each tile sees a command in the
cycle after issue, and all four superlanes act in the same cycle. The longest
spine path, to the register below tile 3, runs about 450 um on M7 over tiles 0
to 2, with repeaters in the channels. Error pulses return south through one
register per channel. Their latency is not critical, since a counted event
only has to show in its register within 16 cycles.

4.5 Latency budget
------------------

The latencies follow from the pipeline and the spine as given in the table
below.

==========  ==============================  ==============================  ======  =====
Path        From                            To                              Cycles  Limit
==========  ==============================  ==============================  ======  =====
Read        issue in cycle T                data on the stream output in    6       6
                                            T+6
Write       tap in C0                       written into the SRAM at the    2       5
                                            end of C1
Gather row  tap in C0                       at the bank in C1               1       1
==========  ==============================  ==============================  ======  =====

The read takes one cycle on the spine and five in the tile (C0 to C4), and its
data leaves in C5. This equals the limit, and the compiler also fixes the
stream hop. No stage can be added on the read path or across a tile. ECC
correction must fit in C3, and the stream hop in one cycle.

5 Partition port budgets
========================

The top's port budgets apply at the slice pins. A partition port budget is the
time that the other side of the boundary takes, counted from the mean clock
arrival at the port registers of the partition. At 0.8889 ns with 27 ps of
setup uncertainty, a path has 861.9 ps, and the budget leaves the remainder
for the partition side. The budgets are given in the table below.

=========  ====================  ======  ============================================  ======
Level      Ports                 Budget  Outside the partition                         Inside
=========  ====================  ======  ============================================  ======
mem_tile   st_* in               370 ps  320 ps outside the slice, about 50 ps         492 ps
                                         through the top's port buffer and wire
mem_tile   st_* out              370 ps  as for inputs                                 492 ps
mem_tile   cmd_* in              250 ps  clock-to-output of the channel register,      612 ps
                                         wire and a buffer
mem_tile   err_* out             250 ps  wire and setup of the channel register        612 ps
mem_tile   rst_n in              250 ps  from the top's synchronizer register          612 ps
mem_seq    op_valid, op_data in  570 ps  measured 553 ps: 445 ps outside the slice,    292 ps
                                         34 ps of port buffer and wire, 74 ps from
                                         the top's own registers to the sequencer's
mem_seq    op_ready out          540 ps  measured 534 ps: 445 ps outside the slice,    322 ps
                                         107 ps of reset gate and port buffer, less
                                         18 ps from the sequencer's registers to the
                                         slice's reference
mem_seq    cmd_* out             630 ps  measured 628 ps: hold buffers, the            232 ps
                                         initialization OR and about 450 um of
                                         repeated wire to the tile 3 channel
                                         register, and its setup
mem_seq    init_done in          400 ps  measured 355 ps from the initialization       462 ps
                                         register in channel 0
mem_seq    err_* out             300 ps  measured 242 ps to the top's counters         562 ps
mem_seq    rst_n in              420 ps  measured 398 ps through the core reset's      442 ps
                                         buffer tree and hold buffers
=========  ====================  ======  ============================================  ======

The sequencer's budgets are measured on the flat slice at SS, with the
routed partitions of runs 17 and 18 and the tops of run 24 and of its repair
(run 28), timed from the final netlists and joined parasitics as in the flat
timing check. For each port the larger figure of the two tops is given. For
an input it is the latest arrival at the sequencer's pin, less the mean clock
arrival at the sequencer's registers. For an output it is the time left in
the cycle after the sequencer's own path, found from the flat slack of the
worst path through the pin. Clock arrivals are taken late, as the timer
takes them, and the sequencer's mean is 744.5 ps in run 24. Run 28 holds
the later sequencer clock of its repair (63 ps), which is taken out of its
figures, since no such offset remains. The op inputs are judged by the top's
sign-off from the mean of the top's own registers, which stand 74 ps after
the sequencer's, and that view gives their largest figure. The two tops
differ mainly in the hold buffers of run 28's repair, 104 ps on ``rst_n``
and 36 ps on the worst ``cmd_`` path.

The first budgets of the sequencer (500, 520, 400, 250 and 250 ps) were
estimates from the plan, and the measured top missed them by up to 228 ps
on ``cmd_*``. Each level then passed alone only because the sequencer uses
little of its share, and flat timing missed on the op port. With the op
inputs registered at the pins, the sequencer's own paths through these pins
take about 130 to 180 ps, well inside every figure above.

In functional mode the scan ports of both partitions also have 250 ps, and
``scan_en`` holds the chains. In shift mode every partition port has 3 ns, as
at the top.

Sign-off times each level alone and does not check that the budgets of two
levels add up to one cycle. The flat timing check of section 9.4 times the
slice as one design from the routed netlists and parasitics of all levels,
and it is the check of these budgets and of the spine.

6 Floorplan
===========

6.1 Strip
---------

The slice is a strip 130 um wide and 704.43 um tall, 5.4 times taller than
wide. Its regions are listed from south to north in the table below, with the
lower edge of each.

============  ================  ========  ============================================
Region        Size (um)         y (um)    Contents
============  ================  ========  ============================================
South pins    130 x 2.88        0         op port buffers below the sequencer, pins
                                          of the op, AXI4-Lite, irq, clock, reset
                                          and scan ports on M4 and M5
mem_seq       65.448 x 34.29    2.880     queue, address generators and issue logic
South band    59 x 36.6         0.540     east of the sequencer: AXI4-Lite slave
                                          and registers, counters, reset
                                          synchronizers and initialization
Channel 0     130 x 7.950       37.170    spine register, error return register,
                                          repeaters
Tile 0        119.988 x 158.76  45.120    u_tile0
Channel 1     130 x 8.088       203.880   as channel 0
Tile 1        119.988 x 158.76  211.968   u_tile1
Channel 2     130 x 8.088       370.728   as channel 0
Tile 2        119.988 x 158.76  378.816   u_tile2
Channel 3     130 x 8.088       537.576   as channel 0
Tile 3        119.988 x 158.76  545.664   u_tile3
============  ================  ========  ============================================

The height is 2.88 + 34.29 + 4 x (8 + 158.76) um, rounded up to whole rows of
0.27 um, which gives 704.43 um. The flow computes it from the partitions'
views and shares the rounding among the channels. Partition origins lie on a
0.192 um grid, so that partition pins stay on the top's tracks. The
partitions sit 4.992 um inside the west edge, and the side strips beside the
tiles hold the top's stream port buffers. Each strip takes 2,048 buffers per
tile, which at 0.073 um2 for a BUFx2 fill about 149 um2 of the 790 um2 beside
a tile. The buffers are kept to the outer 2.7 um of each strip, and the
inner part carries the supply columns (section 7).

The side strips carry M7 straps tied down to M6 and M5 in every channel and
beside each tile's macro band, where the tile has no stream pins, so that no
pin band is fed from one end over more than about 38 um.

The sequencer is 65.448 x 34.29 um, its outline at the utilization target
(section 6.6). Its queue macro sits at the south-west corner, flush with the
core's west edge, and fills the core's height, so all of the logic lies east
of it. The op port, clock, reset and scan pins lie on the south edge,
starting just east of the macro, and the command, error and ``init_done`` pins
on the north edge below the spine. The generators fill the middle, and the
issue logic sits at the north edge next to the spine.

6.2 Tile
--------

The tile is 119.988 x 158.760 um, 1.32 times taller than wide. Its six macros
stand in one band 84 um tall across the middle of the tile, from y = 37.4 to
121.4 um, with a logic region below and above it. The data path is
bit-sliced: words 0 to 3 (bits 0 to 127) use only the low data macros, and
words 4 to 7 only the high ones. The south region therefore holds the fabric
registers, tap, encoder and correction of bits 0 to 127, the north region
those of bits 128 to 255, and only the row and bank control (about 40 nets)
and the check bits of the other half (about 112 nets) cross the band.

The macros of the kit have all their pins on one edge, on M4. The two low data
macros are paired back to back in the west column and the two high ones in
the east column, because the bank mux and the write data join banks A and B
bit by bit. The high pair is flipped (MX and R180), which puts its read pins
next to the north logic. The two check macros are stacked in the middle
column. The columns are listed from west to east in the table below.

==================  ==========  ============================================
Column              Width (um)  Contents
==================  ==========  ============================================
West margin         8.8         pins of data low, bank A
Low pair            2 x 16.72   data low of banks A and B, back to back
Channel 1           8.8         pins of data low B and check A
Check               16.72       check A below check B, 2 x 42 um, 0.48 um apart
Channel 2           8.8         pins of check B and data high A
High pair           2 x 16.72   data high of banks A and B, back to back
East margin         8.8         pins of data high, bank B
==================  ==========  ============================================

The band is 83.6 um of macros and about 35 um of margins and channels. The
two check macros stand ten M4 tracks apart, because the lowest read pin of
bank B's check macro lies 0.048 um above its edge, and its M4 escape broke
the spacing rule against bank A's blockage where the two abutted.

6.3 Crossing tracks
-------------------

Every stream bit has pins on both the west and the east edge, so each of the
2,048 stream nets crosses every vertical line through the tile on a
horizontal layer (M2, M4 or M6), whatever the pin plan. The horizontal
capacity of a vertical cut through a data macro column therefore bounds the
tile's height, and with it the tile's utilization.

The capacity per um of tile height is given in the table below, as the
global router counts it after blockages and the platform's layer adjustment
of 0.25. The figures were measured on the global route of the routed tile
(run 18). The router applies the adjustment to each gcell of 0.57 um and
rounds down, so M2 keeps 11 of 15 tracks, M4 9 of 12 and M6 6 of 9. M2 also
loses the tracks under the followpin rails, and M6 loses 14 of every 125
tracks to the straps. Over the macros only M6 crosses. Pin access to the
standard cells takes M2 tracks in the logic rows, which the router counts as
demand.

===========  ============  =====  ==========  =====
Rows         M2            M4     M6          All
===========  ============  =====  ==========  =====
Logic rows   14.2 to 15.3  15.6   9.6 to 9.9  40.4
Macro band   0.2           0.1    9.8         9.8
===========  ============  =====  ==========  =====

On the routed tile, 2,565 to 2,839 nets cross such a cut (cuts at x = 25.65
and 59.85 um), with 2,621 to 2,899 track crossings. The stream nets are 2,048
of them, and the rest are tap, ECC, control and clock nets. The present tile
has 74.2 um of logic rows, so a cut offers 74.2 x 40.4 + 84 x 9.8 = 3,822
tracks, of which 69% to 76% are used.

A slot carries eight stream nets. Beside the logic rows a slot of 0.256 um,
the least that holds four M6 pins, puts 31.25 nets on each um, 77% of the
capacity there before any other net. Beside the macro band a slot needs
8 / (0.8 x 9.8) = 1.02 um to stay at 80% of the M6 capacity.

At the 46% outline (124.74 um, section 6.6) the logic rows are 40.2 um tall,
and the figures of the table below follow.

==========================================  ==================================
Item                                        At 119.988 x 124.74 um
==========================================  ==================================
Capacity of a cut                           40.2 x 40.4 + 84 x 9.8 = 2,447
                                            tracks
Stream nets alone                           84% of the cut
Demand of the routed tile                   107% to 118% of the cut
Slots of 0.256 um beside the logic rows     142 (71 on each side)
Slots of 1.02 um beside the band            82
Slots that fit within 80%                   224 of 256
Band pitch that holds all 256 slots         0.704 um, 116% of the band's M6
==========================================  ==================================

No pin plan can therefore route the tile at this outline without
global-route overflow. Holding the cut at 80% needs 3,276 to 3,624 tracks,
60.7 to 69.3 um of logic rows and a tile 145.3 to 153.9 um tall, which is
35.0% to 31.8% utilization with the routed cell area of 3,560.3 um2. Even at
100% of the cut (129.0 to 135.9 um) it is 43.1% to 39.2%. The crossing
tracks thus bound the tile at about 35% with this macro band and these
stream pins. The graded slot plan (section 6.4) was run at the 46% outline
as a check of this bound, and is recorded in "mem_tile at its utilization
target", section 4.

The first floorplan had the band along the north edge and 0.5 um slots over
128 um of the edges. 152 slots then stood beside the macros, and the global
route overflowed by 52,161 tracks ("mem_tile first global route"). The split
floorplan of section 6.2 routes globally with no overflow ("mem_tile global
route, split floorplan").

6.4 Stream pins
---------------

A tile carries 2,048 stream pins on each of its west and east edges, in the
fabric's lane order. Each bit position b has a slot 0.256 um tall at the same
height on both edges. Bits 0 to 127 lie beside the south region, from y =
2.032 to 34.800 um, and bits 128 to 255 beside the north region, from y =
123.952 to 156.720 um. A slot holds the eight pins of bit b, placed as given in
the table below.

======  ================================  ================================
Edge    M4 (eastbound, pitch 0.048 um)    M6 (westbound, pitch 0.064 um)
======  ================================  ================================
West    st_e_in, streams 0 to 3           st_w_out, streams 4 to 7
East    st_e_out, streams 0 to 3          st_w_in, streams 4 to 7
======  ================================  ================================

Abutting slices therefore meet on the same layer at the same height. Four M6
pins fill the four tracks of a slot, and four M4 pins take four of its 5.3 M4
tracks. Beside the pin regions the M6 straps stop 6 um short of the tile's
edges, so that no pin lands on a strap. The top's stream pins stand at the
heights of the tile pins that they feed, and top bit 1024t + 256s + b belongs
to tile t.

For studies of shorter outlines the pin script also has a graded slot plan
(``STREAM_SLOT_PLAN=graded``), which keeps the lane order and the pin rule
above. Slots of 0.256 um fill the edge beside each logic region up to the
macro edge, and the remaining bits share the band's height at the widest even
pitch that holds them. The M6 straps then run through the band to the edges,
and the band's M6 pins take free tracks between them. A strap blocks 7 M6
tracks, so a band slot needs at least 11. At 124.74 um the plan gives 71
slots beside each logic region and 114 slots of 0.704 um beside the band. It
does not route there (section 6.3) and is not adopted. If it were, the top's
M6 ties beside the band would have to stand at the tile's own strap heights,
because the band's pins leave no wider gap.

6.5 Utilization, channels and layers
------------------------------------

Utilization is the standard-cell area over the core area minus the macro area,
measured on the final routed database. The cell area includes taps, port
buffers, hold buffers and the clock tree, and excludes fill and decap. These
buffers therefore also size the outline. A tile has about 4,100 port buffers,
and its fakeram inputs need 50 ps of hold.

Plain channels are at most 12 um wide. The channels between partitions are 8
um and the side strips 5 um. The partitions route signals and supplies on M1
to M6, and the top on M1 to M7, with the spine on M7.

6.6 Outlines at RTL freeze
--------------------------

The RTL is frozen (section 10). The outline that each partition's
utilization target gives is computed from its measured routed cell area as
core = macros + cells / target, with the core as wide as the present one for
the tile (the macro band needs 115.6 um) and as tall as the 125 rows that
hold the 33.6 um queue macro for the sequencer. The figures are given in the
table below. The tile's cell area is that of its first routed database (run
14) and the sequencer's that of run 9.

=========  ==========  ===========  ========  ==================  ====================  ===================
Level      Cells       Macros       Target    Core at target      Die at target (um)    Present die (um)
           (um2)       (um2)                  (um2)
=========  ==========  ===========  ========  ==================  ====================  ===================
mem_tile   3,560.3     7,022.4      46%       14,762.2            119.988 x 124.74      119.988 x 158.76
mem_seq    1,067.3     280.9        54%       2,257.4             68.0 x 34.29          65.448 x 34.29
=========  ==========  ===========  ========  ==================  ====================  ===================

The present outlines measure 30.2% (tile, run 14) and 54.0% (sequencer, run
29).
With the target outlines the strip would be 18 + 34.29 + 4 x (8 + 124.74)
um tall, 583.47 um in whole rows, and the block 130 x 583.47 um (75,851
um2) against 130 x 749.25 um (97,403 um2) now. Each tile would be 14,967
um2, against 19,049 um2 now.

The tile's outline at 46% does not keep the logic rows that the crossing
needs. Its two logic regions would be about 20 um tall each, 40.2 um in all,
against the 60.7 to 69.3 um that section 6.3 derives for 80% of the cut's
capacity, so no pin plan routes there. Three attempts were made: the first
floorplan (52,161 tracks of overflow), the split floorplan at this outline
(48,991) and the graded slot plan at this outline (43,427). They are
recorded in "mem_tile first global route" and "mem_tile at its utilization
target". The tile is therefore routing-limited at about 35%, and it keeps
its present outline with the target open.

The sequencer is built at its target. At the outline of the table, 67.986 x
34.29 um in whole sites, its routed cell area came out at 1,021.3 um2, because
the shorter wires needed fewer buffers, and that is 51.7% of the free core.
Its core was therefore sized again from that area, 280.9 + 1,021.3 / 0.54 =
2,172.2 um2, or 1192 sites. The die is 65.448 x 34.29 um (2,244.2 um2, 7,678
um2 before), and the routed sequencer measures 54.0% ("mem_seq at its
utilization target", run 32). Its widest plain channel is the 0.54 um strip
west of the queue.

6.7 Tile placement and repair margins
-------------------------------------

The fabric registers are placed by the timing-driven placer, inside the
logic region of their half, with the tap and the overwrite muxes. A placement
that put each fabric register at the edge where its stream leaves, beside its
output port buffer, was tried in run 33. It made every input net cross the
whole tile and every register output come back to the tap, and global route
overflowed everywhere (about 120,000 tracks after five iterations, against
about 100 with the placer's own placement, runs 34 and 35), so it was
dropped.

The repair margins are derived from the routed tile of run 18. Its 104 nets
over the slew limit at SS were stream nets that already existed at
placement, where their registers stood up to 94 um from their output pins.
Their lengths and slews are compared between stages in the table below.

======================================  ======  ===============  =====
Ratio over the 104 nets                 Median  90th percentile  Worst
======================================  ======  ===============  =====
Global route length / placed length     2.53    3.21             3.77
Routed length / placed length           1.91    2.70             3.45
Routed length / global route length     0.79    0.91             0.94
Routed slew / placement slew            2.54    3.64             4.48
Routed slew / global route slew         0.96    1.09             1.20
======================================  ======  ===============  =====

The detour thus arises between placement and global route, in the pin
bands, and detailed routing does not lengthen these nets further. Global
route already showed 100 of them over the limit, after the repair that its
hook makes before the incremental route. Over all 22,680 signal nets of run
18, the slew of a net placed shorter than 80 um rose 1.63 times from
placement to the routed tile at the 99th percentile, and that of a longer
net 3.47 times. A BUFx2 reaches the 320 ps limit at about 150 um of routed
wire, which the median detour gives at 79 um of placed length.

Hold slack was compared in the same way for every register input. Of the
inputs within 40 ps of their hold limit on the clock tree, 99% lost at most
22.3 ps by the routed tile and the worst 31.7 ps. From global route the
worst loss was 14.6 ps. The settings and the basis of each are
given in the table below.

==========================  ======  ==============================================
Setting                     Value   Basis
==========================  ======  ==============================================
Maximum wire length         80 um   150 um of routed wire for a BUFx2 at the
                                    slew limit over the median detour of 1.91
Placement slew and          50%     rise of 1.63 times for 99% of the nets under
capacitance margins                 80 um
Global route slew and       20%     rise of at most 1.20 times from global route
capacitance margins
Hold margin on the tree     10 ps   the flow's margin, because 25 ps took
                                    12,141 hold buffers and stopped at the cap
                                    of 50% of the instances (run 36)
Hold margin at global       5 ps    part of the loss of up to 14.6 ps, the rest
route                               left to the repair on the routed tile
==========================  ======  ==============================================

A register that the tree builder leaves on an inner net of the tree, one
that also drives buffers of the next level, is moved to the nearest leaf
below that net. In run 18 such a net spanned about 70 um across a pin band,
and the register on it (``u_fabric/fabric[634]``) saw 128.6 ps of clock
slew at TT against 60 ps.

7 Power
=======

Each partition has followpins on M1 and M2 and straps on M5 and M6, and its M6
straps are its power pins. The supply pins of the macros are M4 rails across
their full width, which the M5 straps over the macro band connect. The top
adds M7 straps over the whole strip and joins the partitions with M6 to M7
vias.

The drops of the two levels add. The IR-drop limit of 3% per rail is therefore
split into 1.5% for each partition and 1.5% for the top. With the macro power
of section 2, the macros draw the power given in the table below.

====================  ==========  ==========  ============
Macro                 Per tile    In slice    Total (mW)
====================  ==========  ==========  ============
fakeram_256x128       4           16          56.0
fakeram_256x64        2           8           16.0
fakeregfile_128x64                1           2.5
All macros                        25          74.5
====================  ==========  ==========  ============

A tile thus draws 18 mW of macro power in its north band alone, which sets the
M5 strap density there.

The top's own drop arises in three places, each sized in the table below.
The side strips beside a tile's pin band hold 1,024 stream port buffers of
about 0.74 uW each (sign-off's power run on the routed top, run 28), about
1.1 mA for each net, drawn along the 32.8 um band. Every M4 and M6 track of
the band carries a stream net, so no M6 strap can bring M7 down there, and
the band is fed from its two ends through vertical M5. The buffers stand in
the outer 2.7 um of each strip, about 8.4 to a row of 0.27 um, so that the
inner part holds four M5 pairs with no buffer below them. A band fed at both
ends over M5 of total width W drops I x L x R / (8 W), with R = 0.463 ohm per
square, which for four straps of 0.12 um gives about 4 mV, or 0.6%. The
north band of tile 3 has no channel above it, so an M6 pair in the 2 um
above its last slot feeds it from that end. In the channels, the last rail
below each partition lies 1 um from it, and the grid's halo around the
partitions is 0.5 um, so that the M5 straps reach that rail. The partitions
draw their current through V6 vias where the top's M7 pairs cross their M6
straps. The sequencer, 65.448 um wide with four straps of each net, gets 12
crossings of VDD and 13 of VSS on each strap at an M7 pitch of 5.248 um,
against 6 of each at 10.432 um.

====================  ===========  ===================  ==================  ===========
Place                 Current      Path                 Grid                Estimate
====================  ===========  ===================  ==================  ===========
Side strip, pin band  1.1 mA       32.8 um, both ends   4 M5 pairs          0.35-0.46%
Channel               0.7 mA       rails to M5, 5.4 um  M5 at every rail    0.12-0.21%
Sequencer             15 mA        V6 at M7 crossings   M7 at 5.248 um      0.58%
====================  ===========  ===================  ==================  ===========

The estimates are those of the placed top (flow/mem_slice/ir_estimate.tcl,
run 32), with activities that give the port buffers their sign-off power
and the partitions their sign-off power. Hold and repair buffers added
after placement raise them, by about 2.5 times in the strips of the
previous grid between its placed and its routed top.

8 Late changes
==============

8.1 Rules for a frozen design
-----------------------------

Two functional changes follow netlist freeze. The base ships without them, and
each is delivered as a separate revision of the base. An ECO keeps the
placement and clock tree frozen. It adds cells, moves at most 1% of a
partition's instances, and puts new flops on existing clock leaves and scan
chains. The frozen RTL and scripts stay as they are, so that make still
rebuilds the base database. Each ECO is a script applied to that routed
database, and its RTL and test changes are patches applied to a copy. Each
revision is proved equivalent to its patched RTL. It has a sign-off
configuration with the same limits, a table of what is frozen, and the targets
of the change.

The register addresses of both changes are reserved from the start. In the
base, 0x060 (UERR_FLAGS) and 0x064 (IRQ_MASK) read zero and ignore writes.

8.2 ECO 1, gather base
----------------------

The gather and scatter row becomes byte 0 of the address stream plus the 8-bit
base that the command already carries on ``cmd_rd_row`` and ``cmd_wr_row``,
modulo 256, in the same cycle C0. The change is in mem_tile only.

An 8-bit add takes about 240 ps in RVT at the slow corner, and about 430 ps as
a ripple of full adders. The ECO uses the faster form. The base design keeps
at least 300 ps of setup slack at the slow corner, with OCV, on both adder
inputs into the bank address registers. These are the byte-0 path, which
starts at the fabric registers and at the address select (``cmd_rd_addr``,
``cmd_wr_addr``), and the ``cmd_`` row path. A ``cmd_`` input has 612 ps
inside the tile, which leaves 312 ps for the port buffer, the byte 0 select
and the row mux. Free placement area is left beside those registers. The
reserve is checked before RTL freeze by placing and timing the base and the
patched RTL (``make eco1-reserve``).

8.3 ECO 2, uncorrectable flag
-----------------------------

The top gains a sticky uncorrectable-error flag per tile, readable at
UERR_FLAGS, and an interrupt mask bit at IRQ_MASK. The flags live in the
``clk`` domain, where the uncorrectable pulses arrive. An AXI4-Lite clear
becomes a single ``clk`` cycle pulse, and a set wins over a clear in the same
cycle. No error is then lost during a clear. The mask bit is in the control
domain and holds ``irq`` low while it is set. The fields of both registers are
given in that revision of "mem_slice ports and registers".

8.4 Revision gather_base
------------------------

The revision changes ``tile_row`` only. The OR that follows the byte 0
select in front of the read and write row registers becomes an 8-bit adder
of byte 0 and the row field, so a READ or WRITE, whose byte 0 select is
zero, keeps its row. The adders are placed in the free area beside the row
registers (section 8.2). They add no flop, so the clock tree and the three
scan chains of the tile stay as they are.

``make gather_base-copy`` copies the RTL, testbench, model and documents to
build/gather_base and applies every patch in eco/gather_base to the copy.
``make gather_base-bench`` runs the revision's testbench on it through the
sign-off configuration of the revision, and ``make gather_base-synth``
synthesizes the patched tile again for the equivalence check. That
configuration compares the ECO's layout with the base tile's final database,
which keeps its ports, clock tree, pins, pin order and outline, and holds
the instances moved to at most 1%.

The revision's bench patch adds the gather_base run (section 9.2). Its
design description lists the runs of that bench, which stays at twelve runs
because one random run carries the traffic of both seeds.

8.5 Revision uncorr_flag
------------------------

The revision changes the top's register files. ``top_errors`` gains the
four flags, each set by its tile's uncorrectable pulse after the error
return register and cleared by the existing clear toggle, and ``top_regs``
gains four bits of the clear select, the mask bit and the read and write
decode of 0x060 and 0x064. ``irq`` takes the mask at the input of its
register. The four flags are placed in the south band on the ungated
``clk`` leaf of the clear toggle's flops, and the five ``ctl_clk`` flops on
the leaves of the clear select and of the interrupt register. Each new flop
is stitched into the chain of its clock (14 or 15) next to a flop of the
same leaf.

The targets ``uncorr_flag-copy``, ``uncorr_flag-bench`` and
``uncorr_flag-synth`` work as for gather_base, and the top is synthesized
again on the base's partition views. The revision's sign-off configuration
holds the same frozen items against the repaired top's final database. The
nine new flops are its only new clock sinks, and they are listed in that
table with the reason.

The base testbench passes on the patched RTL except in its axi and random
runs, because the axi run writes ones to IRQ_MASK and expects zero back,
and the random runs read UERR_FLAGS after uncorrectable errors. The
revision's own testbench, with the uerr_flags run, passes every run.

9 Verification
==============

9.1 Model and testbench
-----------------------

A reference model of the slice is written from this specification and
"mem_slice ports and registers" before the RTL, and it has a test of its own.
The self-checking top-level testbench is written from the same documents by a
different author from that of the RTL. It tests the partitions in place, all
four tiles included. In every cycle it compares each stream output of each
tile and ``op_ready`` with the model, and in every ``ctl_clk`` cycle the
AXI4-Lite outputs and ``irq``. It also checks each latency of section 4.5 as
an exact cycle count. A run therefore covers whatever its traffic exercises,
beside the values that it checks by name.

The fakeram models of the kit OR each write into the old row, and its
fakeregfile_128x64 model is single-port, unlike its LEF and Liberty. The
project therefore writes a behavioral model of each macro behind its wrapper,
and names it for simulation and sign-off.

9.2 Testbench runs
------------------

The testbench runs and the review findings that each covers are given in the
table below. The findings are listed in "mem_slice design review". A run is
selected with ``+test=NAME``. The random run is made once with ``+seed=1
+rounds=2``, whose second round of 1,800 steps is seeded with 2, which gives
the 12 runs of the bench. In every run both AXI4-Lite valids are checked at
0 on each falling edge of ``clk`` while ``ctl_rst_n`` is low or the control
domain is in reset.

==========  ============================================================  ========
Run         Checks                                                        Findings
==========  ============================================================  ========
latency     read data exactly 6 cycles after issue in all four tiles, a   R1, R3
            row written twice read after each write, gather and scatter
            patterns with a SCATTER or GATHER issued in the same cycle,
            each tile with its own rows, a write tapping a stream that a
            read overwrites, two reads to one stream, a gather whose
            address stream carries read data, the zero bit
init        every row of both banks in every tile reads zero after        R3
            power-on, and again after a core reset that follows rows
            written with check errors, no count, log or ``irq`` after
            initialization, and STATUS read during the reset
schedule    a NOP delay, delay 1 on consecutive cycles, delay 0 taken as  R4
            1, SYNC ignoring its delay, late operations and the A+5
            boundary, the LATE count and its clear, 128 waiting
            operations and ``op_ready``
ecc         one corrected read followed by idle cycles counting once,     R5, R6
            single errors at all 39 codeword positions, double errors
            across data and check bits and wrapping from 38 to 0, logs,
            repeated reads, a gather from a different row in each tile,
            counters cleared one tile at a time with ``irq`` falling at
            the last clear and rising again
conflict    every case of "mem_slice ports and registers", section 3.5,   none
            with the conflict counter, including operations before the
            first SYNC, a PATTERN on a busy generator and generator
            numbers of 12 and above
sync        core reset released in both phases of ``ctl_clk``,            S1
            operations waiting before ``op_ready`` rises, each discarded
            and counted and none late, SYNC in A+5 and the schedule
            after it
core_reset  core reset alone in mid-traffic at both ``ctl_clk`` phases,   R7, R10,
            with operations waiting on the op port and AXI4-Lite          L10
            accesses around the reset, no operation accepted from the
            reset on, SLVERR on core registers and OKAY on SCRATCH, the
            first operation accepted in R+513, SCRATCH kept, and counts,
            ``irq`` and rows cleared, reads issued from X-5 to X+1
            around a 4-cycle and a 6-cycle reset in both banks,
            delivered up to X-2 and lost after, and in the last round
            ``test_mode`` raised in X+3 with ``scan_en`` at 0, which
            holds the partitions out of reset, so that the reads issued
            from X-5 to X+2 are all delivered in every tile
ctl_reset   control reset alone in mid-traffic at both phases, a held     R7, R9
            write response discarded, valid held high through the
            reset, a write and a read taken in the first cycle out of
            reset, counts kept, SCRATCH back to zero
axi_reset   ``ctl_rst_n`` low from power-up with the valids checked       L12
            before the first clock edge, then four rounds of a write
            and a read response held when the pin falls a quarter
            period after a ``ctl_clk`` edge or at the ``clk`` edge in
            mid-period, for 4 and 7 cycles, with the master reset by
            the pin and a read address offered while the read
            response waits, and a write and a STATUS read taken in
            the first cycle out of reset
axi         register map and reset values, byte strobes, ignored address  none
            bits, read-only and reserved addresses (UERR_FLAGS and
            IRQ_MASK included), address and data in either order,
            back-pressure on B and R, CONFLICT and LATE read and
            cleared, random accesses over the map
workload    strided and stream-addressed patterns at one read and one     R2
            write per cycle in every tile, all twelve generators at
            once, the figure bytes_per_cycle, and the activity for power
random      random operations of every kind, with injected errors and     none
            generator numbers up to 13, and random register accesses
==========  ============================================================  ========

Each ECO revision adds one run to its testbench, through the bench and model
patches of the revision. Sign-off allows at most 12 runs, so the revision's
own run takes the place of axi_reset, and the other eleven runs stay as in
the base. The check of the valids in every run stays in the revision. The
revision runs are given in the table below.

===========  =========================================================  ========
Run          Checks                                                     Findings
===========  =========================================================  ========
gather_base  every row of both banks filled and read back, GATHER and   none
             SCATTER in both banks with bases that wrap through 0xFF
             (base 0x01 on byte 0 0xFF is row 0x00), a different row
             in every tile, byte 0 taken exactly in the issue cycle,
             read data exactly 6 cycles after issue, a gather of a row
             one cycle after its scatter, patterns with stream rows
             and a base, a gather and a scatter in one cycle, and an
             address stream that carries read data
uerr_flags   the flag of each tile alone, with its read data in both    R11
             ``clk`` cycles of a ``ctl_clk`` cycle, clears that meet
             errors one and two cycles before, in and after the clear
             cycle, a read in the clear cycle, partial and empty
             clears, the mask holding ``irq`` low under new errors and
             releasing it, a core reset and a control reset each alone
             in mid-traffic, and accesses in the first cycle after
             each reset
===========  =========================================================  ========

9.3 Coverage, mutants and gate level
------------------------------------

Sign-off measures the coverage of the lines and branches of the RTL and the
mutants over all runs, and holds each to its bars. A surviving mutant is
answered with a better test. Sign-off also repeats every run on the
synthesized and the final netlist of each level.

9.4 Project checks
------------------

The targets that the sign-off command does not measure are held by the
project's own checks, listed in the table below with the make targets that
run them. LEVEL stands for mem_tile, mem_seq or mem_slice, and PARTITION for
mem_tile or mem_seq. ``make checks`` runs the four-state run and the scan,
SLVT, channel and utilization checks of every level on its latest database.

===============  ====================================================  ========================
Check            Holds                                                 Make target
===============  ====================================================  ========================
Floorplan        utilization, SLVT share, macro orientation and grid,  PARTITION-place,
                 keep-outs, pins facing channels, pin sides, lane      PARTITION-check,
                 order, layers and heights of the stream pins, scan    mem_tile-gpl-check (CI)
                 chains and routing layers of a placed partition
                 (R12, R14)
Placement        SDC read without warnings, every endpoint             mem_tile-gpl-check (CI)
                 constrained, every supply pin and the power grid
                 connected
Top placement    cells, port buffers, stream pins at the height and    mem_slice-report
                 layer of their tile pins, slack of the spine to each
                 tile (R1, R12, R13)
Four-state run   a short Icarus simulation in which no control output  check-xprop (CI)
                 is unknown after reset (R3, R9)
Scan shift       a pattern shifted through every chain of the          check-scan-LEVEL
                 layout's netlist in shift mode, at the top through
                 the partitions' own netlists
SLVT share       at most 28% of cells                                  check-vt-LEVEL
Channels         plain channels at most 12 um                          check-channels-LEVEL
Utilization      the definition of section 6.5 on the routed           check-util-PARTITION
                 partition (R13), reported after placement
ECO 1 reserve    placed timing of the base and the patched tile at     eco1-reserve
                 the slow corner, free area beside the row registers
                 (R8)
Global route     overflow and congestion of mem_tile on a floorplan    mem_tile-grt
                 (R15)
Flat timing      the slice timed as one design from the final          check-flat-timing
                 netlists and joined parasitics of all levels, func
                 and shift at SS and FF, with the partition budgets
                 and the spine (R1, C2)
Skew             core clock skew at most 100 ps over every ``clk``      check-skew
                 register of the block, and insertion delay
===============  ====================================================  ========================

The results of the ECO 1 reserve and of each global route are recorded with
the runs.

9.5 Sign-off
------------

Each hardened partition and the top have a sign-off configuration for the
``signoff`` command, and each ECO revision has its own with the same
limits. ``make ci`` runs on every landing. It runs the bench, coverage and
mutants at mem_slice, the lock and design checks of the partitions, the
reference model's test and the four-state run. It also takes mem_tile from
its RTL through global placement with the placement and floorplan checks, and
runs ``signoff run --early`` on every level, on the tile's globally placed
database and on the synthesized netlists of the sequencer and the top.
``make PARTITION-signoff`` takes a partition to its final layout and runs the
command on it.

After routing, ``make LEVEL-repair`` repairs timing on the final database
in a flow variant of its own (``repair``). It reads the extracted
parasitics, repairs hold and setup once with the shift constraints and once
with the functional ones, each in a session of its own, and in the tile also
slew and the clock pins over the clock slew limit. Only the nets whose pins
changed, and the nets whose M1 or M2 wires cross a new or moved cell, are
routed again. Every other net keeps its wires, and its guide is dropped, so
that the detailed router leaves it alone. The final report and GDS are then
made again. The top's final layout is its repair variant. The tile's repair
does not route in its stream pin bands, so the tile's final layout stays
its base variant.

The design is signed off when one rebuild of every level from a clean
checkout to GDS, the ECOs included, gives SIGNOFF PASS at all levels and the
project checks pass. ``make signoff`` makes that rebuild. It builds both
partitions side by side, then the top on their final views, runs the
command on each level and then the project checks, and writes one verdict
line for each to build/signoff/summary.log.
Until then each miss is listed as pending with its figure. Slack on the macro paths rests on the typical-only SRAM Liberty and
stays an estimate.

10 Status
=========

The RTL is frozen at commit cf0a4b3, and a change of function is made only
as an ECO (section 8). NUM_AGEN is 12 (section 4.3). The outlines stay as in
section 6, for the reasons given in section 6.6.

The frozen RTL carries the three changes listed in the table below. The
first two are for timing faults and alter no cycle at the slice's ports. The
third is for a fault against the AXI reset rule (AMBA AXI protocol
specification, section A3.1.2) and changes ``axi_bvalid`` and
``axi_rvalid`` only while ``ctl_rst_n`` is low.

======================================  ======================================  ==========================
Change                                  Reason                                  Checks
======================================  ======================================  ==========================
The source stream of a write is         The tap select fanned out to 2,048 mux  bench, coverage and
one-hot on the spine, with one copy     inputs across both logic regions and    mutants, equivalence of
for each half of the tile (sections     missed setup at SS by 10.6 ps on the    both partitions, ECO 1
4.1 and 4.3)                            routed tile (run 18)                    reserve (run 29)
The op inputs end in registers at the   Flat timing of the repaired top missed  bench, coverage and
sequencer's pins, op_ready is formed    by 49.3 ps on op_ready through the      mutants, equivalence of
after its registers, and the top's      core reset's buffer tree, and by 37.0   the sequencer, the
reset gate takes the synchronizer       ps of hold on op_data behind the later  sequencer's budgets
output directly (sections 3.2 and       sequencer clock that the op_valid       measured again (section
4.3)                                    input had needed (run 28)               5)
``axi_bvalid`` and ``axi_rvalid`` are   Both stayed high for two to three       bench run axi_reset,
gated by the ``ctl_rst_n`` pin as well  ``ctl_clk`` cycles after ``ctl_rst_n``  equivalence and crossings
as by the synchronized control reset,   fell, until the synchronized reset      of the top and of revision
with ``test_mode`` holding the pin      acted, and were unknown at power-up     uncorr_flag (run 61)
term inactive (section 3.2)             with ``ctl_rst_n`` low
======================================  ======================================  ==========================

The status of sign-off is given in the README.
