--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -355,8 +355,10 @@
 0x044    ERR_LOG2       core     tile 2
 0x050    ERR_COUNT3     core     tile 3
 0x054    ERR_LOG3       core     tile 3
-0x060    UERR_FLAGS              reserved for the sticky uncorrectable flags
-0x064    IRQ_MASK                reserved for the interrupt mask
+0x060    UERR_FLAGS     core     bit t sticky uncorrectable flag of tile t (3:0); write
+                                 1 to clear (section 5.4)
+0x064    IRQ_MASK       control  bit 0 interrupt mask, reset 0, holds ``irq`` low
+                                 while 1 (section 5.4)
 =======  =============  =======  ===================================================
 
 Counters are 16 bits and saturate at 0xFFFF. An event's cycle is the one in
@@ -368,9 +370,9 @@
 and whether a later event up to the eighth cycle after that one is counted
 is free.
 
-``irq`` is high while any uncorrectable count is non-zero. It is a
-register on ``ctl_clk``, held low during a control reset, and follows a
-count within 4 cycles of ``ctl_clk``.
+``irq`` is high while any uncorrectable count is non-zero and IRQ_MASK
+bit 0 is 0. It is a register on ``ctl_clk``, held low during a control
+reset, and follows a count within 4 cycles of ``ctl_clk``.
 
 Writes to the read-only registers (ID, STATUS and ERR_LOGt) have no effect.
 A write of any value with any strobes clears CONFLICT, LATE or ERR_COUNTt.
@@ -390,6 +392,57 @@
 2) and have no effect; such a read returns zero. Every other access,
 including one to a reserved address, completes with OKAY (response 0).
 
+5.4 Uncorrectable flags and interrupt mask
+------------------------------------------
+
+This revision adds the two registers at 0x060 and 0x064. Their fields are
+given in the table below. Bits not listed read zero and ignore writes.
+
+==========  ====  =======  =====  ==================================================
+Register    Bits  Domain   Reset  Behavior
+==========  ====  =======  =====  ==================================================
+UERR_FLAGS  3:0   core     0      bit t is set by an uncorrectable read in tile t
+                                  and stays set until it is cleared; a write with
+                                  byte strobe 0 clears each flag whose bit is 1
+IRQ_MASK    0     control  0      read and write when byte strobe 0 is set; while
+                                  it is 1, ``irq`` is low
+==========  ====  =======  =====  ==================================================
+
+The flags are exact to the cycle, unlike the counters. A memory read
+issued in cycle ``T`` that reports an uncorrectable error in tile t sets
+flag t at the rising edge that ends cycle ``T+6``, the cycle in which its
+data is on the destination stream. The flag therefore shows in a read of
+UERR_FLAGS whose address handshake ends cycle ``T+7`` or later (section
+5.2).
+
+A write to UERR_FLAGS acts in one ``clk`` cycle, K, the second ``clk``
+cycle of the ``ctl_clk`` cycle in which ``axi_bvalid`` rises. Each flag
+whose bit is 1 in the write is cleared at the rising edge that ends K. A
+set wins over a clear at the same edge, so a memory read whose data is on
+its stream in cycle K (issued in ``K-6``) leaves its flag set, while one
+whose data is on its stream in ``K-1`` or earlier is cleared. A read of UERR_FLAGS whose
+handshake happens in the cycle in which ``axi_bvalid`` rises still returns
+the flags before the clear. The clear of UERR_FLAGS and the clear of
+ERR_COUNTt are independent, and neither changes the other register.
+
+UERR_FLAGS is a core register, so a read or write of it during a core reset
+completes with SLVERR and has no effect (section 5.3). A write whose data
+has no 1 in bits 3 to 0, or whose byte strobe 0 is low, has no effect and
+completes with OKAY. IRQ_MASK is a control register and always completes
+with OKAY.
+
+IRQ_MASK bit 0 takes the written value at the rising edge at which
+``axi_bvalid`` rises. A write of 1 holds ``irq`` low from the ``ctl_clk``
+cycle after the one in which ``axi_bvalid`` rises. After a write of 0, ``irq`` follows the counts
+again from that same cycle. The mask changes neither the counts nor the
+flags.
+
+In the base design both addresses are reserved, read zero, ignore writes
+and answer OKAY at all times. A test of the base that writes ones to
+IRQ_MASK and expects zero back, that expects UERR_FLAGS to read zero after
+an uncorrectable error, or that expects OKAY from UERR_FLAGS during a core
+reset, therefore does not hold for this revision.
+
 6 Resets alone
 ==============
 
@@ -410,6 +463,8 @@
                                                              response in progress is discarded
 irq            falls, as the counts reset to zero            low during reset, then follows the counts
 counters       zero                                          keep counting
+UERR_FLAGS     zero                                          kept, and set by new errors
+IRQ_MASK       unchanged                                     zero
 SCRATCH        unchanged                                     zero
 scan_out       end of its scan chain, no function            end of its scan chain, no function
 =============  ============================================  ==========================================
