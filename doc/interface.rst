.. ===========================================================================
.. interface.rst: ports, operations and registers of mem_slice
.. ===========================================================================

===================================
mem_slice ports and registers
===================================

mem_slice is one memory slice of the streaming accelerator. This document
gives what is seen at the ports and registers of every level, fully enough to
write a testbench from. Cycle numbers count rising edges of ``clk``. A
transfer "in cycle N" means that its signals are stable before the rising
edge that ends cycle N.

1 Clocks, resets and modes
==========================

The clocks and resets of every level are listed in the table below.

============  ==========  ===========  ======================================
Port          Levels      Func period  Description
============  ==========  ===========  ======================================
clk           all         0.8889 ns    core clock
ctl_clk       mem_slice   1.7778 ns    control clock, clk divided by two
rst_n         all         n/a          core reset, active low
ctl_rst_n     mem_slice   n/a          control reset, active low
============  ==========  ===========  ======================================

``ctl_clk`` is made outside the block from ``clk``. Every rising edge of
``ctl_clk`` coincides with a rising edge of ``clk`` at the block's pins, so
transfers between the domains are synchronous.

At mem_slice, ``rst_n`` and ``ctl_rst_n`` are asynchronous inputs. Each is
sampled by a two-stage synchronizer clocked by its own domain. A domain is
in reset from the rising edge at which its synchronizer output falls until
the rising edge at which it rises again. A reset must be held low for at
least four cycles of its clock. At mem_tile and mem_seq, ``rst_n`` is the
top's synchronized core reset, and each partition registers it once more.

The synchronizer latency is exact. If ``rst_n`` falls during cycle ``X``
(between two rising edges), the core domain is in reset from cycle ``X+2``.
If it rises during cycle ``X``, cycle ``X+2`` is the first cycle out of
reset, called cycle R below. ``ctl_rst_n`` behaves alike in cycles of
``ctl_clk``.

After a core reset the top writes zero to all rows (section 6). ``op_ready``
is first high in cycle ``R+513``, so an operation can first be accepted at
the rising edge that ends that cycle. During a core reset ``op_ready`` is low
from cycle ``X+2``.

In scan shift mode ``test_mode`` is 1, which holds every synchronized reset
inactive, and ``scan_en`` is 1. In functional mode both are 0. The resets are
held inactive from the first cycle in which ``test_mode`` is 1, whatever the
value of ``scan_en``, and this includes the copies of ``rst_n`` that the
partitions register and the gate of ``ctl_rst_n`` on ``axi_bvalid`` and
``axi_rvalid``. ``test_mode`` has no other effect.

2 Streams
=========

The stream fabric carries eight streams of 256 bits in each tile. Streams 0
to 3 flow east and streams 4 to 7 flow west. At mem_tile, bit ``b`` of
stream ``s`` is found on these ports.

=========  ====================  =====================
Stream     Input                 Output
=========  ====================  =====================
0 to 3     st_e_in[256s+b]       st_e_out[256s+b]
4 to 7     st_w_in[256(s-4)+b]   st_w_out[256(s-4)+b]
=========  ====================  =====================

At mem_slice, top bit ``1024t + i`` of each of the four stream buses is tile
``t``'s bit ``i``. A top stream input reaches the tile's input through a
buffer, and a tile's stream output reaches the top output through a buffer,
with no register.

Each tile holds one fabric register per stream. In every cycle it captures
the stream's input, except in the cycle in which a read delivers its data
to that stream (section 4.2). The fabric registers have no reset and keep
capturing during a reset of either domain. A stream therefore passes a
slice in exactly one cycle: a value driven on an input in cycle N appears on
the output in cycle N+1.

"Byte 0" of a stream is bits 0 to 7 of that stream in the tile concerned.

3 Operations
============

3.1 Operation port
------------------

Operations enter on ``op_valid``, ``op_ready`` and ``op_data[63:0]``. One
is accepted at each rising edge where ``op_valid`` and ``op_ready`` are both
high. ``op_ready`` is low while the core domain is in reset and during
power-on initialization, and while 128 accepted operations have not yet
issued or been discarded. It is high otherwise. An operation counts as
issued, or discarded, from its own issue cycle, so ``op_ready`` in cycle N is
low when 128 operations accepted before cycle N reach their issue cycles
after cycle N. ``op_data`` is ignored when ``op_valid`` is low.

