--- a/tb/tess_tb.sv
+++ b/tb/tess_tb.sv
@@ -54,6 +54,12 @@
   localparam int LEAD_LIMIT = 16;
   localparam int ACCEPT_COUNT_EDGES = 2;
   localparam longint REQUEST_MARGIN_PS = 100;
+  localparam int HELD_LEADS = 4;
+  localparam int FACTOR_SLOTS = 128;
+  localparam int RANDOM_APB_RESETS = 24;
+  localparam int SHORT_PULSES = 6;
+  localparam int PULSE_STATUS_READS = 4;
+  localparam int PULSE_STALL_CYCLES = 200;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -64,6 +70,11 @@
   localparam logic [11:0] ADDR_TRIS = 12'h01C;
   localparam logic [11:0] ADDR_ID = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h7E55_0401;
+  // CTRL before each held access. ENABLE is cleared so that this value differs from both the
+  // reset value and HELD_WRITE_VALUE, and a read of CTRL tells the three apart. The core is idle
+  // there, so stopping acceptance holds back no patch.
+  localparam logic [31:0] HELD_CTRL_VALUE = 32'h2;
+  localparam logic [31:0] HELD_WRITE_VALUE = 32'h3;
 
   localparam int STATUS_IDLE = 0;
   localparam int STATUS_CORE_WAIT = 1;
@@ -165,7 +176,7 @@
   longint last_core_rise_ps = -1;
   longint last_apb_rise_ps = -1;
   longint core_fall_ps = 0;
-  longint apb_fall_ps = 0;
+  longint apb_fall_edge = 0;
   bit core_fall_pending = 1'b0;
   int core_reset_edges = 0;
   bit apb_fall_pending = 1'b0;
@@ -174,6 +185,19 @@
   bit monitors_on = 1'b0;
   bit expect_patch_ready_low = 1'b0;
 
+  // Reset pins as sampled at the last two edges of their clocks, and the edges at which a reset
+  // acted with a transfer offered, and with one made
+  bit core_pin_last = 1'b0;
+  bit core_pin_before = 1'b0;
+  bit apb_pin_last = 1'b0;
+  bit apb_pin_before = 1'b0;
+  bit ready_rule = 1'b0;
+  bit tally_transfers = 1'b0;
+  int core_acting_offers = 0;
+  int apb_acting_accesses = 0;
+  int core_acting_transfers = 0;
+  int apb_acting_transfers = 0;
+
   // Patch driver
   int next_patch = 0;
   int offer_limit = 0;
@@ -503,6 +527,21 @@
     clear_of_edges();
   endtask
 
+  // Wait until the given edge has passed, and step past it so that its count has been taken
+  task automatic wait_core_edge(input longint edge_number);
+    while (cycle < edge_number) begin
+      @(posedge core_clk);
+      delay_ps(1);
+    end
+  endtask
+
+  task automatic wait_apb_edge(input longint edge_number);
+    while (apb_cycle < edge_number) begin
+      @(posedge apb_clk);
+      delay_ps(1);
+    end
+  endtask
+
   // Clocks
   initial begin
     wait (started);
@@ -538,11 +577,15 @@
     end else if (!core_rst_n) begin
       core_reset_edges = 1;
     end
+    core_pin_before = core_pin_last;
+    core_pin_last = core_rst_n;
   end
 
   always @(posedge apb_clk) begin
     apb_cycle = apb_cycle + 1;
     last_apb_rise_ps = now_ps();
+    apb_pin_before = apb_pin_last;
+    apb_pin_last = apb_rst_n;
   end
 
   always @(negedge core_rst_n) begin
@@ -551,10 +594,33 @@
   end
 
   always @(negedge apb_rst_n) begin
-    apb_fall_ps = now_ps();
+    apb_fall_edge = apb_cycle;
     apb_fall_pending = 1'b1;
   end
 
+  // A synchronized reset acts at an edge when its pin was sampled low two edges before, and in
+  // test_mode when the pin is low at that edge. Called between the edges, for the coming edge.
+  function automatic bit core_reset_acts();
+    return test_mode ? !core_rst_n : !core_pin_before;
+  endfunction
+
+  function automatic bit apb_reset_acts();
+    return test_mode ? !apb_rst_n : !apb_pin_before;
+  endfunction
+
+  function automatic string access_kind(bit write);
+    string kind;
+    kind = write ? "write" : "read";
+    return kind;
+  endfunction
+
+  function automatic string pin_sample(string pin, longint edge_number);
+    if (test_mode) begin
+      return $sformatf("%s low in test_mode", pin);
+    end
+    return $sformatf("%s sampled low at edge %0d", pin, edge_number - 2);
+  endfunction
+
   // Outputs change only right after their own clock's rising edge
   wire [223:0] core_outputs = {scan_out[6:0], patch_ready, point_valid, point_data, point_mask,
                                point_last, point_patch_id, tri_valid, tri_data, tri_last};
@@ -578,25 +644,78 @@
   logic [223:0] core_outputs_before = '0;
   logic [34:0] apb_outputs_before = '0;
 
