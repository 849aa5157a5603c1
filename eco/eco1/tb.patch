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
@@ -177,6 +179,7 @@
   int offer_limit = 0;
   bit hold_offers = 1'b0;
   bit offering = 1'b0;
+  bit offer_in_reset = 1'b0;
   bit patch_taken = 1'b0;
   int gap_left = 0;
   longint last_accept_edge = -100;
@@ -328,6 +331,19 @@
   logic [11:0] unmapped_addresses [7] = '{12'h00C, 12'h024, 12'h028, 12'h040, 12'h100, 12'h800,
                                           12'hFFC};
 
+  // Timed snapshots: first patch of each group (live, its first two beats leave at the copy edge
+  // less one and at the copy edge), the culled target, copy edge less the target's accept, and
+  // the shortest gap from the patch ahead to the target that patch_ready allows (0 where the
+  // target follows the first patch)
+  int timed_first [13] = '{14, 20, 26, 32, 44, 50, 56, 62, 68, 128, 167, 171, 174};
+  int timed_target [13] = '{15, 21, 27, 33, 45, 51, 57, 64, 70, 130, 169, 173, 175};
+  int timed_offset [13] = '{-3, -2, -1, 0, 1, 2, 3, 1, 2, 1, 1, 2, 2};
+  int timed_gap [13] = '{0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 7, 7, 0};
+
+  // Core resets that act one and two edges after the accept of a culled patch
+  int reset_target [2] = '{176, 180};
+  int reset_edges [2] = '{1, 2};
+
   // Table fields
   function automatic logic [255:0] patch_word(int index);
     return patch_table[index][255:0];
@@ -1057,7 +1073,7 @@
       next_patch++;
       gap_left = next_patch < patch_count ? patch_gap(next_patch) : 0;
     end
-    if (!core_rst_n) begin
+    if (!core_rst_n && !offer_in_reset) begin
       offering = 1'b0;
     end else if (!offering && next_patch < offer_limit && !hold_offers) begin
       if (gap_left > 0) begin
@@ -1580,6 +1596,253 @@
     play(patch_count);
   endtask
 
