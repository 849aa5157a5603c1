--- a/rtl/tess_apb_regs.sv
+++ b/rtl/tess_apb_regs.sv
@@ -14,7 +14,7 @@
   input  logic [31:0]  apb_pwdata,
   // verilator lint_on UNUSEDSIGNAL
   output logic [31:0]  apb_prdata,
-  output logic         apb_pready,
+  output logic         port_pready,
   output logic         apb_pslverr,
   output logic [1:0]   ctrl_word,
   output logic         ctrl_toggle,
@@ -36,6 +36,7 @@
 
   localparam logic [31:0] ID_VALUE = {16'h7E55, 8'(LANES), 8'h01};
 
+  logic        apb_pready;
   logic        core_wait_sync;
   logic        core_idle_sync;
   logic        snap_ack_sync;
@@ -133,8 +134,13 @@
     end
   end
 
+  // The port's ready is the ready register gated by the synchronized reset, so it is low in the cycle
+  // before the edge at which the reset takes effect and at every edge in reset, and no access completes
+  // at that edge. In test_mode the reset bypasses the synchronizer, and apb_rst_n gates the port directly.
+  assign port_pready = apb_pready & rst_n;
+
   // apply writes as the access completes
-  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite;
+  assign write_done = apb_psel & apb_penable & port_pready & apb_pwrite;
   assign ctrl_write = write_done & (apb_paddr == ADDR_CTRL);
   assign snap_write = write_done & (apb_paddr == ADDR_SNAP);
 
--- a/rtl/tess_patch_in.sv
+++ b/rtl/tess_patch_in.sv
@@ -5,7 +5,7 @@
   input  logic         rst_n,
   input  logic         test_enable,
   input  logic         patch_valid,
-  output logic         patch_ready,
+  output logic         port_ready,
   // Bits 255:212 of the patch word carry nothing.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [255:0] patch_data,
@@ -39,6 +39,7 @@
   localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;
 
   logic             accept;
+  logic             patch_ready;
   logic [5:0]       used;
   logic [5:0][31:0] forced;
   logic             word_clk;
@@ -49,7 +50,12 @@
   logic             sequencing;
   logic [2:0]       slot_count;
 
-  assign accept = patch_valid & patch_ready;
+  // The port's ready is the ready register gated by the synchronized reset, so it is low in the cycle
+  // before the edge at which the reset takes effect and at every edge in reset, and no patch transfers
+  // into logic that is being reset. In test_mode the reset bypasses the synchronizer, and core_rst_n
+  // gates the port directly.
+  assign port_ready = patch_ready & rst_n;
+  assign accept = patch_valid & port_ready;
 
   // Force unused slots to 1.0 before the input register, which leaves the cull test and the
   // slot sequence one word each. A slot that is 1.0 is never culled.
--- a/rtl/tessellator.sv
+++ b/rtl/tessellator.sv
@@ -95,7 +95,7 @@
     .apb_paddr   (apb_paddr),
     .apb_pwdata  (apb_pwdata),
     .apb_prdata  (apb_prdata),
-    .apb_pready  (apb_pready),
+    .port_pready (apb_pready),
     .apb_pslverr (apb_pslverr),
     .ctrl_word   (ctrl_word),
     .ctrl_toggle (ctrl_toggle),
@@ -150,7 +150,7 @@
     .rst_n          (core_rst),
     .test_enable    (test_enable),
     .patch_valid    (patch_valid),
-    .patch_ready    (patch_ready),
+    .port_ready     (patch_ready),
     .patch_data     (patch_data),
     .ctrl_valid     (ctrl_valid),
     .ctrl_enable    (ctrl_enable),