+  // In test_mode each ready is gated by its reset pin, so patch_ready alone may change at the
+  // moment that core_rst_n or test_mode changes, and apb_pready alone at a change of apb_rst_n
+  // or test_mode. The pins are watched here too, so that the time of their change is known
+  // whichever of the two events comes first.
+  logic [1:0] core_gate_inputs = 2'b00;
+  logic [1:0] apb_gate_inputs = 2'b00;
+  longint core_gate_ps = -1;
+  longint apb_gate_ps = -1;
+
+  // Take the first snapshot of each monitor 1 ps after time zero. The flops of a netlist start at
+  // random values that raise no event, so a snapshot left at '0 would report a change that never
+  // happened.
   initial begin
+    delay_ps(1);
+    core_outputs_before = core_outputs;
     forever begin
-      @(core_outputs);
-      if (started && now_ps() > 0 && !at_core_rise(now_ps())) begin
-        fail($sformatf("%s changed at %0d ps, off the core_clk rising edge",
-                       changed_ports(core_outputs_before, core_outputs), now_ps()));
+      @(core_outputs or core_rst_n or test_mode);
+      if ({core_rst_n, test_mode} !== core_gate_inputs) begin
+        if (test_mode || core_gate_inputs[0]) begin
+          core_gate_ps = now_ps();
+        end
+        core_gate_inputs = {core_rst_n, test_mode};
+      end
+      if (core_outputs !== core_outputs_before) begin
+        if (started && now_ps() > 0 && !at_core_rise(now_ps()) &&
+            !(changed_ports(core_outputs_before, core_outputs) == " patch_ready" &&
+              now_ps() == core_gate_ps)) begin
+          fail($sformatf("%s changed at %0d ps, off the core_clk rising edge",
+                         changed_ports(core_outputs_before, core_outputs), now_ps()));
+        end
+        core_outputs_before = core_outputs;
       end
-      core_outputs_before = core_outputs;
     end
   end
 
   initial begin
+    delay_ps(1);
+    apb_outputs_before = apb_outputs;
     forever begin
