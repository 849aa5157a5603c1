// Control word across resets

module tess_ctrl_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CORE_FIRST_PS = 1300;
  localparam longint APB_PERIOD_PS = 10000;
  localparam longint APB_FIRST_PS = 3217;
  localparam longint WATCHDOG_PS = 40_000_000;
  localparam int PATCHES = 6;
  localparam int TRIANGLES = 13;
  localparam int BEATS = 4;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int POLL_LIMIT = 64;
  localparam int STREAM_LIMIT = 4000;
  localparam int QUIET_CYCLES = 200;
  localparam int REFUSE_CYCLES = 300;
  localparam int PHASES = 20;
  localparam int PULSE_EDGE = 3;
  localparam longint PULSE_GAP_PS = 50;
  localparam int TAKE_EDGES = 4;

  // The waiting core loads CTRL's reset value at the fifth or sixth core_clk edge after apb_rst_n
  // rises and the ready register follows at the next edge, so the falling-edge sample first reads
  // patch_ready high after the sixth or seventh edge (the sixth in RTL).
  localparam int READY_EDGES_MIN = 6;
  localparam int READY_EDGES_MAX = 7;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CORE_WAIT = 1;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_OFF = 32'h0000_0000;
  localparam logic [31:0] CTRL_CW = 32'h0000_0003;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;
  localparam logic [15:0] CHECK_ID = 16'h0C10;
  localparam logic [15:0] FIRST_ID = 16'h0C00;

  // Triangles of a tri with every factor at 3.0, integer partitioning, CW 0, from
  // model/tessmodel.py as {third, second, first}
  localparam logic [47:0] TRI_CW0 [TRIANGLES] = '{
    {16'd9, 16'd1, 16'd0}, {16'd9, 16'd10, 16'd1}, {16'd10, 16'd2, 16'd1},
    {16'd10, 16'd3, 16'd2}, {16'd10, 16'd4, 16'd3}, {16'd10, 16'd5, 16'd4},
    {16'd10, 16'd11, 16'd5}, {16'd11, 16'd6, 16'd5}, {16'd11, 16'd7, 16'd6},
    {16'd11, 16'd9, 16'd7}, {16'd9, 16'd8, 16'd7}, {16'd9, 16'd0, 16'd8},
    {16'd11, 16'd10, 16'd9}
  };

  // Point beats of the same patch as {last, mask, data}
  localparam logic [132:0] BEAT_ROWS [BEATS] = '{
    {1'b0, 4'hF, 128'h8000_0000_5555_2AAB_2AAB_5555_0000_8000},
    {1'b0, 4'hF, 128'h0000_2AAB_0000_0000_2AAB_0000_5555_0000},
    {1'b0, 4'h1, 128'h0000_0000_0000_0000_0000_0000_0000_5555},
    {1'b1, 4'h7, 128'h0000_0000_1C72_1C72_471C_1C72_1C72_471C}
  };

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic patch_valid = 1'b0;
  wire patch_ready;
  logic [255:0] patch_data = '0;
  wire point_valid;
  logic point_ready = 1'b1;
  wire [127:0] point_data;
  wire [3:0] point_mask;
  wire point_last;
  wire [15:0] point_patch_id;
  wire tri_valid;
  logic tri_ready = 1'b1;
  wire [63:0] tri_data;
  wire tri_last;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tessellator dut (.*);

  // Run state
  string test_name = "";
  int seed = 1;
  real period_ns = 0.0;
  longint core_period_ps = 0;
  longint core_first_ps = CORE_FIRST_PS;
  bit started = 1'b0;
  bit failed = 1'b0;
  bit monitors_on = 1'b0;
  int ctrl_writes = 0;
  int core_edges = 4;
  int apb_cycles = 8;
  int idle_cycles = 0;
  longint fall_ps = -1;
  bit ready_low = 1'b0;
  longint ready_rise_ps = -1;
  longint apb_release_ps = -1;
  int release_edges = 0;
  bit apb_checked = 1'b0;
  bit pulse_test = 1'b0;
  logic [31:0] pulse_write = '0;
  bit pulse_armed = 1'b0;
  bit pulse_done = 1'b0;
  longint core_edge_ps = -1;
  int apb_waits = 0;

  // Scoreboard: stream 0 is the check patch before the resets, streams 1 to 6 the patches after them
  logic [15:0] stream_id [PATCHES + 1];
  bit stream_cw [PATCHES + 1];
  longint accept_ps [PATCHES + 1];
  int accepted = 0;
  int tri_stream = 0;
  int tri_number = 0;
  int point_stream = 0;
  int point_number = 0;
  int wound_cw1 = 0;
  int wound_cw0 = 0;
  string cw1_list = "";
  string cw0_list = "";

  // Messages
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("tess_ctrl_tb: %s: %0t ps", test_name, $time);
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  function automatic void say(string text);
    if (!failed) begin
      $display("tess_ctrl_tb: %s: %0d ns: %s", test_name, $time / 1000, text);
    end
  endfunction

  function automatic logic [255:0] tri_patch(logic [15:0] id);
    logic [255:0] word = '0;
    word[31:0] = FP_THREE;
    word[63:32] = FP_THREE;
    word[95:64] = FP_THREE;
    word[159:128] = FP_THREE;
    word[207:192] = id;
    return word;
  endfunction

  function automatic logic [47:0] swap_cw(logic [47:0] triangle);
    return {triangle[31:16], triangle[47:32], triangle[15:0]};
  endfunction

  // Clocks
  initial begin
    wait (started);
    #(core_first_ps);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  end

  initial begin
    wait (started);
    #(APB_FIRST_PS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_PS / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD_PS / 2);
    end
  end

  // Check each triangle against CW 0 or CW 1 of the model's list
  function automatic void take_triangle();
    logic [47:0] expected;
    logic [47:0] swapped;
    bit last = tri_number == TRIANGLES - 1;
    if (tri_stream >= accepted) begin
      fail($sformatf("triangle %h with no patch accepted ahead of it", tri_data));
      return;
    end
    expected = TRI_CW0[tri_number];
    swapped = swap_cw(expected);
    if (tri_data[63:48] !== stream_id[tri_stream] || tri_last !== last) begin
      fail($sformatf("triangle %0d of id %h: got %h last %b, expected id %h last %b", tri_number,
                     stream_id[tri_stream], tri_data, tri_last, stream_id[tri_stream], last));
    end

    // Judge the winding of the patch by its first triangle
    if (tri_number == 0) begin
      stream_cw[tri_stream] = tri_data[47:0] === swapped;
    end
    if (tri_data[47:0] !== (stream_cw[tri_stream] ? swapped : expected)) begin
      fail($sformatf("triangle %0d of id %h: got %h, expected %h (CW 0) or %h (CW 1) %s",
                     tri_number, stream_id[tri_stream], tri_data, {stream_id[tri_stream], expected},
                     {stream_id[tri_stream], swapped}, "as its first triangle"));
    end
    tri_number++;
    if (tri_number < TRIANGLES) begin
      return;
    end

    // Report the patch
    if (tri_stream == 0) begin
      say($sformatf("check patch (id %h): %0d triangles, CW %0d", stream_id[0], TRIANGLES,
                    stream_cw[0]));
      if (!stream_cw[0]) begin
        fail("the check patch after CTRL = 0x3 was wound CW 0, so the core did not take the write");
      end
    end else begin
      if (fall_ps >= 0) begin
        say($sformatf("patch %0d (id %h) accepted %0d ps after the fall: %0d triangles, CW %0d",
                      tri_stream - 1, stream_id[tri_stream], accept_ps[tri_stream] - fall_ps,
                      TRIANGLES, stream_cw[tri_stream]));
      end else begin
        say($sformatf("patch %0d (id %h): %0d triangles, CW %0d", tri_stream - 1,
                      stream_id[tri_stream], TRIANGLES, stream_cw[tri_stream]));
      end
      if (stream_cw[tri_stream]) begin
        wound_cw1++;
        cw1_list = {cw1_list, $sformatf(" %0d", tri_stream - 1)};
      end else begin
        wound_cw0++;
        cw0_list = {cw0_list, $sformatf(" %0d", tri_stream - 1)};
      end
    end
    tri_stream++;
    tri_number = 0;
  endfunction

  function automatic void take_beat();
    logic [132:0] expected = BEAT_ROWS[point_number];
    if (point_stream >= accepted) begin
      fail($sformatf("point beat id %h with no patch accepted ahead of it", point_patch_id));
      return;
    end
    if (point_patch_id !== stream_id[point_stream] ||
        {point_last, point_mask, point_data} !== expected) begin
      fail({$sformatf("beat %0d of id %h: got id %h last %b mask %h data %h, ", point_number,
                      stream_id[point_stream], point_patch_id, point_last, point_mask, point_data),
            $sformatf("expected last %b mask %h data %h", expected[132], expected[131:128],
                      expected[127:0])});
    end
    point_number++;
    if (point_number == BEATS) begin
      point_stream++;
      point_number = 0;
    end
  endfunction

  function automatic void check_release_edges();
    if (apb_release_ps < 0) begin
      fail("patch_ready high again while apb_rst_n was still low");
      return;
    end
    say($sformatf("patch_ready high after %0d core_clk edges from the rise of apb_rst_n",
                  release_edges));
    if (release_edges < READY_EDGES_MIN || release_edges > READY_EDGES_MAX) begin
      fail($sformatf("patch_ready high after %0d core_clk edges from the rise of %s, %0d to %0d %s",
                     release_edges, "apb_rst_n", READY_EDGES_MIN, READY_EDGES_MAX, "expected"));
    end
  endfunction

  // Sample transfers between the edges, since inputs change only on falling edges
  always @(negedge core_clk) begin
    if (monitors_on && !failed) begin
      if (tri_valid === 1'b1 && tri_ready) begin
        take_triangle();
      end
      if (point_valid === 1'b1 && point_ready) begin
        take_beat();
      end
      if (fall_ps >= 0 && patch_ready === 1'b0) begin
        ready_low = 1'b1;
      end
      if (ready_low && ready_rise_ps < 0 && patch_ready === 1'b1) begin
        ready_rise_ps = $time;
        say($sformatf("patch_ready high again %0d ps after the fall", ready_rise_ps - fall_ps));
        check_release_edges();
      end
    end
  end

  // APB master, inputs change on the falling edge
  // Release the APB reset after its hold, beside the core's release and the offers
  initial begin
    wait (fall_ps >= 0);
    repeat (apb_cycles) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_ps = $time;
    say($sformatf("apb_rst_n released %0d ps after the fall", apb_release_ps - fall_ps));
    check_ctrl(CTRL_RESET, "after the APB reset");
    apb_checked = 1'b1;
  end

  // Count core_clk edges from the rise of apb_rst_n
  always @(posedge core_clk) begin
    if (apb_release_ps >= 0 && $time > apb_release_ps && ready_rise_ps < 0 && !failed) begin
      release_edges++;
      if (release_edges > READY_EDGES_MAX) begin
        fail($sformatf("patch_ready still low at core_clk edge %0d from the rise of %s %0d",
                       release_edges, "apb_rst_n, high expected after edge", READY_EDGES_MAX));
      end
    end
  end

  // Note the last core_clk edge
  always @(posedge core_clk) begin
    core_edge_ps = $time;
  end

  // Pulse apb_rst_n inside the cycle after the end-of-reset toggle. The pulse spans no apb_clk
  // edge, so only the core's view of the pin sees it, while the toggle and the write's toggle
  // cross one apb_clk cycle apart.
  initial begin
    wait (pulse_armed);
    repeat (PULSE_EDGE) @(posedge apb_clk);
    say($sformatf("apb_clk edge %0d ps after a core_clk edge, pulse of apb_rst_n follows",
                  $time - core_edge_ps));
    #(PULSE_GAP_PS);
    apb_rst_n = 1'b0;
    #(APB_PERIOD_PS - 2 * PULSE_GAP_PS);
    apb_rst_n = 1'b1;
    pulse_done = 1'b1;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h waited more than %0d cycles", address, APB_WAIT_LIMIT));
      end
      @(negedge apb_clk);
    end
    apb_waits = waits;
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %h ended with pslverr %b", address, apb_pslverr));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic check_ctrl(input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, value);
    say($sformatf("CTRL reads %h %s", value, where));
    if (value !== expected) begin
      fail($sformatf("CTRL reads %h %s, %h expected", value, where, expected));
    end
  endtask

  // Poll STATUS until a bit reads the given value
  task automatic wait_status(input int bit_number, input bit level, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status);
      if (status[bit_number] === level) begin
        return;
      end
    end
    fail($sformatf("STATUS %h after %0d reads, still waiting for %s", status, POLL_LIMIT, what));
  endtask

  // Offer patches from the first stream given, each as soon as the one before it is taken
  task automatic offer(input int first, input int last);
    @(negedge core_clk);
    for (int stream = first; stream <= last; stream++) begin
      patch_data = tri_patch(stream_id[stream]);
      patch_valid = 1'b1;
      while (patch_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      accept_ps[stream] = $time;
      accepted = stream + 1;
      @(negedge core_clk);
    end
    patch_valid = 1'b0;
  endtask

  task automatic wait_streams(input int count);
    int cycles = 0;
    while (tri_stream < count || point_stream < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > STREAM_LIMIT) begin
        fail($sformatf("%0d of %0d patches accepted, %0d finished their triangles and %0d %s %0d %s",
                       accepted, count, tri_stream, point_stream, "their points, after", STREAM_LIMIT,
                       "core_clk cycles"));
      end
    end
  endtask

  // Both resets at once after CTRL = 0x3, with six patches offered from the core's release
  task automatic both_resets();
    logic [31:0] unused;

    // Write CTRL = 0x3 and check the winding of one patch
    for (int write = 0; write < ctrl_writes; write++) begin
      apb_transfer(1'b1, ADDR_CTRL, CTRL_CW, unused);
    end
    check_ctrl(CTRL_CW, $sformatf("after %0d writes", ctrl_writes));
    repeat (4) @(posedge apb_clk);
    offer(0, 0);
    wait_streams(1);
    wait_status(STATUS_IDLE, 1'b1, "IDLE 1");
    say("block idle");

    // Drop both resets a quarter cycle after a core_clk edge
    repeat (idle_cycles) @(posedge core_clk);
    @(posedge core_clk);
    #(core_period_ps / 4);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fall_ps = $time;
    say("both resets low");

    repeat (core_edges) @(posedge core_clk);
    #(core_period_ps / 4);
    core_rst_n = 1'b1;
    say($sformatf("core_rst_n released after %0d core_clk edges, six patches offered", core_edges));
    offer(1, PATCHES);
    wait (apb_checked);
    wait_streams(PATCHES + 1);

    // Nothing more may leave, and CTRL keeps its reset value
    repeat (QUIET_CYCLES) @(posedge core_clk);
    check_ctrl(CTRL_RESET, "at the end");
    if (tri_stream != PATCHES + 1 || point_stream != PATCHES + 1 || tri_number != 0 ||
        point_number != 0) begin
      fail("a triangle or point beat left after the last patch");
    end
    say($sformatf("%0d patches wound CW 0, %0d wound CW 1", wound_cw0, wound_cw1));
    if (wound_cw1 != 0) begin
      fail($sformatf("patches%s of %0d wound CW 1 after both resets, CTRL holds its reset value %s",
                     cw1_list, PATCHES, "(CW 0)"));
    end
  endtask

  // APB reset alone, a CTRL write just after it, then a pulse of apb_rst_n between two edges
  task automatic pulse_write_run();
    logic [31:0] unused;
    logic [31:0] ctrl_end;

    wait_status(STATUS_IDLE, 1'b1, "IDLE 1");
    say("block idle");

    // Hold the APB reset across eight apb_clk edges
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (8) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    pulse_armed = 1'b1;
    say("apb_rst_n released after 8 apb_clk edges");

    // Place the setup phase in the cycle that ends with the end-of-reset toggle, so the write
    // completes one apb_clk edge after it, inside the pulse
    repeat (PULSE_EDGE - 1) @(posedge apb_clk);
    apb_transfer(1'b1, ADDR_CTRL, pulse_write, unused);
    if (apb_waits != 0) begin
      fail($sformatf("the CTRL write after the APB reset waited %0d cycles, none expected",
                     apb_waits));
    end
    wait (pulse_done);
    say($sformatf("CTRL = %h written across the pulse", pulse_write));

    // Let the core take the word before the first offer
    repeat (TAKE_EDGES) @(posedge core_clk);
    if (pulse_write[0]) begin
      say("six patches offered");
      offer(1, PATCHES);
      wait_streams(PATCHES + 1);
      ctrl_end = pulse_write;
    end else begin
      // Offer one patch, which ENABLE 0 holds off
      @(negedge core_clk);
      patch_data = tri_patch(stream_id[1]);
      patch_valid = 1'b1;
      for (int cycle = 0; cycle < REFUSE_CYCLES; cycle++) begin
        if (patch_ready !== 1'b0) begin
          fail($sformatf("patch_ready %b in cycle %0d of the offer, after CTRL = %h was %s",
                         patch_ready, cycle, pulse_write, "written across the pulse"));
        end
        @(negedge core_clk);
      end
      say($sformatf("patch_ready low for %0d core_clk cycles of the offer", REFUSE_CYCLES));
      check_ctrl(pulse_write, "after the pulse");

      // Withdraw the patch, enable the core again and offer it once more. It must be wound CW 0.
      @(negedge core_clk);
      patch_valid = 1'b0;
      apb_transfer(1'b1, ADDR_CTRL, CTRL_RESET, unused);
      say("CTRL = 0x1 written");
      offer(1, 1);
      wait_streams(2);
      ctrl_end = CTRL_RESET;
    end

    // Nothing more may leave
    repeat (QUIET_CYCLES) @(posedge core_clk);
    check_ctrl(ctrl_end, "at the end");
    if (tri_stream != accepted || point_stream != accepted || tri_number != 0 ||
        point_number != 0) begin
      fail("a triangle or point beat left after the last patch");
    end
    say($sformatf("%0d patches wound CW 0, %0d wound CW 1", wound_cw0, wound_cw1));
    if (pulse_write[1] && wound_cw0 != 0) begin
      fail($sformatf("patches%s of %0d wound CW 0, after CTRL = %h was written across the pulse",
                     cw0_list, PATCHES, pulse_write));
    end
    if (!pulse_write[1] && wound_cw1 != 0) begin
      fail($sformatf("patches%s wound CW 1, after CTRL = %h was written across the pulse",
                     cw1_list, pulse_write));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "both_resets_cw1";
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns=<core_clk period> given");
    end
    core_period_ps = longint'(period_ns * 1000.0);
    if (test_name == "both_resets_cw1") begin
      ctrl_writes = 2;
    end else if (test_name == "both_resets_cw0") begin
      ctrl_writes = 1;
    end else if (test_name == "pulse_write_0") begin
      pulse_test = 1'b1;
      pulse_write = CTRL_OFF;
    end else if (test_name == "pulse_write_3") begin
      pulse_test = 1'b1;
      pulse_write = CTRL_CW;
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Set the reset lengths and the phase against apb_clk from the seed
    if (seed < 1) begin
      fail($sformatf("seed %0d, 1 or more expected", seed));
    end
    core_edges = 4 + seed % 3;
    apb_cycles = 8 + (seed / 3) % 3;
    idle_cycles = (7 * seed) % 11;
    stream_id[0] = CHECK_ID;
    for (int stream = 1; stream <= PATCHES; stream++) begin
      stream_id[stream] = FIRST_ID + 16'(stream - 1);
    end
    if (pulse_test) begin
      // Step the core_clk phase by a twentieth of its period from seed to seed. Stream 0, the
      // check patch, is not offered in these runs.
      core_first_ps = CORE_FIRST_PS + core_period_ps * ((seed - 1) % PHASES) / PHASES;
      accepted = 1;
      tri_stream = 1;
      point_stream = 1;
      say($sformatf("core_clk %0d ps, first edge at %0d ps, CTRL = %h across the pulse",
                    core_period_ps, core_first_ps, pulse_write));
    end else begin
      say($sformatf("core_clk %0d ps, %0d CTRL writes, core reset %0d edges, APB reset %0d cycles",
                    core_period_ps, ctrl_writes, core_edges, apb_cycles));
    end
    started = 1'b1;

    // Power up with both resets low and release the core first
    repeat (6) @(posedge apb_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    monitors_on = 1'b1;
    repeat (20) @(posedge core_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    say("resets released");
    wait_status(STATUS_CORE_WAIT, 1'b0, "CORE_WAIT 0");

    if (pulse_test) begin
      pulse_write_run();
    end else begin
      both_resets();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_PS);
    fail($sformatf("watchdog: run exceeded %0d ns", WATCHDOG_PS / 1000));
  end

endmodule