+  // Snapshot whose copy edge falls offset edges after the accept of the culled patch target. The
+  // request is raised at the apb_clk edge after the one that completes the SNAP write and passes
+  // two core_clk flops, so the copy holds the counters as they stand after the second core_clk
+  // edge past that apb_clk edge. That edge is the copy edge here. An accept or a cull reaches
+  // its counter when it comes at least ACCEPT_COUNT_EDGES edges before it, a point transfer at
+  // least one edge before.
+  //
+  // The live patch first is accepted so that its first beat leaves at the copy edge less one and
+  // its second at the copy edge. POINTS then places the copy to the edge from both sides, and the
+  // change under test does not touch how POINTS counts. The patch ahead of the target is accepted
+  // at a planned edge, and the target is offered from then on, so it is taken as soon as
+  // patch_ready allows and must land at the planned gap. The SNAP write waits one apb_clk period,
+  // so that the first patch, taken 29 edges before the copy, can still be offered after the plan.
+  task automatic snapshot_at_offset(input int first, input int target, input int offset,
+                                    input int gap);
+    longint request_ps;
+    longint request_phase;
+    longint copy_edge;
+    longint planned [int];
+    longint beat_points [longint];
+    logic [31:0] patches_expected;
+    logic [31:0] culled_expected;
+    logic [31:0] points_expected;
+    logic [31:0] live_read;
+    logic [31:0] live_expected;
+    bit watching;
+    string kind;
+    string sign;
+    string where;
+
+    // Check that the cases still hold the group
+    if (patch_culled(first) || beat_count(first) < 2 || !patch_culled(target) ||
+        patch_prompt(target) || target <= first) begin
+      fail($sformatf("bench: patches %0d to %0d do not form a timed snapshot group", first, target));
+    end
+    kind = patch_word(target)[209:208] == 2'd3 ? "domain code 3" : "factor cull";
+    if (target - first > 1 && patch_culled(target - 1)) begin
+      kind = $sformatf("%s, %0d edges after the culled patch %0d", kind, gap, target - 1);
+    end else if (target - first > 1) begin
+      kind = $sformatf("%s, %0d edges after the live patch %0d", kind, gap, target - 1);
+    end
+    sign = offset > 0 ? "+" : "";
+    where = $sformatf("timed snapshot at offset %s%0d (patch %0d, %s)", sign, offset, target, kind);
+
+    // Drain the patches ahead of the group
+    play(first);
+    wait_drained();
+    while (!patch_ready) begin
+      @(posedge core_clk);
+    end
+
+    // Find a request edge clear of core_clk edges
+    do begin
+      @(posedge apb_clk);
+      delay_ps(APB_PERIOD_PS / 10);
+      request_ps = last_apb_rise_ps + 4 * APB_PERIOD_PS;
+      request_phase = (request_ps - last_core_rise_ps) % core_period_ps;
+    end while (request_phase < REQUEST_MARGIN_PS ||
+               request_phase > core_period_ps - REQUEST_MARGIN_PS);
+    copy_edge = cycle + (request_ps - last_core_rise_ps) / core_period_ps + 2;
+
+    // Plan the target, the patch ahead of it and the live patch first
+    planned[target] = copy_edge - longint'(offset);
+    if (target - first > 1) begin
+      planned[target - 1] = planned[target] - longint'(gap);
+    end
+    planned[first] = copy_edge - longint'(L_FIRST_POINT) - 2;
+    if (planned[first] <= cycle + 1) begin
+      fail($sformatf("bench: %s: no room for patch %0d at edge %0d", where, first,
+                     planned[first]));
+    end
+
+    // Write SNAP, offer the group and note every point transfer
+    patches_expected = patches_since_reset;
+    culled_expected = culled_since_reset;
+    points_expected = points_since_reset[31:0];
+    watching = 1'b1;
+    fork
+      begin
+        delay_ps(APB_PERIOD_PS);
+        write_reg(ADDR_SNAP, 32'h0, 1'b1);
+        read_copies(APB_WAIT_LIMIT);
+      end
+      begin
+        foreach (planned[index]) begin
+          if (index == target && target - first > 1) begin
+            break;
+          end
+          offer_limit = index;
+          while (cycle < planned[index] - 1) begin
+            @(posedge core_clk);
+            delay_ps(core_high_ps / 2);
+          end
+          if (!patch_ready || next_patch != index) begin
+            fail({$sformatf("%s: patch_ready %b and patch %0d next in the cycle before the ", where,
+                            patch_ready, next_patch),
+                  $sformatf("planned accept of patch %0d", index)});
+          end
+          offer_limit = index == target - 1 ? target + 1 : index + 1;
+        end
+      end
+      begin
+        while (watching) begin
+          @(negedge core_clk);
+          if (point_valid && point_ready) begin
+            beat_points[cycle + 1] = longint'(popcount4(point_mask));
+          end
+          watching = cycle <= copy_edge + 1;
+        end
+      end
+    join
+
+    // Check the plan
+    for (int index = first; index <= target; index++) begin
+      if (next_patch <= index ||
+          (planned.exists(index) && accept_edge[index] != planned[index])) begin
+        fail($sformatf("%s: patch %0d accepted at edge %0d, planned at %0d", where, index,
+                       accept_edge[index], planned[index]));
+      end
+      if (accept_edge[index] + longint'(ACCEPT_COUNT_EDGES) <= copy_edge) begin
+        patches_expected++;
+        culled_expected += patch_culled(index) ? 32'd1 : 32'd0;
+      end
+    end
+
+    // Place the copy edge by POINTS
+    if (!beat_points.exists(copy_edge - 1) || !beat_points.exists(copy_edge) ||
+        beat_points[copy_edge - 1] == 0 || beat_points[copy_edge] == 0) begin
+      fail($sformatf("bench: %s: no point transfer at edge %0d or %0d to place the copy", where,
+                     copy_edge - 1, copy_edge));
+    end
+    foreach (beat_points[edge_number]) begin
+      if (edge_number < copy_edge) begin
+        points_expected += 32'(beat_points[edge_number]);
+      end
+    end
+    if (copy_points !== points_expected) begin
+      fail({$sformatf("%s: POINTS read %0d, expected %0d from the beats taken before edge %0d ",
+                      where, copy_points, points_expected, copy_edge),
+            $sformatf("(beats at edges %0d and %0d), so the copy is not at edge %0d", copy_edge - 1,
+                      copy_edge, copy_edge)});
+    end
+
+    // Check the live count, then each counter against its two-edge delay
+    live_read = copy_patches - copy_culled;
+    live_expected = patches_expected - culled_expected;
+    if (live_read !== live_expected) begin
+      fail({$sformatf("%s: PATCHES - CULLED read %0d (PATCHES %0d, CULLED %0d), ", where,
+                      live_read, copy_patches, copy_culled),
+            $sformatf("expected %0d live patches at the copy edge %0d", live_expected, copy_edge)});
+    end
+    if (copy_patches !== patches_expected || copy_culled !== culled_expected) begin
+      fail({$sformatf("%s: PATCHES %0d and CULLED %0d read at the copy edge %0d, expected ", where,
+                      copy_patches, copy_culled, copy_edge),
+            $sformatf("%0d and %0d with every accept and cull counted two edges after the accept",
+                      patches_expected, culled_expected)});
+    end
+    say({$sformatf("%s: copy edge %0d, accept edge %0d, PATCHES %0d, CULLED %0d, %0d live, ", where,
+                   copy_edge, accept_edge[target], copy_patches, copy_culled, live_read),
+         $sformatf("POINTS %0d with beats at edges %0d and %0d", copy_points, copy_edge - 1,
+                   copy_edge)});
+  endtask
+
+  // Core reset that acts the given number of edges after the accept of the culled patch index.
+  // The offer is kept at the port while the pin is low, because the accept edge comes after the
+  // edge that first samples the pin low when the reset acts one edge after it.
+  task automatic reset_after_cull(input int index, input int edges);
+    longint accept_target;
+    longint pin_cycle;
+    longint release_apb;
+    string where;
+
+    if (!patch_culled(index) || patch_prompt(index)) begin
+      fail($sformatf("bench: patch %0d is not a culled patch for a timed core reset", index));
+    end
+    where = $sformatf("core reset %0d edge(s) after the accept of culled patch %0d", edges, index);
+
+    // Drain the patches ahead of it
+    play(index);
+    wait_drained();
+    while (!patch_ready) begin
+      @(posedge core_clk);
+    end
+
+    // Offer the patch for edge accept_target and drop the pin for one edge
+    accept_target = cycle + 4;
+    pin_cycle = accept_target + longint'(edges) - 3;
+    offer_in_reset = 1'b1;
+    exit_check_armed = 1'b1;
+    for (longint step = cycle + 1; step <= pin_cycle + 1 || step < accept_target; step++) begin
+      while (cycle < step) begin
+        @(posedge core_clk);
+        delay_ps(core_high_ps / 2);
+      end
+      if (step == accept_target - 1) begin
+        if (!patch_ready) begin
+          fail($sformatf("%s: patch_ready low in the cycle before the planned accept", where));
+        end
+        offer_limit = index + 1;
+      end
+      if (step == pin_cycle || step == pin_cycle + 1) begin
+        @(negedge core_clk);
+        delay_ps((core_period_ps - core_high_ps) / 2);
+        clear_of_edges();
+        core_rst_n = step != pin_cycle;
+      end
+    end
+    while (cycle < accept_target + 2) begin
+      @(posedge core_clk);
+    end
+    offer_in_reset = 1'b0;
+    if (next_patch <= index || accept_edge[index] != accept_target) begin
+      fail($sformatf("%s: patch accepted at edge %0d, planned at %0d", where, accept_edge[index],
+                     accept_target));
+    end
+    say($sformatf("%s: accept at edge %0d, pin sampled low at edge %0d", where, accept_target,
+                  pin_cycle + 1));
+
+    // Wait for the core to take its control word, then expect the counts since the reset
+    release_apb = apb_cycle;
+    while (exit_check_armed) begin
+      @(posedge core_clk);
+      if (apb_cycle - release_apb > longint'(BLIND_RESET_APB_BOUND)) begin
+        fail($sformatf("%s: patch_ready still low %0d apb_clk edges later", where,
+                       apb_cycle - release_apb));
+      end
+    end
+    wait_status(STATUS_CORE_WAIT, 1'b0, "core ready after the timed reset");
+    snapshot_exact(where);
+  endtask
+
+  task automatic run_culls();
+    say({"timed snapshots: copy edge taken as the second core_clk edge after the apb_clk edge ",
+         "that follows the SNAP write (request raised there, two synchronizer flops), placed by ",
+         "the beats of a live patch and the group offered at planned edges"});
+    for (int group = 0; group < $size(timed_target); group++) begin
+      snapshot_at_offset(timed_first[group], timed_target[group], timed_offset[group],
+                         timed_gap[group]);
+    end
+    say($sformatf("timed snapshots: %0d groups, every copy at its edge with the counts predicted",
+                  $size(timed_target)));
+    for (int pulse = 0; pulse < $size(reset_target); pulse++) begin
+      reset_after_cull(reset_target[pulse], reset_edges[pulse]);
+    end
+    play(patch_count);
+  endtask
+
   task automatic run_ports();
     logic [31:0] status;
     int index;
@@ -2638,7 +2901,8 @@
     say("resets released");
 
     case (test_name)
-      "domains", "culls", "quad64", "workload": run_plain();
+      "domains", "quad64", "workload": run_plain();
+      "culls": run_culls();
       "ports": run_ports();
       "point_stall": run_point_stall();
       "tri_stall": run_tri_stall();