-      @(apb_outputs);
-      if (started && now_ps() > 0 && !at_apb_rise(now_ps())) begin
-        fail($sformatf("APB outputs %h changed to %h at %0d ps, off the apb_clk rising edge",
-                       apb_outputs_before, apb_outputs, now_ps()));
+      @(apb_outputs or apb_rst_n or test_mode);
+      if ({apb_rst_n, test_mode} !== apb_gate_inputs) begin
+        if (test_mode || apb_gate_inputs[0]) begin
+          apb_gate_ps = now_ps();
+        end
+        apb_gate_inputs = {apb_rst_n, test_mode};
+      end
+      if (apb_outputs !== apb_outputs_before) begin
+        if (started && now_ps() > 0 && !at_apb_rise(now_ps()) &&
+            !((apb_outputs ^ apb_outputs_before) == 35'b10 && now_ps() == apb_gate_ps)) begin
+          fail($sformatf("APB outputs %h changed to %h at %0d ps, off the apb_clk rising edge",
+                         apb_outputs_before, apb_outputs, now_ps()));
+        end
+        apb_outputs_before = apb_outputs;
       end
-      apb_outputs_before = apb_outputs;
+    end
+  end
+
+  // Time of the last change of each ready
+  longint patch_ready_change_ps = -1;
+  longint apb_pready_change_ps = -1;
+
+  initial begin
+    forever begin
+      @(patch_ready);
+      patch_ready_change_ps = now_ps();
+    end
+  end
+
+  initial begin
+    forever begin
+      @(apb_pready);
+      apb_pready_change_ps = now_ps();
     end
   end
 
@@ -1205,6 +1324,32 @@
     end
   endfunction
 
+  // No patch transfers at an edge at which the core reset acts. In the timed resets patch_ready
+  // must also be low before every such edge, offered or not. The random resets only count the
+  // transfers and fail at their end.
+  function automatic void check_core_reset_edge();
+    string message;
+    if (!core_reset_acts()) begin
+      return;
+    end
+    if (ready_rule && patch_ready) begin
+      fail({$sformatf("patch_ready high in the cycle before core_clk edge %0d, ", cycle + 1),
+            $sformatf("at which the core reset acts (%s)", pin_sample("core_rst_n", cycle + 1))});
+    end
+    if (patch_valid) begin
+      core_acting_offers++;
+    end
+    if (patch_valid && patch_ready) begin
+      core_acting_transfers++;
+      message = {$sformatf("patch %0d transferred at core_clk edge %0d, ", next_patch, cycle + 1),
+                 $sformatf("at which the core reset acts (%s)", pin_sample("core_rst_n", cycle + 1))};
+      if (!tally_transfers) begin
+        fail(message);
+      end
+      say(message);
+    end
+  endfunction
+
   // Sample everything between the edges, so inputs and outputs are both stable
   always @(negedge core_clk) begin
     if (started && !failed) begin
@@ -1244,6 +1389,7 @@
       drive_patch();
 
       if (monitors_on) begin
+        check_core_reset_edge();
         if (patch_valid && patch_ready) begin
           accept_patch(cycle + 1);
         end
@@ -1278,9 +1424,49 @@
     end
   end
 
+  // No access completes at an edge at which the APB reset acts, and in the timed resets
+  // apb_pready must be low before every such edge
+  function automatic void check_apb_reset_edge();
+    string message;
+    if (!apb_reset_acts()) begin
+      return;
+    end
+    if (ready_rule && apb_pready) begin
+      fail({$sformatf("apb_pready high in the cycle before apb_clk edge %0d, ", apb_cycle + 1),
+            $sformatf("at which the APB reset acts (%s)", pin_sample("apb_rst_n", apb_cycle + 1))});
+    end
+    if (apb_psel && apb_penable) begin
+      apb_acting_accesses++;
+    end
+    if (apb_psel && apb_penable && apb_pready) begin
+      apb_acting_transfers++;
+      message = {$sformatf("APB %s of %h completed at apb_clk edge %0d, ", access_kind(apb_pwrite),
+                           apb_paddr, apb_cycle + 1),
+                 $sformatf("at which the APB reset acts (%s)", pin_sample("apb_rst_n", apb_cycle + 1))};
+      if (!tally_transfers) begin
+        fail(message);
+      end
+      say(message);
+    end
+  endfunction
+
+  // The master drives on the falling edge, so the port is sampled a quarter period after it
+  initial begin
+    wait (started);
+    forever begin
+      @(negedge apb_clk);
+      delay_ps(APB_PERIOD_PS / 4);
+      if (!failed && apb_cycle >= 2) begin
+        check_apb_reset_edge();
+      end
+    end
+  end
+
+  // apb_pready is gated by the synchronized reset, so it is low from the second edge that
+  // samples the pin low
   always @(negedge apb_clk) begin
     if (started && !failed) begin
-      if (apb_fall_pending && last_apb_rise_ps > apb_fall_ps) begin
+      if (apb_fall_pending && apb_cycle - apb_fall_edge >= 2) begin
         apb_fall_pending = 1'b0;
         apb_reset_checked = 1'b1;
       end
@@ -1895,10 +2081,398 @@
     wait_status(STATUS_IDLE, 1'b1, "idle once the held triangle left");
     say("STATUS.IDLE follows the held triangle through its synchronizer");
 
+    test_mode_gates();
     test_mode_reset();
+    index = slot_wrap_end(phase_end(2));
+    play(index);
+    wait_accepted(index);
+    say($sformatf("factor-buffer slots wrapped by patch %0d", index - 1));
+    random_resets();
     play(patch_count);
   endtask
 
+  // End of the patches from first on that take every factor-buffer slot once and one more
+  function automatic int slot_wrap_end(int first);
+    int live = 0;
+    int index = first;
+    while (index < patch_count && live <= FACTOR_SLOTS) begin
+      live += patch_culled(index) ? 0 : 1;
+      index++;
+    end
+    return index;
+  endfunction
+
+  // Resets of both domains at random times in traffic, with the patch offer held across every core
+  // reset and APB accesses running throughout. Core resets come 0 to 30 edges after patch_ready is
+  // back, until the patches run out. The monitors count the edges at which a reset acts with a
+  // transfer offered, and the transfers made at any of them, which must be none.
+  task automatic random_resets();
+    int core_resets = 0;
+    int apb_resets = 0;
+    int accesses = 0;
+    int core_offers_before;
+    int apb_accesses_before;
+    bit resets_done = 1'b0;
+
+    core_offers_before = core_acting_offers;
+    apb_accesses_before = apb_acting_accesses;
+    tally_transfers = 1'b1;
+    offer_in_reset = 1'b1;
+    play(patch_count);
+    short_pulses();
+    say($sformatf("random resets of both domains from patch %0d on", next_patch));
+    fork
+      begin
+        fork
+          // Core resets, the offer held
+          while (next_patch < patch_count) begin
+            while (!patch_ready) begin
+              @(posedge core_clk);
+            end
+            repeat (random_range(0, 30)) @(posedge core_clk);
+            random_core_phase();
+            core_rst_n = 1'b0;
+            repeat (random_range(1, 6)) @(posedge core_clk);
+            random_core_phase();
+            core_rst_n = 1'b1;
+            core_resets++;
+          end
+          // APB resets
+          while (apb_resets < RANDOM_APB_RESETS) begin
+            repeat (random_range(2, 12)) @(posedge apb_clk);
+            random_apb_phase();
+            apb_rst_n = 1'b0;
+            repeat (random_range(1, 4)) @(posedge apb_clk);
+            random_apb_phase();
+            apb_rst_n = 1'b1;
+            apb_release_cycle = apb_cycle;
+            ctrl_shadow = 32'h1;
+            apb_resets++;
+          end
+        join
+        resets_done = 1'b1;
+      end
+      // APB traffic
+      while (!resets_done) begin
+        background_access(accesses);
+        accesses++;
+      end
+    join
+    offer_in_reset = 1'b0;
+    tally_transfers = 1'b0;
+    copy_patches = 0;
+    copy_culled = 0;
+    copy_points = 0;
+    copy_tris = 0;
+
+    // Check that the resets met transfers on both ports, and that none took place
+    say({$sformatf("random resets: %0d core and %0d APB resets, %0d APB accesses; ", core_resets,
+                   apb_resets, accesses),
+         $sformatf("reset acting with a patch offered at %0d core_clk edges and with an access ",
+                   core_acting_offers - core_offers_before),
+         $sformatf("in its access phase at %0d apb_clk edges",
+                   apb_acting_accesses - apb_accesses_before)});
+    if (core_acting_transfers != 0 || apb_acting_transfers != 0) begin
+      fail({$sformatf("random resets: %0d patch transfer(s) and %0d APB access(es) completed at ",
+                      core_acting_transfers, apb_acting_transfers),
+            "edges at which their reset acts, none allowed"});
+    end
+    if (core_acting_offers == core_offers_before || apb_acting_accesses == apb_accesses_before) begin
+      fail("bench: random resets met no offered patch or no access where a reset acts");
+    end
+    say("random resets: no transfer at an edge at which a reset acts");
+  endtask
+
+  // Reset pulses shorter than a period that span no rising edge of their clock reach neither
+  // synchronizer, so the domain must run on as if there had been none. Core pulses come with a
+  // patch in flight, and each is followed by STATUS reads. APB pulses come around CTRL reads with
+  // ENABLE cleared, so that a reset would show in CTRL and would let patches in again.
+  task automatic short_pulses();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] held;
+    longint width;
+    longint edge_number;
+    longint pulse_start_ps;
+    int pulse_last_patch = -1;
+    int first_patch = -1;
+    int in_flight_pulses = 0;
+
+    // Core pulses, each after one more live patch is taken
+    offer_limit = next_patch;
+    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
+      do begin
+        offer_limit = next_patch + 1;
+        wait_accepted(offer_limit);
+      end while (tri_queue.size() == 0 && next_patch < patch_count);
+      repeat (random_range(0, 20)) @(posedge core_clk);
+      @(posedge core_clk);
+      delay_ps(longint'(random_range(12, int'(core_period_ps) - 60)));
+      clear_of_edges();
+      width = longint'(random_range(10, int'(last_core_rise_ps + core_period_ps - now_ps()) - 12));
+      edge_number = cycle;
+      pulse_start_ps = now_ps();
+      if (tri_queue.size() != 0) begin
+        first_patch = first_patch < 0 ? tri_queue[0] : first_patch;
+        pulse_last_patch = tri_queue[$];
+        in_flight_pulses++;
+      end
+      core_rst_n = 1'b0;
+      delay_ps(width);
+      core_rst_n = 1'b1;
+      if (cycle != edge_number) begin
+        fail("bench: the core_rst_n pulse spanned a core_clk edge");
+      end
+      say({$sformatf("core_rst_n low for %0d ps between core_clk edges %0d and %0d, ", width,
+                     edge_number, edge_number + 1),
+           $sformatf("%0d patch(es) in flight", tri_queue.size())});
+      for (int read = 0; read < PULSE_STATUS_READS; read++) begin
+        read_status(status);
+        if (status[STATUS_CORE_WAIT] !== 1'b0) begin
+          fail({$sformatf("core_rst_n low for %0d ps between core_clk edges %0d and %0d: ", width,
+                          edge_number, edge_number + 1),
+                $sformatf("STATUS.CORE_WAIT read 1 at apb_clk edge %0d, expected 0 with no reset",
+                          apb_cycle)});
+        end
+      end
+
+      // Wait for the patches in flight at the pulse to leave
+      while (tri_queue.size() != 0 && tri_queue[0] <= pulse_last_patch) begin
+        @(posedge core_clk);
+        if (cycle - last_progress > PULSE_STALL_CYCLES) begin
+          fail({$sformatf("patch %0d, in flight at the core_rst_n pulse at %0d ps, was dropped: ",
+                          tri_queue[0], pulse_start_ps),
+                $sformatf("no beat or triangle for %0d core_clk cycles", PULSE_STALL_CYCLES)});
+        end
+      end
+    end
+    if (in_flight_pulses == 0) begin
+      fail("bench: no core_rst_n pulse met a patch in flight");
+    end
+
+    // APB pulses, around a CTRL read and before another
+    held = {30'h0, ctrl_shadow[1], 1'b0};
+    write_reg(ADDR_CTRL, held);
+    ctrl_shadow = held;
+    repeat (6) @(posedge apb_clk);
+    expect_patch_ready_low = 1'b1;
+    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
+      fork
+        read_reg(ADDR_CTRL, data);
+        begin
+          repeat (random_range(0, 2)) @(posedge apb_clk);
+          @(posedge apb_clk);
+          delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 200)));
+          clear_of_edges();
+          width = longint'(random_range(20, int'(last_apb_rise_ps + APB_PERIOD_PS - now_ps())
+                                        - 50));
+          edge_number = apb_cycle;
+          apb_rst_n = 1'b0;
+          delay_ps(width);
+          apb_rst_n = 1'b1;
+          if (apb_cycle != edge_number) begin
+            fail("bench: the apb_rst_n pulse spanned an apb_clk edge");
+          end
+        end
+      join
+      if (data[1:0] !== held[1:0]) begin
+        fail({$sformatf("CTRL read %h around an apb_rst_n pulse of %0d ps ", data, width),
+              $sformatf("between apb_clk edges %0d and %0d, expected %h", edge_number,
+                        edge_number + 1, held)});
+      end
+      read_expect(ADDR_CTRL, held, 32'h3,
+                  $sformatf("apb_rst_n low for %0d ps between apb_clk edges %0d and %0d: CTRL",
+                            width, edge_number, edge_number + 1));
+      say($sformatf("apb_rst_n low for %0d ps between apb_clk edges %0d and %0d, CTRL kept %h",
+                    width, edge_number, edge_number + 1, held));
+    end
+    expect_patch_ready_low = 1'b0;
+    ctrl_shadow = {30'h0, held[1], 1'b1};
+    write_reg(ADDR_CTRL, ctrl_shadow);
+    offer_limit = patch_count;
+    say({$sformatf("short pulses: %0d core_rst_n pulses, %0d with patches in flight, ",
+                   SHORT_PULSES, in_flight_pulses),
+         $sformatf("and %0d apb_rst_n pulses ignored; patches %0d to %0d left whole", SHORT_PULSES,
+                   first_patch, pulse_last_patch)});
+  endtask
+
+  // Reads of ID and CTRL and writes of CTRL's reset value, which any reset leaves as they are
+  task automatic background_access(input int number);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [11:0] address;
+    bit write;
+    bit slverr;
+    int waits;
+
+    write = number % 3 == 1;
+    address = number % 3 == 0 ? ADDR_ID : ADDR_CTRL;
+    expected = number % 3 == 0 ? ID_VALUE : 32'h1;
+    apb_access(write, address, 32'h1, data, slverr, waits);
+    if (slverr || (!write && data !== expected)) begin
+      fail($sformatf("random resets: %s of %h gave %h, pslverr %b after %0d wait(s), expected %h",
+                     access_kind(write), address, data, slverr, waits, expected));
+    end
+  endtask
+
+  // test_mode selects the reset that gates each ready, so with both pins high a change of test_mode
+  // must leave both readies as they are. With a pin low and its synchronized reset still high,
+  // raising test_mode must take that ready low in the same time step. The core is idle throughout.
+  task automatic test_mode_gates();
+    logic [31:0] data;
+    bit slverr;
+    int waits;
+    longint setup_edge;
+    longint release_edge;
+    longint done_edge;
+    longint raise_ps;
+    longint width;
+
+    while (!patch_ready) begin
+      @(posedge core_clk);
+    end
+
+    // Pulse test_mode with both pins high in the access phase of an ID read. The pulse lies between
+    // two edges of both clocks, so that no flop sees test_mode high.
+    wait_apb_edge(apb_cycle + 1);
+    setup_edge = apb_cycle + 2;
+    fork
+      begin
+        wait_apb_edge(setup_edge - 1);
+        apb_access(1'b0, ADDR_ID, '0, data, slverr, waits);
+      end
+      begin
+        wait_apb_edge(setup_edge);
+        delay_ps(APB_PERIOD_PS / 2 + longint'(random_range(50, 1500)));
+        @(posedge core_clk);
+        delay_ps(longint'(random_range(12, int'(core_high_ps))));
+        clear_of_edges();
+        width = longint'(random_range(20, int'(last_core_rise_ps + core_period_ps - now_ps())
+                                      - 12));
+        if (!patch_ready || !apb_pready) begin
+          fail({$sformatf("bench: patch_ready %b apb_pready %b before the test_mode pulse, ",
+                          patch_ready, apb_pready),
+                "both high expected"});
+        end
+        raise_ps = now_ps();
+        test_mode = 1'b1;
+        delay_ps(width);
+        test_mode = 1'b0;
+        delay_ps(1);
+        if (patch_ready_change_ps >= raise_ps || apb_pready_change_ps >= raise_ps || !patch_ready ||
+            !apb_pready) begin
+          fail({$sformatf("test_mode high from %0d to %0d ps with both reset pins high: ", raise_ps,
+                          raise_ps + width),
+                $sformatf("patch_ready last changed at %0d ps, apb_pready at %0d ps, ",
+                          patch_ready_change_ps, apb_pready_change_ps),
+                "expected both to stay high"});
+        end
+      end
+    join
+    if (slverr || data !== ID_VALUE || waits != 0) begin
+      fail($sformatf("ID read across the test_mode pulse gave %h, pslverr %b, after %0d wait(s)",
+                     data, slverr, waits));
+    end
+    say($sformatf("test_mode pulse of %0d ps with both pins high moved neither ready", width));
+
+    for (int lead = 0; lead < 2; lead++) begin
+      // Drop apb_rst_n in the access phase of an ID read, then core_rst_n, and raise test_mode before
+      // either synchronized reset falls, lead core_clk edges after the core pin. Both resets are then
+      // asserted when test_mode rises.
+      while (!patch_ready) begin
+        @(posedge core_clk);
+      end
+      wait_apb_edge(apb_cycle + 1);
+      setup_edge = apb_cycle + 2;
+      release_edge = setup_edge + 3;
+      fork
+        begin
+          wait_apb_edge(setup_edge - 1);
+          apb_access(1'b0, ADDR_ID, '0, data, slverr, waits, 1'b0, 1'b1);
+          done_edge = apb_cycle + 1;
+          apb_idle();
+        end
+        begin
+          wait_apb_edge(setup_edge);
+          delay_ps(longint'(random_range(50, 1000)));
+          clear_of_edges();
+          apb_rst_n = 1'b0;
+          @(posedge core_clk);
+          delay_ps(longint'(random_range(12, int'(core_high_ps))));
+          clear_of_edges();
+          core_rst_n = 1'b0;
+          if (lead == 0) begin
+            delay_ps(longint'(random_range(1, int'(core_high_ps) - 24)));
+          end else begin
+            @(posedge core_clk);
+            delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
+          end
+          clear_of_edges();
+
+          // The master samples apb_pready at the falling edge of apb_clk
+          if (now_ps() > last_apb_rise_ps + APB_PERIOD_PS / 2 - 50) begin
+            fail("bench: test_mode raised after the master sampled apb_pready");
+          end
+          if (!patch_ready || !apb_pready) begin
+            fail({$sformatf("patch_ready %b apb_pready %b with both pins low in func ", patch_ready,
+                            apb_pready),
+                  "before either synchronized reset, both high expected"});
+          end
+          raise_ps = now_ps();
+          test_mode = 1'b1;
+          delay_ps(1);
+          if (patch_ready || patch_ready_change_ps != raise_ps) begin
+            fail({$sformatf("test_mode raised at %0d ps, %0d core_clk edge(s) after core_rst_n fell: ",
+                            raise_ps, lead),
+                  $sformatf("patch_ready %b, last changed at %0d ps, expected low from %0d ps",
+                            patch_ready, patch_ready_change_ps, raise_ps)});
+          end
+          if (apb_pready || apb_pready_change_ps != raise_ps) begin
+            fail({$sformatf("test_mode raised at %0d ps, in the access phase in which apb_rst_n fell: ",
+                            raise_ps),
+                  $sformatf("apb_pready %b, last changed at %0d ps, expected low from %0d ps",
+                            apb_pready, apb_pready_change_ps, raise_ps)});
+          end
+          say($sformatf("test_mode raised %0d core_clk edge(s) after core_rst_n fell, %s", lead,
+                        "both readies low at once"));
+
+          // Release the APB side in test_mode, so that the held read completes
+          wait_apb_edge(release_edge - 1);
+          delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
+          clear_of_edges();
+          apb_rst_n = 1'b1;
+          apb_release_cycle = apb_cycle;
+        end
+      join
+      if (slverr || data !== ID_VALUE || done_edge != release_edge + 1) begin
+        fail({$sformatf("test_mode gate: ID read held across the APB reset gave %h, pslverr %b, at ",
+                        data, slverr),
+              $sformatf("apb_clk edge %0d, expected %h at edge %0d, the second with the pin high",
+                        done_edge, ID_VALUE, release_edge + 1)});
+      end
+
+      // Lower test_mode with both resets asserted, and hold them three edges more
+      random_apb_phase();
+      apb_rst_n = 1'b0;
+      repeat (3) @(posedge apb_clk);
+      random_core_phase();
+      test_mode = 1'b0;
+      repeat (3) @(posedge core_clk);
+      repeat (3) @(posedge apb_clk);
+      random_apb_phase();
+      apb_rst_n = 1'b1;
+      apb_release_cycle = apb_cycle;
+      random_core_phase();
+      core_rst_n = 1'b1;
+      ctrl_shadow = 32'h1;
+      copy_patches = 0;
+      copy_culled = 0;
+      copy_points = 0;
+      copy_tris = 0;
+      say("test_mode lowered with both resets asserted, both released");
+    end
+  endtask
+
   // A core reset in test_mode acts at the first core_clk edge, its synchronizer bypassed. Raise
   // test_mode together with the reset, so that nothing runs with the macros off, and keep
   // scan_en low, so that stitched flops capture as in the RTL.
