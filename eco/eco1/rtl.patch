--- a/rtl/tess_core_regs.sv
+++ b/rtl/tess_core_regs.sv
@@ -71,20 +71,20 @@
 
   // Register the events before counting. The point count comes from point_ready at the east
   // port, and its input budget leaves no room for a 32-bit add behind it.
+  // The cull is counted straight from patch_culled, which is a register of its own one edge after
+  // patch_accepted. The accept of a patch and its cull then reach PATCHES and CULLED at the same
+  // edge, so every snapshot holds a culled patch in both counters or in neither.
   logic       accepted_event;
-  logic       culled_event;
   logic [2:0] point_event;
   logic       tri_event;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       accepted_event <= 1'b0;
-      culled_event   <= 1'b0;
       point_event    <= '0;
       tri_event      <= 1'b0;
     end else begin
       accepted_event <= patch_accepted;
-      culled_event   <= patch_culled;
       point_event    <= point_count;
       tri_event      <= tri_sent;
     end
@@ -101,7 +101,7 @@
       if (accepted_event) begin
         patches <= patches + 32'd1;
       end
-      if (culled_event) begin
+      if (patch_culled) begin
         culled <= culled + 32'd1;
       end
       points <= points + {29'd0, point_event};