3.2 Formats
-----------

The opcode is in bits 63 to 61 and the delay in bits 60 to 53 of every
operation. The opcodes are listed in the table below.

======  ===========  =================================================
Code    Name         Action at issue
======  ===========  =================================================
0       NOP          no command
1       READ         one read, row from the row field
2       WRITE        one write, row from the row field
3       GATHER       one read, row from byte 0 of the address stream
4       SCATTER      one write, row from byte 0 of the address stream
5       SYNC         no command; sets the schedule's time reference
6       PATTERN_RD   starts a read pattern on a generator
7       PATTERN_WR   starts a write pattern on a generator
======  ===========  =================================================

Opcodes 0 to 5 use the single-access format.

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
63:61    opcode
60:53    delay        cycles from the previous issue; 0 is taken as 1
52       bank         0 for bank A, 1 for bank B
51:44    row          row (READ, WRITE), base (GATHER, SCATTER)
43:41    stream       destination of a read, source of a write
40:38    addr         address stream (GATHER, SCATTER)
37       zero         write zeros in place of the source stream (writes)
36:35    inject       check test: 0 none, 1 flip one bit, 2 flip two bits
34:29    inject_pos   codeword bit to flip, 0 to 38
28:0     reserved     must be zero
=======  ===========  ========================================================

Opcodes 6 and 7 use the pattern format.

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
63:61    opcode
60:53    delay        cycles from the previous issue; 0 is taken as 1
52       bank         bank of every access
51:44    base         first row (strided); base (stream rows)
43:41    stream       destination of the reads or source of the writes
40       rows         0 two-level strided, 1 byte 0 of the address stream
39:36    agen         generator, 0 to NUM_AGEN-1
35:33    interval     cycles between accesses, minus 1 (1 to 8)
32:25    istride      inner stride; bits 27:25 are addr and bits 32:28
                      ignored with rows = 1
24:17    icount       inner count, minus 1 (1 to 256)
16:9     ostride      outer stride, ignored with rows = 1
8:1      ocount       outer count, minus 1 (1 to 256)
0        reserved     must be zero
=======  ===========  ========================================================

The inject field applies to WRITE and SCATTER only and is ignored
elsewhere. Mode 1 inverts codeword bit ``inject_pos`` of each of the eight
words after encoding. Mode 2 inverts bits ``inject_pos`` and
``(inject_pos + 1) mod 39``. Codeword bits 0 to 31 are the data bits of the
word and bits 32 to 38 its check bits. Mode 3 and positions above 38 are
reserved.

3.3 Schedule
------------

Operations issue in the order in which they were accepted. An operation
accepted in cycle ``A`` with delay ``d`` (at least 1) issues in cycle

    ``issue = max(previous issue + d, A + 5)``

where "previous issue" is the issue cycle of the operation before it. An
operation whose second term is the larger one is late: it issues in
``A + 5``, later operations are timed from that cycle, and the late counter
counts one. A NOP issues like any other operation.

SYNC sets the time reference. It issues in ``max(previous issue + 1, A +
5)``, ignores its delay and is never late. After a core reset the
sequencer is unsynchronized: every operation other than SYNC that reaches
issue is discarded in its issue cycle, with no command and no effect on the
timing of later operations, and the conflict counter counts the cycle. The
first SYNC synchronizes it.

Integration rule: the instruction control unit sends SYNC to every slice in
one scheduled cycle, with every slice's queue empty and ``op_ready`` high in
every slice. Each slice then issues SYNC in the same cycle ``A + 5``, and
the schedules of all slices stay aligned whatever cycle their resets were
released in. Operations that a slice accepts before that SYNC are
discarded, and show in its conflict counter.

A discarded operation is not an issue. The operation after it is timed
from the last issue before it, or, if there was none since the reset, only
by its own ``A + 5``.

3.4 Patterns
------------

A PATTERN operation makes its first access in its own issue cycle and one
further access every ``interval`` cycles. With ``rows = 0`` the rows are,
for ``o`` from 0 to ``ocount`` and ``i`` from 0 to ``icount`` (inner loop
fastest):

    ``row = (base + o * ostride + i * istride) mod 256``