@@ -1912,13 +2486,18 @@
     end
     test_mode = 1'b1;
     core_rst_n = 1'b0;
+    delay_ps(1);
+    if (patch_ready) begin
+      fail("test_mode reset: patch_ready high after core_rst_n fell, expected low with the pin");
+    end
     @(posedge core_clk);
     @(negedge core_clk);
     if (patch_ready || point_valid || tri_valid) begin
       fail($sformatf("test_mode reset: patch_ready %b point_valid %b tri_valid %b after one edge",
                      patch_ready, point_valid, tri_valid));
     end
-    say("core reset in test_mode acted at the first core_clk edge");
+    say("core reset in test_mode acted at the first core_clk edge, patch_ready low with the pin");
+    test_mode_apb_reset();
     repeat (6) @(posedge core_clk);
     random_core_phase();
     test_mode = 1'b0;
@@ -1927,6 +2506,64 @@
     core_rst_n = 1'b1;
   endtask
 
+  // APB reset in test_mode while the core is held in reset. The pin falls in the access phase of
+  // a read, so apb_pready must fall with it, and the read must complete at the second edge that
+  // finds the pin high.
+  task automatic test_mode_apb_reset();
+    logic [31:0] data;
+    bit slverr;
+    int waits;
+    longint setup_edge;
+    longint release_edge;
+    longint done_edge;
+
+    wait_apb_edge(apb_cycle + 1);
+    setup_edge = apb_cycle + 2;
+    release_edge = setup_edge + 3;
+    fork
+      begin
+        wait_apb_edge(setup_edge - 1);
+        apb_access(1'b0, ADDR_ID, '0, data, slverr, waits, 1'b0, 1'b1);
+        done_edge = apb_cycle + 1;
+        apb_idle();
+      end
+      begin
+        // Drop the pin before the falling edge of apb_clk, at which the master samples apb_pready
+        wait_apb_edge(setup_edge);
+        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) / 2 - 100)));
+        clear_of_edges();
+        if (!apb_pready) begin
+          fail("bench: apb_pready low in the access phase before the APB reset in test_mode");
+        end
+        apb_rst_n = 1'b0;
+        delay_ps(1);
+        if (apb_pready) begin
+          fail("test_mode reset: apb_pready high after apb_rst_n fell, expected low with the pin");
+        end
+        wait_apb_edge(release_edge - 1);
+        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
+        clear_of_edges();
+        apb_rst_n = 1'b1;
+        apb_release_cycle = apb_cycle;
+      end
+    join
+    ctrl_shadow = 32'h1;
+    copy_patches = 0;
+    copy_culled = 0;
+    copy_points = 0;
+    copy_tris = 0;
+
+    // Check the read cut by the reset
+    if (slverr || data !== ID_VALUE || done_edge != release_edge + 1) begin
+      fail({$sformatf("test_mode reset: ID read held across the APB reset gave %h, pslverr %b, at ",
+                      data, slverr),
+            $sformatf("apb_clk edge %0d, expected %h at edge %0d, the second with the pin high",
+                      done_edge, ID_VALUE, release_edge + 1)});
+    end
+    say($sformatf("APB reset in test_mode: apb_pready low with the pin, read completed at edge %0d",
+                  done_edge));
+  endtask
+
   task automatic run_point_stall();
     point_stalls = 1'b1;
     readies_always_high = 1'b0;
