diff -ru a/rtl/csched.v b/rtl/csched.v
--- a/rtl/csched.v
+++ b/rtl/csched.v
@@ -805,6 +805,7 @@
     // descriptor table
     csched_sram_desc u_desc (
         .clk         (clk),
+        .scan_en     (scan_en),
         .ce          (table_ce),
         .we          (table_we),
         .addr        (table_addr),
diff -ru a/rtl/csched_slice.v b/rtl/csched_slice.v
--- a/rtl/csched_slice.v
+++ b/rtl/csched_slice.v
@@ -371,6 +371,7 @@
     // SRAMs
     csched_sram_state u_state0 (
         .clk         (clk),
+        .scan_en     (scan_en),
         .ce          (state0_ce),
         .we          (state0_we),
         .addr        (state0_addr),
@@ -385,6 +386,7 @@
 
     csched_sram_state u_state1 (
         .clk         (clk),
+        .scan_en     (scan_en),
         .ce          (state1_ce),
         .we          (state1_we),
         .addr        (state1_addr),
@@ -399,6 +401,7 @@
 
     csched_sram_link u_link0 (
         .clk         (clk),
+        .scan_en     (scan_en),
         .ce          (link0_ce),
         .we          (link0_we),
         .addr        (link0_addr),
@@ -413,6 +416,7 @@
 
     csched_sram_link u_link1 (
         .clk         (clk),
+        .scan_en     (scan_en),
         .ce          (link1_ce),
         .we          (link1_we),
         .addr        (link1_addr),
diff -ru a/rtl/csched_sram_desc.v b/rtl/csched_sram_desc.v
--- a/rtl/csched_sram_desc.v
+++ b/rtl/csched_sram_desc.v
@@ -1,6 +1,7 @@
 // 128x64 descriptor table SRAM with its BIST collar
 module csched_sram_desc (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [6:0]   addr,
@@ -13,9 +14,10 @@
     input  wire [63:0]  bist_wdata
 );
 
-    // collar
-    wire         macro_ce = bist_active ? bist_ce : ce;
-    wire         macro_we = bist_active ? bist_we : we;
+    // collar. While scan_en is high the macro is neither enabled nor
+    // written, so that it keeps its contents through a scan load.
+    wire         macro_ce = (bist_active ? bist_ce : ce) & ~scan_en;
+    wire         macro_we = (bist_active ? bist_we : we) & ~scan_en;
     wire [6:0]   macro_addr = bist_active ? bist_addr : addr;
     wire [63:0]  macro_wdata = bist_active ? bist_wdata : wdata;
 
diff -ru a/rtl/csched_sram_link.v b/rtl/csched_sram_link.v
--- a/rtl/csched_sram_link.v
+++ b/rtl/csched_sram_link.v
@@ -1,6 +1,7 @@
 // 256x32 link and tag SRAM with its BIST collar
 module csched_sram_link (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [7:0]   addr,
@@ -13,9 +14,10 @@
     input  wire [31:0]  bist_wdata
 );
 
-    // collar
-    wire         macro_ce = bist_active ? bist_ce : ce;
-    wire         macro_we = bist_active ? bist_we : we;
+    // collar. While scan_en is high the macro is neither enabled nor
+    // written, so that it keeps its contents through a scan load.
+    wire         macro_ce = (bist_active ? bist_ce : ce) & ~scan_en;
+    wire         macro_we = (bist_active ? bist_we : we) & ~scan_en;
     wire [7:0]   macro_addr = bist_active ? bist_addr : addr;
     wire [31:0]  macro_wdata = bist_active ? bist_wdata : wdata;
 
diff -ru a/rtl/csched_sram_lq.v b/rtl/csched_sram_lq.v
--- a/rtl/csched_sram_lq.v
+++ b/rtl/csched_sram_lq.v
@@ -15,29 +15,32 @@
     input  wire [63:0] bist_wdata
 );
 
-    // collar
-    wire        macro_we = bist_active ? bist_we : we;
+    // collar. While scan_en is high neither port is enabled and both port
+    // clocks stay stopped, so that the register file keeps its contents
+    // through a scan load.
+    wire        macro_we = (bist_active ? bist_we : we) & ~scan_en;
     wire [5:0]  macro_waddr = bist_active ? bist_addr : waddr;
     wire [63:0] macro_wdata = bist_active ? bist_wdata : wdata;
-    wire        macro_re = bist_active ? bist_re : re;
+    wire        macro_re = (bist_active ? bist_re : re) & ~scan_en;
     wire [5:0]  macro_raddr = bist_active ? bist_addr : raddr;
 
     // The register file's view charges every clock edge, enabled or not, so
-    // each port's clock runs only in a cycle that uses the port.
+    // each port's clock runs only in a cycle that uses the port. The gates'
+    // test enables are held low: no flop sits behind them.
     wire read_clk;
     wire write_clk;
 
     csched_clock_gate u_read_gate (
         .clk       (clk),
         .enable    (macro_re),
-        .scan_en   (scan_en),
+        .scan_en   (1'b0),
         .gated_clk (read_clk)
     );
 
     csched_clock_gate u_write_gate (
         .clk       (clk),
         .enable    (macro_we),
-        .scan_en   (scan_en),
+        .scan_en   (1'b0),
         .gated_clk (write_clk)
     );
 
diff -ru a/rtl/csched_sram_state.v b/rtl/csched_sram_state.v
--- a/rtl/csched_sram_state.v
+++ b/rtl/csched_sram_state.v
@@ -1,6 +1,7 @@
 // 256x128 state SRAM with its BIST collar
 module csched_sram_state (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [7:0]   addr,
@@ -13,9 +14,10 @@
     input  wire [127:0] bist_wdata
 );
 
-    // collar
-    wire         macro_ce = bist_active ? bist_ce : ce;
-    wire         macro_we = bist_active ? bist_we : we;
+    // collar. While scan_en is high the macro is neither enabled nor
+    // written, so that it keeps its contents through a scan load.
+    wire         macro_ce = (bist_active ? bist_ce : ce) & ~scan_en;
+    wire         macro_we = (bist_active ? bist_we : we) & ~scan_en;
     wire [7:0]   macro_addr = bist_active ? bist_addr : addr;
     wire [127:0] macro_wdata = bist_active ? bist_wdata : wdata;
 
