// Power-up with the core released first

`timescale 1ns / 1ps

module tess_powerup_tb;

  localparam real CORE_FIRST_NS = 1.3;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_FIRST_NS = 3.217;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int CORE_RESET_EDGES = 3;
  localparam int APB_RESET_CYCLES = 8;
  localparam int PATCHES = 6;
  localparam int TRIANGLES = 13;
  localparam int BEATS = 4;
  localparam int STREAM_LIMIT = 4000;
  localparam int QUIET_CYCLES = 200;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;
  localparam logic [15:0] FIRST_ID = 16'h0D00;

  // Triangles of a tri with every factor at 3.0, integer partitioning, CW 0, from
  // model/tessmodel.py as {third, second, first}
  function automatic logic [47:0] tri_cw0(int number);
    case (number)
      0: return {16'd9, 16'd1, 16'd0};
      1: return {16'd9, 16'd10, 16'd1};
      2: return {16'd10, 16'd2, 16'd1};
      3: return {16'd10, 16'd3, 16'd2};
      4: return {16'd10, 16'd4, 16'd3};
      5: return {16'd10, 16'd5, 16'd4};
      6: return {16'd10, 16'd11, 16'd5};
      7: return {16'd11, 16'd6, 16'd5};
      8: return {16'd11, 16'd7, 16'd6};
      9: return {16'd11, 16'd9, 16'd7};
      10: return {16'd9, 16'd8, 16'd7};
      11: return {16'd9, 16'd0, 16'd8};
      default: return {16'd11, 16'd10, 16'd9};
    endcase
  endfunction

  // Point beats of the same patch as {last, mask, data}
  function automatic logic [132:0] beat_row(int number);
    case (number)
      0: return {1'b0, 4'hF, 128'h8000_0000_5555_2AAB_2AAB_5555_0000_8000};
      1: return {1'b0, 4'hF, 128'h0000_2AAB_0000_0000_2AAB_0000_5555_0000};
      2: return {1'b0, 4'h1, 128'h0000_0000_0000_0000_0000_0000_0000_5555};
      default: return {1'b1, 4'h7, 128'h0000_0000_1C72_1C72_471C_1C72_1C72_471C};
    endcase
  endfunction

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
  string start_state = "";
  real period_ns = 0.0;
  bit started = 1'b0;
  bit failed = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int samples = 0;
  int accepted = 0;
  int tri_stream = 0;
  int tri_number = 0;
  int point_stream = 0;
  int point_number = 0;
  int wound_cw1 = 0;
  bit stream_cw [PATCHES];
  real accept_ns [PATCHES];

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("powerup: %s: %0.3f ns", start_state, $realtime);
      $display("POWERUP FAIL %s", reason);
    end
    $finish;
  endfunction

  function automatic void say(string text);
    if (!failed) begin
      $display("powerup: %s: %0.1f ns: %s", start_state, $realtime, text);
    end
  endfunction

  function automatic logic [255:0] tri_patch(logic [15:0] id);
    logic [255:0] word;
    word = '0;
    word[31:0] = FP_THREE;
    word[63:32] = FP_THREE;
    word[95:64] = FP_THREE;
    word[159:128] = FP_THREE;
    word[207:192] = id;
    return word;
  endfunction

  // Set the flops of the APB side and of the core's toggle receiver before the first edge. The APB
  // reset synchronizer starts high, so the APB side runs at its first two edges and its reset acts
  // at the third, as at a power-up in which apb_rst_n has not yet reached it.
  task automatic set_apb_side(input bit toggle, input logic [1:0] word, input logic [1:0] ctrl,
                              input bit started_flag, input bit core_waits, input logic [1:0] repeats);
    dut.u_apb_reset.rst_n_meta = 1'b1;
    dut.u_apb_reset.rst_n_sync = 1'b1;
    dut.u_apb_regs.ready_register = 1'b0;
    dut.u_apb_regs.apb_pslverr = 1'b0;
    dut.u_apb_regs.apb_prdata = '0;
    dut.u_apb_regs.ctrl = ctrl;
    dut.u_apb_regs.ctrl_word = word;
    dut.u_apb_regs.ctrl_toggle = toggle;
    dut.u_apb_regs.started = started_flag;
    dut.u_apb_regs.repeat_count = repeats;
    dut.u_apb_regs.snap_req = 1'b0;
    dut.u_apb_regs.snap_release = 1'b0;
    dut.u_apb_regs.snap_busy = 1'b0;
    dut.u_apb_regs.snap_live = 1'b0;
    dut.u_apb_regs.patches = '0;
    dut.u_apb_regs.culled = '0;
    dut.u_apb_regs.points = '0;
    dut.u_apb_regs.tris = '0;
    dut.u_apb_regs.status_sync.stage[0] = {core_waits, 1'b1, 1'b0};
    dut.u_apb_regs.status_sync.stage[1] = {core_waits, 1'b1, 1'b0};
    dut.u_core_regs.request_sync.stage[0] = {toggle, 1'b0};
    dut.u_core_regs.request_sync.stage[1] = {toggle, 1'b0};
    dut.u_core_regs.toggle_delayed = toggle;
    dut.u_core_regs.snap_ack = 1'b0;
  endtask

  // Start states
  initial begin
    if (!$value$plusargs("start=%s", start_state)) begin
      start_state = "unknown";
    end
    if (start_state == "start_cw1") begin
      // not yet started: a toggle at the first APB edge sends CTRL = 0x3
      set_apb_side(1'b0, 2'b01, 2'b11, 1'b0, 1'b0, 2'd0);
    end else if (start_state == "start_word_x") begin
      // the same with CTRL unknown, which sends an unknown word
      set_apb_side(1'b0, 2'bxx, 2'bxx, 1'b0, 1'b0, 2'd0);
    end else if (start_state == "start_off") begin
      // the same with CTRL = 0x0, which sends ENABLE 0
      set_apb_side(1'b0, 2'b01, 2'b00, 1'b0, 1'b0, 2'd0);
    end else if (start_state == "repeat_cw1") begin
      // a core seen waiting: a repeat at the second APB edge sends CTRL = 0x3
      set_apb_side(1'b0, 2'b01, 2'b11, 1'b1, 1'b1, 2'd2);
    end else if (start_state == "held_cw1") begin
      // toggle high and a held word of 0x3, with no toggle before the reset clears the toggle
      set_apb_side(1'b1, 2'b11, 2'b11, 1'b1, 1'b0, 2'd0);
    end else if (start_state != "unknown") begin
      $display("POWERUP FAIL unknown start state %s", start_state);
      $finish;
    end
  end

  // Clocks
  initial begin
    wait (started);
    #(CORE_FIRST_NS);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (started);
    #(APB_FIRST_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge apb_clk) begin
    apb_edges++;
  end

  function automatic void take_triangle();
    logic [47:0] expected;
    logic [47:0] swapped;
    bit last;
    last = tri_number == TRIANGLES - 1;
    if (tri_stream >= accepted) begin
      fail($sformatf("triangle %h with no patch accepted ahead of it", tri_data));
      return;
    end
    expected = tri_cw0(tri_number);
    swapped = {expected[31:16], expected[47:32], expected[15:0]};
    if (tri_number == 0) begin
      stream_cw[tri_stream] = tri_data[47:0] === swapped;
    end
    if (tri_data !== {FIRST_ID + 16'(tri_stream), stream_cw[tri_stream] ? swapped : expected} ||
        tri_last !== last) begin
      fail($sformatf("patch %0d triangle %0d: got %h last %b, expected %h last %b (CW 0)",
                     tri_stream, tri_number, tri_data, tri_last,
                     {FIRST_ID + 16'(tri_stream), expected}, last));
    end
    tri_number++;
    if (tri_number == TRIANGLES) begin
      say($sformatf("patch %0d (id %h) accepted at %0.1f ns: %0d triangles, CW %0d", tri_stream,
                    FIRST_ID + 16'(tri_stream), accept_ns[tri_stream], TRIANGLES,
                    stream_cw[tri_stream]));
      wound_cw1 += stream_cw[tri_stream] ? 1 : 0;
      tri_stream++;
      tri_number = 0;
    end
  endfunction

  function automatic void take_beat();
    logic [132:0] expected;
    expected = beat_row(point_number);
    if (point_stream >= accepted || point_patch_id !== FIRST_ID + 16'(point_stream) ||
        {point_last, point_mask, point_data} !== expected) begin
      fail($sformatf("patch %0d beat %0d: got id %h last %b mask %h data %h, %0d patches accepted",
                     point_stream, point_number, point_patch_id, point_last, point_mask, point_data,
                     accepted));
      return;
    end
    point_number++;
    if (point_number == BEATS) begin
      point_stream++;
      point_number = 0;
    end
  endfunction

  // Check the control outputs between the edges, from the edge at which the core reset acts. The
  // APB side's ready is judged from the edge at which its own synchronized reset gates it.
  always @(negedge core_clk) begin
    if (started && !failed && core_edges >= CORE_RESET_EDGES) begin
      samples++;
      if ((^{patch_ready, point_valid, tri_valid}) === 1'bx ||
          (apb_edges >= 2 && apb_pready === 1'bx)) begin
        fail($sformatf("after core_clk edge %0d: patch_ready %b point_valid %b tri_valid %b %s %b",
                       core_edges, patch_ready, point_valid, tri_valid, "apb_pready", apb_pready));
      end
      if (tri_valid && tri_ready) begin
        take_triangle();
      end
      if (point_valid && point_ready) begin
        take_beat();
      end
    end
  end

  // Offer the patches from the core's release, each as soon as the one before it is taken
  task automatic offer();
    @(negedge core_clk);
    for (int stream = 0; stream < PATCHES; stream++) begin
      patch_data = tri_patch(FIRST_ID + 16'(stream));
      patch_valid = 1'b1;
      while (patch_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      accept_ns[stream] = $realtime;
      accepted = stream + 1;
      @(negedge core_clk);
    end
    patch_valid = 1'b0;
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("POWERUP FAIL no +period_ns=<core_clk period> given");
      $finish;
    end
    #0;
    say($sformatf("core_clk %0.3f ns, both resets low", period_ns));
    started = 1'b1;

    fork
      begin
        while (core_edges < CORE_RESET_EDGES) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
        say($sformatf("core_rst_n released after %0d core_clk edges", CORE_RESET_EDGES));
        offer();
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        say($sformatf("apb_rst_n released after %0d apb_clk edges", APB_RESET_CYCLES));
      end
    join

    // Wait for every triangle and beat, then for a quiet spell
    cycles = 0;
    while (tri_stream < PATCHES || point_stream < PATCHES) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > STREAM_LIMIT) begin
        fail($sformatf("%0d of %0d patches accepted, %0d finished their triangles and %0d %s",
                       accepted, PATCHES, tri_stream, point_stream, "their beats"));
      end
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (tri_number != 0 || point_number != 0) begin
      fail("a triangle or beat left after the last patch");
    end
    say($sformatf("%0d samples of the control outputs from core_clk edge %0d, none unknown", samples,
                  CORE_RESET_EDGES));
    if (wound_cw1 != 0) begin
      fail($sformatf("%0d of %0d patches wound CW 1, CTRL holds its reset value (CW 0)", wound_cw1,
                     PATCHES));
    end
    $display("POWERUP PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run exceeded %0.0f ns", WATCHDOG_NS));
  end

endmodule
