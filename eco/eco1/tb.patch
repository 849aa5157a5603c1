--- a/tb/tess_tb.sv
+++ b/tb/tess_tb.sv
@@ -52,6 +52,8 @@
   localparam int LATE_LAST_BEAT = 28;
   localparam int LEAD_START = 21;
   localparam int LEAD_LIMIT = 16;
+  localparam int ACCEPT_COUNT_EDGES = 2;
+  localparam longint REQUEST_MARGIN_PS = 100;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -328,6 +330,10 @@
   logic [11:0] unmapped_addresses [7] = '{12'h00C, 12'h024, 12'h028, 12'h040, 12'h100, 12'h800,
                                           12'hFFC};
 
+  // Timed snapshots: copy edge less accept edge, for factor culls and for domain code 3
+  int factor_cull_offsets [7] = '{-3, -2, -1, 0, 1, 2, 3};
+  int domain_cull_offsets [2] = '{1, 2};
+
   // Table fields
   function automatic logic [255:0] patch_word(int index);
     return patch_table[index][255:0];
@@ -1580,6 +1586,116 @@
     play(patch_count);
   endtask
 
+  // Snapshot whose copy edge falls offset edges after the accept of the culled patch index. The
+  // request is raised at the apb_clk edge after the one that completes the SNAP write and passes
+  // two core_clk flops, so the copy holds the counters as they stand after the second core_clk
+  // edge past that apb_clk edge. That edge is the copy edge here, and an accept reaches PATCHES in
+  // the copy when it comes at least ACCEPT_COUNT_EDGES edges before it.
+  task automatic snapshot_at_offset(input int index, input int offset, input string kind);
+    longint request_ps;
+    longint request_phase;
+    longint copy_edge;
+    longint accept_target;
+    logic [31:0] patches_before;
+    logic [31:0] patches_expected;
+    logic [31:0] live_read;
+    logic [31:0] live_expected;
+    string sign;
+    string where;
+
+    sign = offset > 0 ? "+" : "";
+    where = $sformatf("timed snapshot at offset %s%0d (patch %0d, %s)", sign, offset, index, kind);
+
+    // Drain the patches ahead of the culled one
+    play(index);
+    wait_drained();
+    while (!patch_ready) begin
+      @(posedge core_clk);
+    end
+
+    // Find a request edge clear of core_clk edges
+    do begin
+      @(posedge apb_clk);
+      delay_ps(APB_PERIOD_PS / 10);
+      request_ps = last_apb_rise_ps + 3 * APB_PERIOD_PS;
+      request_phase = (request_ps - last_core_rise_ps) % core_period_ps;
+    end while (request_phase < REQUEST_MARGIN_PS ||
+               request_phase > core_period_ps - REQUEST_MARGIN_PS);
+    copy_edge = cycle + (request_ps - last_core_rise_ps) / core_period_ps + 2;
+    accept_target = copy_edge - longint'(offset);
+    patches_before = patches_since_reset;
+
+    // Write SNAP and offer the culled patch so that it is taken at accept_target
+    fork
+      begin
+        write_reg(ADDR_SNAP, 32'h0, 1'b1);
+        read_copies(APB_WAIT_LIMIT);
+      end
+      begin
+        while (cycle < accept_target - 1) begin
+          @(posedge core_clk);
+          delay_ps(core_high_ps / 2);
+        end
+        if (!patch_ready) begin
+          fail($sformatf("%s: patch_ready low in the cycle before the planned accept", where));
+        end
+        offer_limit = index + 1;
+      end
+    join
+
+    // Check the alignment, then the live count
+    if (next_patch <= index || accept_edge[index] != accept_target) begin
+      fail($sformatf("%s: patch accepted at edge %0d, planned at %0d", where, accept_edge[index],
+                     accept_target));
+    end
+    patches_expected = patches_before + (offset >= ACCEPT_COUNT_EDGES ? 32'd1 : 32'd0);
+    if (copy_patches !== patches_expected) begin
+      fail({$sformatf("%s: PATCHES read %0d, expected %0d, so the copy is not at edge %0d ", where,
+                      copy_patches, patches_expected, copy_edge),
+            $sformatf("for the accept at edge %0d", accept_target)});
+    end
+    live_read = copy_patches - copy_culled;
+    live_expected = patches_since_reset - culled_since_reset;
+    if (live_read !== live_expected) begin
+      fail({$sformatf("%s: PATCHES - CULLED read %0d (PATCHES %0d, CULLED %0d), ", where,
+                      live_read, copy_patches, copy_culled),
+            $sformatf("expected %0d live patches", live_expected)});
+    end
+    say($sformatf("%s: copy edge %0d, accept edge %0d, PATCHES %0d, CULLED %0d, %0d live", where,
+                  copy_edge, accept_target, copy_patches, copy_culled, live_read));
+  endtask
+
+  task automatic run_culls();
+    int factor_count = 0;
+    int domain_count = 0;
+    bit domain_cull;
+
+    // Time a snapshot at the first culled patches that no check ties to their neighbours
+    say({"timed snapshots: copy edge taken as the second core_clk edge after the apb_clk edge ",
+         "that follows the SNAP write (request raised there, two synchronizer flops), and the ",
+         "culled patch offered so that its accept lands at that edge less the offset"});
+    for (int index = 0; index < patch_count; index++) begin
+      if (!patch_culled(index) || patch_prompt(index)) begin
+        continue;
+      end
+      domain_cull = patch_word(index)[209:208] == 2'd3;
+      if (!domain_cull && factor_count < $size(factor_cull_offsets)) begin
+        snapshot_at_offset(index, factor_cull_offsets[factor_count], "factor cull");
+        factor_count++;
+      end else if (domain_cull && domain_count < $size(domain_cull_offsets)) begin
+        snapshot_at_offset(index, domain_cull_offsets[domain_count], "domain code 3");
+        domain_count++;
+      end
+    end
+    if (factor_count < $size(factor_cull_offsets) || domain_count < $size(domain_cull_offsets)) begin
+      fail($sformatf("timed snapshots: only %0d factor culls and %0d domain culls in the cases",
+                     factor_count, domain_count));
+    end
+    say($sformatf("timed snapshots: %0d factor culls and %0d domain culls, all counts as predicted",
+                  factor_count, domain_count));
+    play(patch_count);
+  endtask
+
   task automatic run_ports();
     logic [31:0] status;
     int index;
@@ -2638,7 +2754,8 @@
     say("resets released");
 
     case (test_name)
-      "domains", "culls", "quad64", "workload": run_plain();
+      "domains", "quad64", "workload": run_plain();
+      "culls": run_culls();
       "ports": run_ports();
       "point_stall": run_point_stall();
       "tri_stall": run_tri_stall();
