--- a/rtl/mem_slice.v
+++ b/rtl/mem_slice.v
@@ -475,7 +475,7 @@
     // ------------------------------------------------------------------------
 
     wire        clear_toggle;
-    wire [5:0]  clear_select;
+    wire [9:0]  clear_select;
     wire [63:0] corrected_count;
     wire [63:0] uncorrectable_count;
     wire [3:0]  log_valid;
@@ -483,6 +483,7 @@
     wire [31:0] log_row;
     wire [15:0] conflict_count;
     wire [15:0] late_count;
+    wire [3:0]  uncorrectable_flags;
 
     top_errors u_errors (
         .clk                 (clk),
@@ -502,7 +503,8 @@
         .log_bank            (log_bank),
         .log_row             (log_row),
         .conflict_count      (conflict_count),
-        .late_count          (late_count)
+        .late_count          (late_count),
+        .uncorrectable_flags (uncorrectable_flags)
     );
 
     // ------------------------------------------------------------------------
@@ -570,6 +572,7 @@
         .log_row             (log_row),
         .conflict_count      (conflict_count),
         .late_count          (late_count),
+        .uncorrectable_flags (uncorrectable_flags),
         .clear_toggle        (clear_toggle),
         .clear_select        (clear_select),
         .irq                 (irq)
--- a/rtl/top_errors.v
+++ b/rtl/top_errors.v
@@ -7,7 +7,7 @@
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        clear_toggle,
-    input  wire [5:0]  clear_select,
+    input  wire [9:0]  clear_select,
     input  wire [3:0]  err_corr,
     input  wire [3:0]  err_uncorr,
     input  wire [3:0]  err_bank,
@@ -20,7 +20,8 @@
     output wire [3:0]  log_bank,
     output wire [31:0] log_row,
     output wire [15:0] conflict_count,
-    output wire [15:0] late_count
+    output wire [15:0] late_count,
+    output reg  [3:0]  uncorrectable_flags
 );
 
     // ------------------------------------------------------------------------
@@ -30,7 +31,7 @@
     reg        toggle_seen;
     reg        toggle_last;
     wire       clear_pulse;
-    wire [5:0] clear;
+    wire [9:0] clear;
 
     // The toggle and its select come straight from ctl_clk registers, timed as
     // a synchronous path. A write changes them at most once every four clk
@@ -46,7 +47,7 @@
     end
 
     assign clear_pulse = toggle_seen ^ toggle_last;
-    assign clear       = clear_select & {6{clear_pulse}};
+    assign clear       = clear_select & {10{clear_pulse}};
 
     // ------------------------------------------------------------------------
     // Tile error counters
@@ -117,6 +118,18 @@
     );
 
     // ------------------------------------------------------------------------
+    // Sticky uncorrectable flags
+    // ------------------------------------------------------------------------
+
+    // A set wins over a clear in the same cycle, so no error is lost to a clear
+    always @(posedge clk) begin
+        if (!rst_n)
+            uncorrectable_flags <= 4'd0;
+        else
+            uncorrectable_flags <= err_uncorr | (uncorrectable_flags & ~clear[9:6]);
+    end
+
+    // ------------------------------------------------------------------------
     // Schedule counters
     // ------------------------------------------------------------------------
 
--- a/rtl/top_regs.v
+++ b/rtl/top_regs.v
@@ -23,8 +23,9 @@
     input  wire [31:0] log_row,
     input  wire [15:0] conflict_count,
     input  wire [15:0] late_count,
+    input  wire [3:0]  uncorrectable_flags,
     output reg         clear_toggle,
-    output reg  [5:0]  clear_select,
+    output reg  [9:0]  clear_select,
     output wire        irq
 );
 
@@ -41,6 +42,8 @@
     localparam [11:0] ADDR_ERR_LOG2   = 12'h044;
     localparam [11:0] ADDR_ERR_COUNT3 = 12'h050;
     localparam [11:0] ADDR_ERR_LOG3   = 12'h054;
+    localparam [11:0] ADDR_UERR_FLAGS = 12'h060;
+    localparam [11:0] ADDR_IRQ_MASK   = 12'h064;
 
     localparam [31:0] ID_VALUE        = 32'h4d530100;
 
@@ -67,8 +70,10 @@
 
     reg  [5:0] write_clear;
     reg        write_core;
+    wire [3:0] flag_clear;
     wire       write_effect;
     wire       scratch_write;
+    wire       mask_write;
 
     // Clear targets: CONFLICT, LATE, ERR_COUNT0 to ERR_COUNT3
     always @(*) begin
@@ -100,7 +105,8 @@
             ADDR_ERR_LOG0,
             ADDR_ERR_LOG1,
             ADDR_ERR_LOG2,
-            ADDR_ERR_LOG3: begin
+            ADDR_ERR_LOG3,
+            ADDR_UERR_FLAGS: begin
                 write_clear = 6'b000000;
                 write_core  = 1'b1;
             end
@@ -111,9 +117,13 @@
         endcase
     end
 
+    // UERR_FLAGS is write-1-to-clear, one bit per tile
+    assign flag_clear = write_data[3:0] & {4{write_strobe[0] & (write_word == ADDR_UERR_FLAGS)}};
+
     assign write_error   = write_core & core_reset;
-    assign write_effect  = write_fire & ~core_reset & (|write_clear);
+    assign write_effect  = write_fire & ~core_reset & (|{flag_clear, write_clear});
     assign scratch_write = write_fire & (write_word == ADDR_SCRATCH);
+    assign mask_write    = write_fire & (write_word == ADDR_IRQ_MASK) & write_strobe[0];
 
     // ------------------------------------------------------------------------
     // Clear request to clk
@@ -131,7 +141,7 @@
 
     always @(posedge ctl_clk) begin
         if (write_effect)
-            clear_select <= write_clear;
+            clear_select <= {flag_clear, write_clear};
     end
 
     // ------------------------------------------------------------------------
@@ -167,6 +177,19 @@
     end
 
     // ------------------------------------------------------------------------
+    // IRQ_MASK
+    // ------------------------------------------------------------------------
+
+    reg irq_mask;
+
+    always @(posedge ctl_clk) begin
+        if (!rst_n)
+            irq_mask <= 1'b0;
+        else if (mask_write)
+            irq_mask <= write_data[0];
+    end
+
+    // ------------------------------------------------------------------------
     // Read select
     // ------------------------------------------------------------------------
 
@@ -228,6 +251,14 @@
                 read_value = {log_valid[3], 22'd0, log_bank[3], log_row[31:24]};
                 read_core  = 1'b1;
             end
+            ADDR_UERR_FLAGS: begin
+                read_value = {28'd0, uncorrectable_flags};
+                read_core  = 1'b1;
+            end
+            ADDR_IRQ_MASK: begin
+                read_value = {31'd0, irq_mask};
+                read_core  = 1'b0;
+            end
             default: begin
                 read_value = 32'd0;
                 read_core  = 1'b0;
@@ -248,7 +279,7 @@
         if (!rst_n)
             irq_flag <= 1'b0;
         else
-            irq_flag <= |uncorrectable_count;
+            irq_flag <= ~irq_mask & (|uncorrectable_count);
     end
 
     // Low from the reset edge on, like the AXI4-Lite valids