@@ -2354,12 +2991,113 @@
     play(phase_end(3));
     wait_drained();
     blind_resets();
+    held_offer_resets();
     play(phase_end(4));
     wait_drained();
     stream_resets();
     play(patch_count);
   endtask
 
+  // Core resets against a patch offer held at the port. The pin is first sampled low 0 to 3 edges
+  // before the offer edge, so the reset acts two edges and one edge after the offer, at it and one
+  // edge before it.
+  task automatic held_offer_resets();
+    if (next_patch + HELD_LEADS > phase_end(4)) begin
+      fail("bench: the core_reset cases have no patches left for the held offers");
+    end
+    for (int lead = 0; lead < HELD_LEADS; lead++) begin
+      held_offer_reset(next_patch, lead);
+    end
+  endtask
+
+  // A patch taken before the reset acts is dropped with it. A patch that meets the reset must stay
+  // at the port, transfer once after the release and be counted once.
+  task automatic held_offer_reset(input int index, input int lead);
+    longint offer_edge;
+    longint first_low;
+    longint acting_last;
+    longint release_apb;
+    int hold;
+    int expected_patches;
+    string where;
+
+    // Drain the patches ahead of it
+    play(index);
+    wait_drained();
+    while (!patch_ready) begin
+      @(posedge core_clk);
+    end
+    wait_core_edge(cycle + 1);
+
+    // Plan the offer and the pin
+    offer_edge = cycle + 5;
+    first_low = offer_edge - longint'(lead);
+    hold = random_range(1, 4);
+    acting_last = first_low + longint'(hold) + 1;
+    where = $sformatf("core reset acting %0d edge(s) after the offer of patch %0d", 2 - lead, index);
+    if (lead == 2) begin
+      where = $sformatf("core reset acting at the offer edge of patch %0d", index);
+    end else if (lead > 2) begin
+      where = $sformatf("core reset acting %0d edge(s) before the offer of patch %0d", lead - 2,
+                        index);
+    end
+
+    // Offer the patch for the offer edge, and hold the pin low for hold edges
+    ready_rule = 1'b1;
+    offer_in_reset = 1'b1;
+    exit_check_armed = 1'b1;
+    for (longint step = cycle + 1; step < first_low + longint'(hold); step++) begin
+      wait_core_edge(step);
+      if (step == offer_edge - 1) begin
+        gap_left = 0;
+        offer_limit = index + 1;
+      end
+      if (step == first_low - 1 || step == first_low + longint'(hold) - 1) begin
+        delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
+        clear_of_edges();
+        core_rst_n = step != first_low - 1;
+      end
+    end
+
+    // Wait for the patch and for patch_ready after the release
+    release_apb = apb_cycle;
+    while (next_patch <= index || exit_check_armed) begin
+      @(posedge core_clk);
+      if (apb_cycle - release_apb > longint'(BLIND_RESET_APB_BOUND)) begin
+        fail($sformatf("%s: patch %0d not taken %0d apb_clk edges after the release", where, index,
+                       apb_cycle - release_apb));
+      end
+    end
+    ready_rule = 1'b0;
+    offer_in_reset = 1'b0;
+
+    // Check the edge of the transfer
+    if (lead < 2 && accept_edge[index] != offer_edge) begin
+      fail($sformatf("%s: patch taken at edge %0d, expected at the offer edge %0d, before the reset",
+                     where, accept_edge[index], offer_edge));
+    end
+    if (lead >= 2 && accept_edge[index] <= acting_last) begin
+      fail({$sformatf("%s: patch taken at edge %0d, expected once after the reset, ", where,
+                      accept_edge[index]),
+            $sformatf("which acts at edges %0d to %0d", first_low + 2, acting_last)});
+    end
+
+    // Count it once, or not at all if the reset dropped it
+    expected_patches = lead < 2 ? 0 : 1;
+    wait_drained();
+    wait_status(STATUS_IDLE, 1'b1, "idle after a held offer");
+    write_reg(ADDR_SNAP, 32'h0, 1'b1);
+    read_copies(APB_WAIT_LIMIT);
+    if (copy_patches !== 32'(expected_patches)) begin
+      fail($sformatf("%s: PATCHES read %0d after the release, expected %0d", where, copy_patches,
+                     expected_patches));
+    end
+    expect_copies(patches_since_reset, culled_since_reset, points_since_reset[31:0],
+                  tris_since_reset[31:0], where);
+    say($sformatf("%s: pin low at edges %0d to %0d, patch taken at edge %0d, PATCHES %0d", where,
+                  first_low, first_low + longint'(hold) - 1, accept_edge[index], copy_patches));
+  endtask
+
   // Core resets in back-to-back streams of small patches while several are in flight
   task automatic stream_resets();
     int first;
@@ -2542,6 +3280,11 @@
     wait_accepted(next_patch + 1);
     say("acceptance resumed with the reset value of CTRL");
 
+    // Accesses held across the reset, while the core is idle
+    wait_drained();
+    wait_status(STATUS_IDLE, 1'b1, "idle before the held accesses");
+    held_access_resets();
+
     // CW taken back to its reset value
     play(phase_end(2));
     wait_drained();
@@ -2551,6 +3294,93 @@
     play(patch_count);
   endtask
 
+  // APB resets against a write and a read of CTRL. The pin is first sampled low 0 to 3 edges before
+  // the setup edge, so the reset acts two edges and one edge after it, at it and one edge before it.
+  task automatic held_access_resets();
+    for (int write = 1; write >= 0; write--) begin
+      for (int lead = 0; lead < HELD_LEADS; lead++) begin
+        held_access_reset(write == 1, lead);
+      end
+    end
+  endtask
+
+  // An access that completes before the reset acts is then undone by it, as CTRL returns to 0x1.
+  // Any other access is held across the reset and completes at the second edge at which the APB
+  // side runs again. A read then sees the reset value, and a write takes effect.
+  task automatic held_access_reset(input bit write, input int lead);
+    logic [31:0] data;
+    logic [31:0] expected_data;
+    logic [31:0] ctrl_after;
+    bit slverr;
+    int waits;
+    int hold;
+    longint setup_edge;
+    longint first_low;
+    longint expected_done;
+    longint done_edge;
+    string kind;
+    string where;
+
+    // Plan the access and the pin
+    write_reg(ADDR_CTRL, HELD_CTRL_VALUE);
+    wait_apb_edge(apb_cycle + 1);
+    setup_edge = apb_cycle + 5;
+    first_low = setup_edge - longint'(lead);
+    hold = random_range(2, 4);
+    expected_done = lead == 0 ? setup_edge + 1 : first_low + longint'(hold) + 3;
+    expected_data = write ? 32'h0 : (lead == 0 ? HELD_CTRL_VALUE : 32'h1);
+    ctrl_after = write && lead > 0 ? HELD_WRITE_VALUE : 32'h1;
+    kind = access_kind(write);
+    where = $sformatf("APB reset acting %0d edge(s) after the setup edge of a CTRL %s", 2 - lead,
+                      kind);
+    if (lead == 2) begin
+      where = $sformatf("APB reset acting at the setup edge of a CTRL %s", kind);
+    end else if (lead > 2) begin
+      where = $sformatf("APB reset acting %0d edge(s) before the setup edge of a CTRL %s", lead - 2,
+                        kind);
+    end
+
+    // Run the access, and hold the pin low for hold edges
+    ready_rule = 1'b1;
+    fork
+      begin
+        wait_apb_edge(setup_edge - 1);
+        apb_access(write, ADDR_CTRL, HELD_WRITE_VALUE, data, slverr, waits, 1'b0, 1'b1);
+        done_edge = apb_cycle + 1;
+        apb_idle();
+      end
+      begin
+        wait_apb_edge(first_low - 1);
+        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
+        clear_of_edges();
+        apb_rst_n = 1'b0;
+        wait_apb_edge(first_low + longint'(hold) - 1);
+        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
+        clear_of_edges();
+        apb_rst_n = 1'b1;
+        apb_release_cycle = apb_cycle;
+      end
+    join
+    ready_rule = 1'b0;
+    ctrl_shadow = ctrl_after;
+    copy_patches = 0;
+    copy_culled = 0;
+    copy_points = 0;
+    copy_tris = 0;
+
+    // Check the access, then CTRL
+    if (slverr || done_edge != expected_done) begin
+      fail($sformatf("%s: completed at apb_clk edge %0d with pslverr %b, expected at edge %0d", where,
+                     done_edge, slverr, expected_done));
+    end
+    if (!write && data !== expected_data) begin
+      fail($sformatf("%s: read %h, expected %h", where, data, expected_data));
+    end
+    read_expect(ADDR_CTRL, ctrl_after, 32'h3, {where, ": CTRL after the reset"});
+    say($sformatf("%s: pin low at edges %0d to %0d, completed at edge %0d after %0d wait(s), CTRL %h",
+                  where, first_low, first_low + longint'(hold) - 1, done_edge, waits, ctrl_after));
+  endtask
+
   task automatic run_registers();
     logic [31:0] low_patches;
     logic [31:0] low_points;