With ``rows = 1`` there are ``(icount + 1) * (ocount + 1)`` accesses, each a gather
read or a scatter write whose row is byte 0 of the address stream, carrying
``base`` in the row field. A generator is busy from its pattern's issue
cycle to the cycle of its last access. The sequencer has NUM_AGEN = 12
generators, numbered 0 to 11.

3.5 Conflicts
-------------

In each cycle the single operation in issue (or a pattern's first access)
and every running pattern may each request one read or one write. At most
one read and at most one write go to the tiles, chosen as follows.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
Two or more reads in one cycle      the issuing operation's read wins, then
                                    the lowest-numbered generator; the others
                                    are dropped
Two or more writes in one cycle     as for reads
A read and a write to one bank      the read wins; the write is dropped
PATTERN on a busy generator         the running pattern goes on; the new
                                    one is dropped, with no access
PATTERN with agen >= NUM_AGEN       dropped, with no access
Operation before the first SYNC     discarded (section 3.3)
==================================  ==========================================

A dropped access is not retried, and its pattern goes on to its next
access as if it had been made. The bank check follows the choice of the
winning read and write, so a write that loses to a read on its bank is not
replaced by another write. A dropped PATTERN still counts as an issue for
the schedule and can be late.

When no read (write) goes to the tiles, ``cmd_rd_valid`` (``cmd_wr_valid``)
is 0 and every other field of that command is 0. The conflict counter counts each cycle in
which at least one of these cases occurs, once.

4 Bank tile timing
==================

4.1 Pipeline
------------

An operation that issues in cycle ``T`` reaches every tile in cycle ``T+1``
(C0). Its timing in every tile is given in the table below.

=======  =========================================  =========================
Cycle    Read                                       Write
=======  =========================================  =========================
T+1 C0   row chosen                                 tap takes the stream
T+2 C1   SRAM read                                  SRAM written
T+3 C2   raw data registered
T+4 C3   corrected and checked
T+5 C4   into the destination's fabric register
T+6 C5   read data on the destination's output
=======  =========================================  =========================

A read issued in cycle ``T`` therefore drives its 256 bits on the
destination stream's output in cycle ``T+6`` in every tile, in place of the
stream's input from cycle ``T+5``. A write issued in cycle ``T`` stores the
source stream's output of cycle ``T+1``, which is its input of cycle ``T``
unless a read delivers data to that stream in ``T+1``. A read issued in
``T+1`` or later returns it. A GATHER or SCATTER issued in cycle ``T``
takes its row from byte 0 of the address stream's output in cycle ``T+1``,
and that row is at the bank in ``T+2``, one cycle after the tap.

4.2 Meeting requests
--------------------

The outcome wherever two requests meet on one resource is given in the
table below.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
Read and write to one bank in one cycle        never reaches a tile (3.5)
Write then read of one row, write issued at T  a read issued at T+1 or later
                                               returns the new data
Read and write of one row, different banks     independent
Read overwrites stream s while a write taps s  the tap takes the stream's
                                               output, which is the read data
Two reads with one destination stream          each replaces the stream for
                                               one cycle, in issue order
Gather and scatter on one address stream       each uses the byte 0 of its
                                               own C0 cycle
=============================================  ==============================

4.3 Error checking
------------------

Each 32-bit word is stored with seven check bits of a Hsiao (39,32) code.
A word with one inverted bit is corrected. A word with two inverted bits is
delivered as stored, without correction, and is uncorrectable. A read with
at least one corrected word reports a corrected error, and a read with at
least one uncorrectable word reports an uncorrectable error. A read can
report both. Each read is counted at most once in each counter. A word
with three or more inverted bits has no defined outcome.

After initialization every row holds zeros, which is a valid codeword.

5 Registers
===========

5.1 AXI4-Lite slave
-------------------

The slave is on ``ctl_clk``, with 12-bit byte addresses and 32-bit data.
Address bits 1 and 0 are ignored. Every ready output is a function of
registers only, so a master can wait for ready before it raises valid.

The write channels are served as follows. ``axi_awready`` is high while the
slave holds no write address and no write response, and ``axi_wready``
while it holds no write data and no write response. A handshake happens at a
rising edge where valid and ready are both high. The address and data
handshakes can come in one cycle or in either order. The write is performed
in the cycle after the later of the two, in which ``axi_bvalid`` rises.
Unless ``ctl_rst_n`` falls (section 6), ``axi_bvalid`` stays high until the
edge at which ``axi_bready`` is high, and both readies are high again in the
next cycle.

The read channel is served alike. ``axi_arready`` is high while no read
response is held. After the address handshake ``axi_rvalid`` rises in the
next cycle with the data and, unless ``ctl_rst_n`` falls, stays high until
the edge at which ``axi_rready`` is high. The slave then takes a new address
from the next cycle on.

Reads and writes are independent, and their order between each other is
free. Every ready is low while the control domain is in reset.

5.2 Map
-------

The register map is given in the table below. Core registers are in the
``clk`` domain. Reserved addresses read zero and ignore writes, with OKAY.

=======  =============  =======  ===================================================
Offset   Name           Domain   Fields
=======  =============  =======  ===================================================
0x000    ID             control  0x4D530100 (read only)
0x004    STATUS         control  bit 0 init_done, bit 1 core_reset (read only)
0x008    SCRATCH        control  31:0 read and write, reset 0, byte strobes apply
0x010    CONFLICT       core     15:0 conflict count; a write clears it
0x014    LATE           core     15:0 late count; a write clears it
0x020    ERR_COUNT0     core     15:0 corrected, 31:16 uncorrectable; a write clears
                                 both and ERR_LOG0
0x024    ERR_LOG0       core     7:0 row, 8 bank, 31 valid: last uncorrectable read
0x030    ERR_COUNT1     core     as ERR_COUNT0, tile 1
0x034    ERR_LOG1       core     tile 1
0x040    ERR_COUNT2     core     tile 2
0x044    ERR_LOG2       core     tile 2
0x050    ERR_COUNT3     core     tile 3
0x054    ERR_LOG3       core     tile 3
0x060    UERR_FLAGS              reserved for the sticky uncorrectable flags
0x064    IRQ_MASK                reserved for the interrupt mask
=======  =============  =======  ===================================================

Counters are 16 bits and saturate at 0xFFFF. An event's cycle is the one in
which the read data of the read that caused it is on its stream, or the
issue cycle of a conflict or late issue. An event shows in its register
within 16 cycles of ``clk`` after its cycle. A clear takes effect within 8
cycles of ``clk`` after ``axi_bvalid`` rises. It removes every event whose
cycle is at least two cycles before the one in which ``axi_bvalid`` rises,
and whether a later event up to the eighth cycle after that one is counted
is free.

``irq`` is high while any uncorrectable count is non-zero. It is a
register on ``ctl_clk``, held low during a control reset, and follows a
count within 4 cycles of ``ctl_clk``.

Writes to the read-only registers (ID, STATUS and ERR_LOGt) have no effect.
A write of any value with any strobes clears CONFLICT, LATE or ERR_COUNTt.
A read returns a core register's value in the ``clk`` cycle that ends at its
address handshake. STATUS bit 0 is 0 in a read whose address handshake ends
a cycle from ``X+3`` of a core reset to ``R+511``, and 1 otherwise.
Address bits 11 to 2 are fully decoded, so an address outside the table is
reserved.

5.3 Responses around resets
---------------------------

The control domain holds a copy of the core reset state, sampled at each
rising edge of ``ctl_clk``; STATUS bit 1 reads it. A read of a core
register whose address handshake happens while that copy is 1, and a write
whose later handshake happens while it is 1, complete with SLVERR (response
2) and have no effect; such a read returns zero. Every other access,
including one to a reserved address, completes with OKAY (response 0).

6 Resets alone
==============

The effect of each reset on every output is given in the table below.

=============  ============================================  ==========================================
Output         Core reset alone                              Control reset alone
=============  ============================================  ==========================================
st_*_out       carry the inputs of the cycle before, with    unchanged
               only the reads in flight given below
op_ready       low from cycle X+2 until initialization is    unchanged
               done
axi_*ready     unchanged                                     low from the reset edge on, and as usual
                                                             from the first cycle out of reset
axi_*valid     accesses to core registers answer SLVERR      low in every cycle in which ctl_rst_n is
                                                             low (from power-up on) and while the
                                                             control domain is in reset, and a
                                                             response in progress is discarded
irq            falls, as the counts reset to zero            low during reset, then follows the counts
counters       zero                                          keep counting
SCRATCH        unchanged                                     zero
scan_out       end of its scan chain, no function            end of its scan chain, no function
=============  ============================================  ==========================================

A core reset discards queued operations and running patterns, and sets the
sequencer unsynchronized. If ``rst_n`` falls during cycle ``X``, every read
issued in cycle ``X-2`` or earlier is delivered (the last on its stream in
cycle ``X+4``), and later reads are lost. Every write issued in cycle
``X+1`` or earlier is performed, and later writes are lost. After its release the top
writes zero to every row of both banks in every tile (512 cycles) before
``op_ready`` rises. An operation offered in the first cycle in which
``op_ready`` is high is accepted. An AXI4-Lite access in the first cycle
after the control reset ends is accepted.

7 Port lists
============

7.1 mem_tile
------------

=========================  ====  =====  ======================================
Port                       Dir   Width  Description
=========================  ====  =====  ======================================
clk                        in    1
rst_n                      in    1      synchronized core reset
scan_en, test_mode         in    1
scan_in, scan_out          in,   3      three scan chains
                           out
st_e_in, st_e_out          in,   1024   streams 0 to 3
                           out
st_w_in, st_w_out          in,   1024   streams 4 to 7
                           out
cmd_rd_valid               in    1      read in C0
cmd_rd_bank                in    1
cmd_rd_row                 in    8      row, or base for a gather
cmd_rd_gather              in    1      row from byte 0 of cmd_rd_addr
cmd_rd_addr                in    8      address stream, one-hot, 0 unless
                                         a gather
cmd_rd_stream              in    3      destination stream
cmd_wr_valid               in    1      write in C0
cmd_wr_bank                in    1
cmd_wr_row                 in    8      row, or base for a scatter
cmd_wr_scatter             in    1      row from byte 0 of cmd_wr_addr
cmd_wr_addr                in    8      address stream, one-hot, 0 unless
                                         a scatter
cmd_wr_stream_low          in    8      source stream, one-hot, for bits
                                         0 to 127
cmd_wr_stream_high         in    8      the same, for bits 128 to 255
cmd_wr_zero                in    1      write zeros
cmd_wr_inject              in    2      check test mode
cmd_wr_inject_pos          in    6      check test position
err_corr                   out   1      pulse in C4: corrected read
err_uncorr                 out   1      pulse in C4: uncorrectable read
err_bank                   out   1      bank of that read
err_row                    out   8      row of that read
=========================  ====  =====  ======================================

7.2 mem_seq
-----------

=========================  ====  =====  ======================================
Port                       Dir   Width  Description
=========================  ====  =====  ======================================
clk, rst_n                 in    1
scan_en, test_mode         in    1
scan_in, scan_out          in,   2      two scan chains
                           out
op_valid, op_data          in    1, 64
op_ready                   out   1      before the top's reset gating
init_done                  in    1      no issue while low
cmd_*                      out          as the mem_tile inputs, in cycle T,
                                        but for cmd_wr_stream
cmd_wr_stream              out   8      source stream, one-hot; the spine
                                        drives it to cmd_wr_stream_low and
                                        cmd_wr_stream_high of every tile
err_conflict               out   1      one cycle with a conflict
err_late                   out   1      one late issue
=========================  ====  =====  ======================================

7.3 mem_slice
-------------

=========================  ====  =====  ======================================
Port                       Dir   Width  Description
=========================  ====  =====  ======================================
clk, ctl_clk               in    1
rst_n, ctl_rst_n           in    1
scan_en, test_mode         in    1
scan_in, scan_out          in,   16     chains 0 to 11 tiles (three each),
                           out          12 and 13 mem_seq, 14 top clk,
                                        15 top ctl_clk
st_e_in, st_e_out          in,   4096
                           out
st_w_in, st_w_out          in,   4096
                           out
op_valid, op_ready         in,   1
                           out
op_data                    in    64
axi_awvalid, axi_awready   in,   1
                           out
axi_awaddr                 in    12
axi_wvalid, axi_wready     in,   1
                           out
axi_wdata                  in    32
axi_wstrb                  in    4
axi_bvalid, axi_bready     out,  1
                           in
axi_bresp                  out   2
axi_arvalid, axi_arready   in,   1
                           out
axi_araddr                 in    12
axi_rvalid, axi_rready     out,  1
                           in
axi_rdata                  out   32
axi_rresp                  out   2
irq                        out   1      ctl_clk domain
=========================  ====  =====  ======================================
