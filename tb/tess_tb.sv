// Tessellator testbench

module tess_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_PATCHES = 512;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_TRIS = 65536;
  localparam int LANES = 4;
  localparam longint CORE_FIRST_PS = 1300;
  localparam longint APB_PERIOD_PS = 10000;
  localparam longint APB_FIRST_PS = 3217;
  localparam longint STALL_CYCLES = 6000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int L_FIRST_POINT = 27;
  localparam longint QUAD64_LAST_BOUND = 8296;
  localparam int QUAD64_LAST_PAIR = 8;
  localparam int QUAD64_LAST_PAIR_BUBBLES = 4;
  localparam int CULLED_NEXT_ACCEPT_BOUND = 4;
  localparam int BLIND_RESET_CYCLES = 5;
  localparam int BLIND_RESET_APB_BOUND = 12;
  localparam int POINT_HOLD_START = 90;
  localparam int POINT_HOLD_CYCLES = 300;
  localparam int BEAT_HOLD_CYCLES = 50;
  localparam int SLOT_HOLD_MARGIN = 100;
  localparam int GROUPS = 9;
  localparam int STREAM_GROUP = 4;
  localparam int STREAM_POINT_HOLD = 40;
  localparam int STREAM_TRI_HOLD = 80;
  localparam int STREAM_BOTH_HOLD = 40;
  localparam int STREAM_SLOT_HOLD = 150;
  localparam int SHORT_HOLDS = 40;
  localparam int AFTER_HOLD_WINDOW = 40;
  localparam int STREAM_RESETS = 3;
  localparam int RESET_STREAM = 12;
  localparam int LIVE_ACCEPT_GAP = 6;
  localparam int SLOT_TAKE_CYCLE = 1;
  localparam int SLOT_READ_CYCLE = 18;
  localparam int READ_TO_PORT_CYCLES = 9;
  localparam int SLOT_PATCHES_MAX = 4;
  localparam int RING_SLOTS = 8;
  localparam int TAIL_DROP_START = 29;
  localparam int TAIL_DROP_CYCLES = 50;
  localparam int STREAM_DROP_PATCH = 4;
  localparam int QUEUE_FILL_RELEASES = 12;
  localparam int QUEUE_FILL_FIRST_RELEASE = 4;
  localparam int QUEUE_FILL_RELEASE_STEP = 2;
  localparam int LAST_ISSUE_TO_TAKE = 6;
  localparam int LAST_ISSUE_BOUND = 18;
  localparam int LATE_WINDOWS = 10;
  localparam int LATE_LAST_BEAT = 28;
  localparam int LEAD_START = 21;
  localparam int LEAD_LIMIT = 16;
  localparam int ACCEPT_COUNT_EDGES = 2;
  localparam longint REQUEST_MARGIN_PS = 100;
  localparam int HELD_LEADS = 4;
  localparam int FACTOR_SLOTS = 128;
  localparam int RANDOM_APB_RESETS = 24;
  localparam int SHORT_PULSES = 6;
  localparam int PULSE_STATUS_READS = 4;
  localparam int PULSE_STALL_CYCLES = 200;
  // A core that waits for its word takes CTRL's reset value at the fifth or sixth core_clk edge
  // after apb_rst_n rises (four synchronizer flops, then the load), and patch_ready follows at the
  // next edge.
  localparam int APB_RELEASE_READY_FIRST = 6;
  localparam int APB_RELEASE_READY_LAST = 7;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SNAP = 12'h008;
  localparam logic [11:0] ADDR_PATCHES = 12'h010;
  localparam logic [11:0] ADDR_CULLED = 12'h014;
  localparam logic [11:0] ADDR_POINTS = 12'h018;
  localparam logic [11:0] ADDR_TRIS = 12'h01C;
  localparam logic [11:0] ADDR_ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h7E55_0401;
  // CTRL before each held access. ENABLE is cleared so that this value differs from both the
  // reset value and HELD_WRITE_VALUE, and a read of CTRL tells the three apart. The core is idle
  // there, so stopping acceptance holds back no patch.
  localparam logic [31:0] HELD_CTRL_VALUE = 32'h2;
  localparam logic [31:0] HELD_WRITE_VALUE = 32'h3;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CORE_WAIT = 1;
  localparam int STATUS_SNAP_BUSY = 2;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic patch_valid = 1'b0;
  wire patch_ready;
  logic [255:0] patch_data = '0;
  wire point_valid;
  logic point_ready = 1'b0;
  wire [127:0] point_data;
  wire [3:0] point_mask;
  wire point_last;
  wire [15:0] point_patch_id;
  wire tri_valid;
  logic tri_ready = 1'b0;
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

  tessellator dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .point_mask(point_mask),
    .point_last(point_last),
    .point_patch_id(point_patch_id),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_last(tri_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases from model/gen_cases.py
  logic [447:0] patch_table [MAX_PATCHES];
  logic [135:0] point_table [MAX_BEATS];
  logic [63:0] tri_table [MAX_TRIS];
  int patch_count = 0;

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 0.0;
  longint core_period_ps = 0;
  longint core_high_ps = 0;
  bit started = 1'b0;
  bit failed = 1'b0;
  bit point_stalls = 1'b0;
  bit tri_stalls = 1'b0;
  bit tri_hold = 1'b0;
  bit readies_always_high = 1'b1;
  bit point_hold = 1'b0;
  bit point_ready_dropped = 1'b0;
  bit tri_hold_last = 1'b0;
  bit tri_release = 1'b0;
  int hold_after_beat_patch = -1;
  int unsigned random_state = 32'h1;
  int unsigned ready_state = 32'h2;

  // Clock and reset bookkeeping
  longint cycle = 0;
  longint apb_cycle = 0;
  longint apb_release_cycle = 0;
  longint last_core_rise_ps = -1;
  longint last_apb_rise_ps = -1;
  longint core_fall_ps = 0;
  longint apb_fall_edge = 0;
  bit core_fall_pending = 1'b0;
  int core_reset_edges = 0;
  bit apb_fall_pending = 1'b0;
  bit core_reset_checked = 1'b0;
  bit apb_reset_checked = 1'b0;
  bit monitors_on = 1'b0;
  bit expect_patch_ready_low = 1'b0;

  // Reset pins as sampled at the last two edges of their clocks, and the edges at which a reset
  // acted with a transfer offered, and with one made
  bit core_pin_last = 1'b0;
  bit core_pin_before = 1'b0;
  bit apb_pin_last = 1'b0;
  bit apb_pin_before = 1'b0;
  bit ready_rule = 1'b0;
  bit tally_transfers = 1'b0;
  int core_acting_offers = 0;
  int apb_acting_accesses = 0;
  int core_acting_transfers = 0;
  int apb_acting_transfers = 0;

  // Patch driver
  int next_patch = 0;
  int offer_limit = 0;
  bit hold_offers = 1'b0;
  bit offering = 1'b0;
  bit offer_in_reset = 1'b0;
  bit patch_taken = 1'b0;
  int gap_left = 0;
  longint last_accept_edge = -100;
  longint accept_edge [MAX_PATCHES];
  int accepted_total = 0;
  int dropped_total = 0;
  bit no_latency [MAX_PATCHES];
  bit exact_latency [MAX_PATCHES];
  longint prompt_accept_edge = -1;
  int prompt_count = 0;
  longint prompt_gap_max = 0;
  bit culled_id [logic [15:0]];

  // Scoreboard
  int point_queue[$];
  int tri_queue[$];
  int point_beat = 0;
  int tri_index = 0;
  longint last_progress = 0;
  int patches_since_reset = 0;
  int culled_since_reset = 0;
  longint points_since_reset = 0;
  longint tris_since_reset = 0;
  longint beats_total = 0;
  longint tris_total = 0;

  // Figures
  int latency_count = 0;
  longint latency_value = 0;
  int latency_patch = 0;
  longint quad64_cycles = -1;
  longint ring_start_edge = 0;
  longint ring_last_full_edge = 0;
  int ring_full_beats = 0;
  longint rate_points = 0;
  longint rate_cycles = 0;
  longint span_first_edge = -1;
  longint span_last_full_edge = 0;
  longint span_points = 0;
  longint span_points_pending = 0;
  longint figure_first_tri_edge = -1;
  int figure_bubbles = 0;
  int figure_late_bubbles = 0;

  // Measured groups, numbered as in model/gen_cases.py
  string group_names [GROUPS] = '{"", "isoline_one_segment_cycles_d8",
                                  "isoline_one_segment_cycles_d31",
                                  "isoline_one_segment_cycles_d64", "small_quad_rate_x1000",
                                  "small_tri_rate_x1000", "one_word_inner_rate_x1000",
                                  "small_quad3_rate_x1000", "small_tri3_rate_x1000"};
  bit group_per_patch [GROUPS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  string group_end_names [GROUPS] = '{"", "", "", "", "small_quad_end_cycles",
                                      "small_tri_end_cycles", "one_word_inner_end_cycles",
                                      "small_quad3_end_cycles", "small_tri3_end_cycles"};
  longint group_first_accept [GROUPS];
  longint group_first_tri [GROUPS];
  longint group_last_tri [GROUPS];
  longint group_tris [GROUPS];
  int group_patches [GROUPS];

  // Points of each patch taken so far, for the order of triangles against points
  longint points_taken [MAX_PATCHES];
  longint points_before_edge [MAX_PATCHES];
  longint last_beat_edge [MAX_PATCHES];

  // Patches in flight, and point_ready low between a patch's accept and its first beat
  int in_flight_max = 0;
  int held_first_beats = 0;
  bit point_low_seen [MAX_PATCHES];
  longint last_point_low_edge = -1000;
  bit accepted_after_hold [MAX_PATCHES];
  int judged_after_hold = 0;

  // point_ready drops planned against the accept of a patch, and the patches that must then show
  // their first beat at exactly L
  int drop_patch [$];
  int drop_offset [$];
  int drop_length [$];
  longint drop_from [$];
  longint drop_to [$];
  longint last_drop_edge = -1;
  bit exact_phase [int];
  bit judge_exact [MAX_PATCHES];
  bit judge_always [MAX_PATCHES];
  int exact_judged = 0;

  // Walker bound: span from first to last beat, for patches whose rings all find a free slot. A
  // single-point centre takes none.
  bit bound_judged [MAX_PATCHES];
  longint first_beat_edge [MAX_PATCHES];
  int bound_count = 0;
  longint bound_margin_min = -1;
  int bound_margin_patch = -1;

  // Isolines behind which a ring-buffer write queue may fill. With point_ready high and a free
  // slot for every line, a cycle missing between their beats is a walker hold by a full queue.
  bit fill_isoline [MAX_PATCHES];
  int fill_held [MAX_PATCHES];
  int fill_held_total = 0;
  int fill_held_patches = 0;
  int fill_held_max = 0;
  longint fill_last_issue_max = -1;

  // Lead of the newest small patch: 21 at its accept and one less in every cycle that is not held.
  // The bench sees one cause of a held cycle, a beat waiting at the point port, which the block
  // counts one cycle after the wait. It therefore counts at least as many cycles that are not held
  // as the block, so the lead that it derives is at most the block's.
  bit port_wait_before = 1'b0;
  int small_watch = -1;
  int small_free_cycles = 0;
  int small_leads_checked = 0;
  int small_lead_max = -1;

  // point_ready windows behind the tris of the late-ring groups, counted from the tri's accept, and
  // the beats of each line of the isoline ahead, as model/gen_cases.py writes them
  int late_start [LATE_WINDOWS] = '{1, 1, 3, 3, 5, 5, 7, 7, 1, 3};
  int late_length [LATE_WINDOWS] = '{16, 24, 16, 24, 16, 24, 16, 24, 24, 24};
  int late_line_beats [LATE_WINDOWS] = '{5, 5, 5, 5, 5, 5, 5, 5, 9, 9};

  // Factor-buffer slots seen from the ports. A slot is held from cycle 1 after the accept to the
  // read, which is cycle 18 when the first beat is at the port in cycle 27, and otherwise lies
  // between cycle 18 and nine cycles before the first beat reaches the port.
  longint last_live_accept_edge = -100;
  bit slot_live [MAX_PATCHES];
  longint slot_first [MAX_PATCHES];
  longint slot_last_early [MAX_PATCHES];
  longint slot_last_late [MAX_PATCHES];

  // Port checks
  int point_watch = -1;
  bit point_waiting = 1'b0;
  logic [148:0] point_waiting_value = '0;
  bit tri_waiting = 1'b0;
  logic [64:0] tri_waiting_value = '0;
  longint last_pin_low_edge = -100;
  longint last_tri_edge_ps = 0;
  bit exit_check_armed = 1'b0;
  bit exit_check_pending = 1'b0;
  longint exit_apb_edges = 0;

  // Register side
  logic [31:0] ctrl_shadow = 32'h1;
  int ctrl_writes = 0;
  logic [31:0] copy_patches = '0;
  logic [31:0] copy_culled = '0;
  logic [31:0] copy_points = '0;
  logic [31:0] copy_tris = '0;
  logic [31:0] ctrl_values [4] = '{32'h2, 32'h0, 32'h3, 32'h1};
  logic [11:0] unmapped_addresses [7] = '{12'h00C, 12'h024, 12'h028, 12'h040, 12'h100, 12'h800,
                                          12'hFFC};

  // Timed snapshots: first patch of each group (live, its first two beats leave at the copy edge
  // less one and at the copy edge), the culled target, copy edge less the target's accept, and
  // the shortest gap from the patch ahead to the target that patch_ready allows (0 where the
  // target follows the first patch)
  int timed_first [13] = '{14, 20, 26, 32, 44, 50, 56, 62, 68, 128, 167, 171, 174};
  int timed_target [13] = '{15, 21, 27, 33, 45, 51, 57, 64, 70, 130, 169, 173, 175};
  int timed_offset [13] = '{-3, -2, -1, 0, 1, 2, 3, 1, 2, 1, 1, 2, 2};
  int timed_gap [13] = '{0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 7, 7, 0};

  // Core resets that act one and two edges after the accept of a culled patch
  int reset_target [2] = '{176, 180};
  int reset_edges [2] = '{1, 2};

  // Table fields
  function automatic logic [255:0] patch_word(int index);
    return patch_table[index][255:0];
  endfunction

  function automatic logic [31:0] patch_flags(int index);
    return patch_table[index][287:256];
  endfunction

  function automatic int beat_first(int index);
    return int'(patch_table[index][319:288]);
  endfunction

  function automatic int beat_count(int index);
    return int'(patch_table[index][351:320]);
  endfunction

  function automatic int tri_first(int index);
    return int'(patch_table[index][383:352]);
  endfunction

  function automatic int tri_count(int index);
    return int'(patch_table[index][415:384]);
  endfunction

  function automatic int walker_bound(int index);
    return int'(patch_table[index][427:416]);
  endfunction

  function automatic int patch_rings(int index);
    return int'(patch_table[index][439:428]);
  endfunction

  // Ring slots R', one less than R when the last beat of a tri or quad is a ring of one point
  function automatic int patch_slots(int index);
    logic [135:0] last_beat;
    if (beat_count(index) == 0 || patch_word(index)[209:208] == 2'd2) begin
      return patch_rings(index);
    end
    last_beat = point_table[beat_first(index) + beat_count(index) - 1];
    if (last_beat[133] && last_beat[131:128] == 4'b0001) begin
      return patch_rings(index) - 1;
    end
    return patch_rings(index);
  endfunction

  function automatic logic [15:0] patch_id(int index);
    return patch_table[index][207:192];
  endfunction

  function automatic bit patch_culled(int index);
    return patch_flags(index)[0];
  endfunction

  function automatic bit patch_cw(int index);
    return patch_flags(index)[1];
  endfunction

  function automatic bit patch_figure(int index);
    return patch_flags(index)[2];
  endfunction

  function automatic int patch_gap(int index);
    return int'(patch_flags(index)[15:8]);
  endfunction

  function automatic int patch_phase(int index);
    return int'(patch_flags(index)[23:16]);
  endfunction

  function automatic bit patch_prompt(int index);
    return patch_flags(index)[3];
  endfunction

  function automatic int patch_group(int index);
    return int'(patch_flags(index)[31:24]);
  endfunction

  // Messages
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("tess_tb: %s: cycle %0d, %0d ps", test_name, cycle, now_ps());
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  function automatic void say(string text);
    if (!failed) begin
      $display("tess_tb: %s: cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  // Random numbers, own generator so that every simulator draws the same
  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    random_state = step_random(random_state);
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic int ready_range(int low, int high);
    ready_state = step_random(ready_state);
    return low + int'(ready_state % (high - low + 1));
  endfunction

  // Time in picoseconds and edge positions
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic bit near_edge(longint t, longint first, longint period, longint high, longint margin);
    longint offset;
    if (t < first) begin
      return (first - t) < margin;
    end
    offset = (t - first) % period;
    return offset < margin || offset > period - margin ||
           (offset > high - margin && offset < high + margin);
  endfunction

  function automatic bit at_core_rise(longint t);
    return t >= CORE_FIRST_PS && ((t - CORE_FIRST_PS) % core_period_ps) == 0;
  endfunction

  function automatic bit at_apb_rise(longint t);
    return t >= APB_FIRST_PS && ((t - APB_FIRST_PS) % APB_PERIOD_PS) == 0;
  endfunction

  task automatic delay_ps(longint amount);
    #(amount);
  endtask

  // Move off both clocks' edges before driving an input asynchronously
  task automatic clear_of_edges();
    while (near_edge(now_ps(), CORE_FIRST_PS, core_period_ps, core_high_ps, 6) ||
           near_edge(now_ps(), APB_FIRST_PS, APB_PERIOD_PS, APB_PERIOD_PS / 2, 6)) begin
      delay_ps(7);
    end
  endtask

  task automatic random_core_phase();
    @(posedge core_clk);
    delay_ps(longint'(random_range(12, int'(core_period_ps) - 12)));
    clear_of_edges();
  endtask

  task automatic random_apb_phase();
    @(posedge apb_clk);
    delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
    clear_of_edges();
  endtask

  // Wait until the given edge has passed, and step past it so that its count has been taken
  task automatic wait_core_edge(input longint edge_number);
    while (cycle < edge_number) begin
      @(posedge core_clk);
      delay_ps(1);
    end
  endtask

  task automatic wait_apb_edge(input longint edge_number);
    while (apb_cycle < edge_number) begin
      @(posedge apb_clk);
      delay_ps(1);
    end
  endtask

  // Clocks
  initial begin
    wait (started);
    delay_ps(CORE_FIRST_PS);
    forever begin
      core_clk = 1'b1;
      delay_ps(core_high_ps);
      core_clk = 1'b0;
      delay_ps(core_period_ps - core_high_ps);
    end
  end

  initial begin
    wait (started);
    delay_ps(APB_FIRST_PS);
    forever begin
      apb_clk = 1'b1;
      delay_ps(APB_PERIOD_PS / 2);
      apb_clk = 1'b0;
      delay_ps(APB_PERIOD_PS / 2);
    end
  end

  // Count the edges of the reset synchronizer: the first edge that samples the pin low, then two more
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_core_rise_ps = now_ps();
    if (!core_rst_n) begin
      last_pin_low_edge = cycle;
    end
    if (core_reset_edges > 0 && core_reset_edges < 3) begin
      core_reset_edges = core_reset_edges + 1;
    end else if (!core_rst_n) begin
      core_reset_edges = 1;
    end
    core_pin_before = core_pin_last;
    core_pin_last = core_rst_n;
  end

  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    last_apb_rise_ps = now_ps();
    apb_pin_before = apb_pin_last;
    apb_pin_last = apb_rst_n;
  end

  always @(negedge core_rst_n) begin
    core_fall_ps = now_ps();
    core_fall_pending = 1'b1;
  end

  always @(negedge apb_rst_n) begin
    apb_fall_edge = apb_cycle;
    apb_fall_pending = 1'b1;
  end

  // A synchronized reset acts at an edge when its pin was sampled low two edges before, and in
  // test_mode when the pin is low at that edge. Called between the edges, for the coming edge.
  function automatic bit core_reset_acts();
    return test_mode ? !core_rst_n : !core_pin_before;
  endfunction

  function automatic bit apb_reset_acts();
    return test_mode ? !apb_rst_n : !apb_pin_before;
  endfunction

  function automatic string access_kind(bit write);
    string kind;
    kind = write ? "write" : "read";
    return kind;
  endfunction

  function automatic string pin_sample(string pin, longint edge_number);
    if (test_mode) begin
      return $sformatf("%s low in test_mode", pin);
    end
    return $sformatf("%s sampled low at edge %0d", pin, edge_number - 2);
  endfunction

  // Outputs change only right after their own clock's rising edge
  wire [223:0] core_outputs = {scan_out[6:0], patch_ready, point_valid, point_data, point_mask,
                               point_last, point_patch_id, tri_valid, tri_data, tri_last};
  wire [34:0] apb_outputs = {scan_out[7], apb_prdata, apb_pready, apb_pslverr};

  function automatic string changed_ports(logic [223:0] old_value, logic [223:0] new_value);
    string names = "";
    if (old_value[223:217] != new_value[223:217]) names = {names, " scan_out"};
    if (old_value[216] != new_value[216]) names = {names, " patch_ready"};
    if (old_value[215] != new_value[215]) names = {names, " point_valid"};
    if (old_value[214:87] != new_value[214:87]) names = {names, " point_data"};
    if (old_value[86:83] != new_value[86:83]) names = {names, " point_mask"};
    if (old_value[82] != new_value[82]) names = {names, " point_last"};
    if (old_value[81:66] != new_value[81:66]) names = {names, " point_patch_id"};
    if (old_value[65] != new_value[65]) names = {names, " tri_valid"};
    if (old_value[64:1] != new_value[64:1]) names = {names, " tri_data"};
    if (old_value[0] != new_value[0]) names = {names, " tri_last"};
    return names;
  endfunction

  logic [223:0] core_outputs_before = '0;
  logic [34:0] apb_outputs_before = '0;

  // In test_mode each ready is gated by its reset pin, so patch_ready alone may change at the
  // moment that core_rst_n or test_mode changes, and apb_pready alone at a change of apb_rst_n
  // or test_mode. The pins are watched here too, so that the time of their change is known
  // whichever of the two events comes first.
  logic [1:0] core_gate_inputs = 2'b00;
  logic [1:0] apb_gate_inputs = 2'b00;
  longint core_gate_ps = -1;
  longint apb_gate_ps = -1;

  // Take the first snapshot of each monitor 1 ps after time zero. The flops of a netlist start at
  // random values that raise no event, so a snapshot left at '0 would report a change that never
  // happened.
  initial begin
    delay_ps(1);
    core_outputs_before = core_outputs;
    forever begin
      @(core_outputs or core_rst_n or test_mode);
      if ({core_rst_n, test_mode} !== core_gate_inputs) begin
        if (test_mode || core_gate_inputs[0]) begin
          core_gate_ps = now_ps();
        end
        core_gate_inputs = {core_rst_n, test_mode};
      end
      if (core_outputs !== core_outputs_before) begin
        if (started && now_ps() > 0 && !at_core_rise(now_ps()) &&
            !(changed_ports(core_outputs_before, core_outputs) == " patch_ready" &&
              now_ps() == core_gate_ps)) begin
          fail($sformatf("%s changed at %0d ps, off the core_clk rising edge",
                         changed_ports(core_outputs_before, core_outputs), now_ps()));
        end
        core_outputs_before = core_outputs;
      end
    end
  end

  initial begin
    delay_ps(1);
    apb_outputs_before = apb_outputs;
    forever begin
      @(apb_outputs or apb_rst_n or test_mode);
      if ({apb_rst_n, test_mode} !== apb_gate_inputs) begin
        if (test_mode || apb_gate_inputs[0]) begin
          apb_gate_ps = now_ps();
        end
        apb_gate_inputs = {apb_rst_n, test_mode};
      end
      if (apb_outputs !== apb_outputs_before) begin
        if (started && now_ps() > 0 && !at_apb_rise(now_ps()) &&
            !((apb_outputs ^ apb_outputs_before) == 35'b10 && now_ps() == apb_gate_ps)) begin
          fail($sformatf("APB outputs %h changed to %h at %0d ps, off the apb_clk rising edge",
                         apb_outputs_before, apb_outputs, now_ps()));
        end
        apb_outputs_before = apb_outputs;
      end
    end
  end

  // Time of the last change of each ready
  longint patch_ready_change_ps = -1;
  longint apb_pready_change_ps = -1;

  initial begin
    forever begin
      @(patch_ready);
      patch_ready_change_ps = now_ps();
    end
  end

  initial begin
    forever begin
      @(apb_pready);
      apb_pready_change_ps = now_ps();
    end
  end

  // Drop every patch that a core reset caught
  function automatic void flush_after_reset();
    dropped_total += point_queue.size() > tri_queue.size() ? point_queue.size() : tri_queue.size();
    say($sformatf("core reset took effect, %0d patches outstanding dropped", tri_queue.size()));
    // Release the slots of dropped patches, at cycle 18 if point_ready stayed high
    foreach (point_queue[i]) begin
      if (i > 0 || point_beat == 0) begin
        if (slot_last_early[point_queue[i]] > cycle) begin
          slot_last_early[point_queue[i]] = cycle;
        end
        slot_last_late[point_queue[i]] = point_low_seen[point_queue[i]] ?
                                         cycle : slot_last_early[point_queue[i]];
      end
    end
    last_live_accept_edge = -100;
    small_watch = -1;
    point_queue.delete();
    tri_queue.delete();
    point_beat = 0;
    tri_index = 0;
    prompt_accept_edge = -1;
    patches_since_reset = 0;
    culled_since_reset = 0;
    points_since_reset = 0;
    tris_since_reset = 0;
  endfunction

  function automatic void close_ring();
    if (ring_full_beats > 0) begin
      rate_cycles += ring_last_full_edge - ring_start_edge + 1;
      rate_points += longint'(LANES * ring_full_beats);
    end
    ring_full_beats = 0;
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Turn the drops planned for this patch into edges
  function automatic void plan_drops(int index, longint edge_number);
    foreach (drop_patch[i]) begin
      if (drop_patch[i] == index) begin
        drop_from.push_back(edge_number + longint'(drop_offset[i]));
        drop_to.push_back(edge_number + longint'(drop_offset[i] + drop_length[i] - 1));
        if (drop_to[$] > last_drop_edge) begin
          last_drop_edge = drop_to[$];
        end
      end
    end
  endfunction

  function automatic bit planned_drop(longint edge_number);
    foreach (drop_from[i]) begin
      if (edge_number >= drop_from[i] && edge_number <= drop_to[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Ring slots of the patches still in flight, every one counted until its last triangle is taken
  function automatic int slots_ahead();
    int slots = 0;
    if (tri_queue.size() >= point_queue.size()) begin
      foreach (tri_queue[i]) slots += patch_slots(tri_queue[i]);
    end else begin
      foreach (point_queue[i]) slots += patch_slots(point_queue[i]);
    end
    return slots;
  endfunction

  // With point_ready high from the accept to the last beat and a free ring slot for every ring,
  // the walker is never held, so the beats leave within its bound W
  function automatic void check_walker_bound(int index, longint edge_number);
    longint span;
    longint margin;
    if (fill_isoline[index]) begin
      fill_held[index] = int'(edge_number - first_beat_edge[index]) - (beat_count(index) - 1);
      return;
    end
    if (!bound_judged[index] || point_low_seen[index] || point_stalls ||
        last_point_low_edge > accept_edge[index]) begin
      return;
    end
    span = edge_number - first_beat_edge[index];
    margin = longint'(walker_bound(index) - 1) - span;
    bound_count++;
    if (bound_margin_min < 0 || margin < bound_margin_min) begin
      bound_margin_min = margin;
      bound_margin_patch = index;
    end
    if (margin < 0) begin
      fail({$sformatf("patch %0d (id %h): %0d cycles from its first beat to its last, ", index,
                      patch_id(index), span),
            $sformatf("walker bound W = %0d allows at most %0d", walker_bound(index),
                      walker_bound(index) - 1)});
    end
  endfunction

  function automatic void accept_patch(longint edge_number);
    int index = next_patch;
    int lead;
    if (edge_number - last_accept_edge <= 2) begin
      fail($sformatf("patch %0d accepted at edge %0d, %0d edges after the previous accept",
                     index, edge_number, edge_number - last_accept_edge));
    end
    patch_taken = 1'b1;
    accept_edge[index] = edge_number;
    last_accept_edge = edge_number;
    accepted_total++;
    patches_since_reset++;
    last_progress = cycle;
    points_taken[index] = 0;
    last_beat_edge[index] = -1;
    point_low_seen[index] = 1'b0;
    accepted_after_hold[index] = edge_number - last_point_low_edge <= longint'(AFTER_HOLD_WINDOW);
    plan_drops(index, edge_number);
    judge_exact[index] = judge_always[index] ||
                         (exact_phase.exists(patch_phase(index)) && edge_number > last_drop_edge);
    bound_judged[index] = !patch_culled(index) && slots_ahead() + patch_slots(index) <= RING_SLOTS;
    if (patch_group(index) != 0) begin
      group_patches[patch_group(index)]++;
      if (group_first_accept[patch_group(index)] < 0) begin
        group_first_accept[patch_group(index)] = edge_number;
      end
    end

    // The first accept after a small patch needs that patch's lead at 16 or less
    if (small_watch >= 0) begin
      lead = small_free_cycles < LEAD_START ? LEAD_START - small_free_cycles : 0;
      small_leads_checked++;
      if (lead > small_lead_max) begin
        small_lead_max = lead;
      end
      if (lead > LEAD_LIMIT) begin
        fail({$sformatf("patch %0d accepted %0d edges after the small patch %0d, whose lead was ",
                        index, edge_number - accept_edge[small_watch], small_watch),
              $sformatf("%0d or more after the count-down of the cycle before, at most %0d", lead,
                        LEAD_LIMIT)});
      end
    end
    small_watch = -1;

    // A culled patch counts as done, so the patch behind it is taken at once
    if (prompt_accept_edge >= 0) begin
      if (edge_number - prompt_accept_edge > longint'(CULLED_NEXT_ACCEPT_BOUND)) begin
        fail($sformatf("patch %0d accepted %0d edges after the culled patch ahead, at most %0d",
                       index, edge_number - prompt_accept_edge, CULLED_NEXT_ACCEPT_BOUND));
      end
      prompt_count++;
      if (edge_number - prompt_accept_edge > prompt_gap_max) begin
        prompt_gap_max = edge_number - prompt_accept_edge;
      end
      exact_latency[index] = 1'b1;
      prompt_accept_edge = -1;
    end
    if (patch_prompt(index)) begin
      prompt_accept_edge = edge_number;
    end

    if (patch_culled(index)) begin
      culled_since_reset++;
      culled_id[patch_id(index)] = 1'b1;
    end else begin
      point_queue.push_back(index);
      tri_queue.push_back(index);
      last_live_accept_edge = edge_number;
      take_factor_slot(index, edge_number);
      if (patch_rings(index) <= 2) begin
        small_watch = index;
        small_free_cycles = 0;
      end
    end
  endfunction

  // Count the patches whose slots are surely held in the cycle in which this one takes its slot
  function automatic void take_factor_slot(int index, longint edge_number);
    int held = 0;
    slot_live[index] = 1'b1;
    slot_first[index] = edge_number + longint'(SLOT_TAKE_CYCLE);
    slot_last_early[index] = edge_number + longint'(SLOT_READ_CYCLE);
    slot_last_late[index] = -1;
    for (int other = index; other >= 0; other--) begin
      if (slot_live[other] && slot_first[other] <= slot_first[index] &&
          slot_last_early[other] >= slot_first[index]) begin
        held++;
      end
    end
    if (held > SLOT_PATCHES_MAX) begin
      fail({$sformatf("patch %0d accepted at edge %0d while %0d patches hold factor-buffer ",
                      index, edge_number, held),
            $sformatf("slots, at most %0d", SLOT_PATCHES_MAX)});
    end
  endfunction

  // Largest number of slots held at once, with every read as early or as late as the ports allow
  function automatic int factor_slots_max(bit late);
    int most = 0;
    int held;
    for (int index = 0; index < next_patch; index++) begin
      if (!slot_live[index]) begin
        continue;
      end
      held = 0;
      for (int other = 0; other < next_patch; other++) begin
        if (slot_live[other] && slot_first[other] <= slot_first[index] &&
            (late ? slot_last_late[other] : slot_last_early[other]) >= slot_first[index]) begin
          held++;
        end
      end
      if (held > most) begin
        most = held;
      end
    end
    return most;
  endfunction

  function automatic void take_beat(longint edge_number);
    int index;
    int entry;
    logic [135:0] expected;
    longint latency;
    if (point_queue.size() == 0) begin
      fail($sformatf("point beat with no patch outstanding: data %h mask %h last %b id %h",
                     point_data, point_mask, point_last, point_patch_id));
      return;
    end
    if (culled_id.exists(point_patch_id)) begin
      fail($sformatf("point beat with the ID %h of a culled patch", point_patch_id));
    end
    index = point_queue[0];
    entry = beat_first(index) + point_beat;
    expected = point_table[entry];
    if (point_data !== expected[127:0] || point_mask !== expected[131:128] ||
        point_last !== expected[132] || point_patch_id !== patch_id(index)) begin
      fail({$sformatf("patch %0d (id %h) beat %0d of %0d: ", index, patch_id(index), point_beat,
                      beat_count(index)),
            $sformatf("expected data %h mask %h last %b id %h, ", expected[127:0],
                      expected[131:128], expected[132], patch_id(index)),
            $sformatf("got data %h mask %h last %b id %h", point_data, point_mask, point_last,
                      point_patch_id)});
    end

    // First-point latency
    if (point_beat == 0 && !point_stalls && point_low_seen[index]) begin
      held_first_beats++;
    end
    if (point_beat == 0 && !point_stalls && !no_latency[index] && !point_low_seen[index]) begin
      if (accepted_after_hold[index]) begin
        judged_after_hold++;
      end
      latency = edge_number - accept_edge[index];
      if (latency_count == 0) begin
        latency_value = latency;
        latency_patch = index;
      end else if (latency != latency_value) begin
        fail($sformatf("first-point latency of patch %0d (id %h) is %0d cycles, patch %0d gave %0d",
                       index, patch_id(index), latency, latency_patch, latency_value));
      end
      latency_count++;
    end
    if (point_beat == 0 && judge_exact[index]) begin
      if (point_low_seen[index]) begin
        fail($sformatf("patch %0d accepted before point_ready was high again for good", index));
      end else if (edge_number - accept_edge[index] != longint'(L_FIRST_POINT + 1)) begin
        fail({$sformatf("patch %0d (id %h), judged at L with point_ready high since its accept: ",
                        index, patch_id(index)),
              $sformatf("first beat taken %0d edges after the accept, expected %0d (L = %0d)",
                        edge_number - accept_edge[index], L_FIRST_POINT + 1, L_FIRST_POINT)});
      end
      exact_judged++;
    end
    if (point_beat == 0 && exact_latency[index] &&
        edge_number - accept_edge[index] != longint'(L_FIRST_POINT + 1)) begin
      fail({$sformatf("patch %0d behind a culled patch: first beat taken %0d edges after the ",
                      index, edge_number - accept_edge[index]),
            $sformatf("accept, expected at the port after L = %0d and taken at edge %0d",
                      L_FIRST_POINT, L_FIRST_POINT + 1)});
    end

    // Point rate over the rings of the figure patch
    if (patch_figure(index)) begin
      if (expected[133]) begin
        close_ring();
        ring_start_edge = edge_number;
      end
      if (point_beat == 0) begin
        span_first_edge = edge_number;
        span_points = 0;
        span_points_pending = 0;
      end
      span_points_pending += longint'(popcount4(point_mask));
      if (expected[134]) begin
        ring_last_full_edge = edge_number;
        ring_full_beats++;
        span_last_full_edge = edge_number;
        span_points += span_points_pending;
        span_points_pending = 0;
      end
      if (point_beat == beat_count(index) - 1) begin
        close_ring();
      end
    end

    // Drop point_ready from the next edge once the first beat of the marked patch is taken
    if (index == hold_after_beat_patch && point_beat == 0) begin
      point_hold = 1'b1;
      hold_after_beat_patch = -1;
    end

    if (point_beat == 0) begin
      slot_last_late[index] = edge_number - 1 - longint'(READ_TO_PORT_CYCLES);
      if (slot_last_late[index] < slot_last_early[index]) begin
        slot_last_late[index] = slot_last_early[index];
      end
    end

    if (point_beat == 0) begin
      first_beat_edge[index] = edge_number;
    end
    if (point_beat == beat_count(index) - 1) begin
      check_walker_bound(index, edge_number);
    end

    points_before_edge[index] = points_taken[index];
    last_beat_edge[index] = edge_number;
    points_taken[index] += longint'(popcount4(point_mask));
    points_since_reset += longint'(popcount4(point_mask));
    beats_total++;
    last_progress = cycle;
    point_beat++;
    if (point_beat == beat_count(index)) begin
      void'(point_queue.pop_front());
      point_beat = 0;
    end
  endfunction

  function automatic void take_triangle(longint edge_number);
    int index;
    int entry;
    logic [63:0] expected;
    if (tri_queue.size() == 0) begin
      fail($sformatf("triangle with no patch outstanding: data %h last %b", tri_data, tri_last));
      return;
    end
    if (culled_id.exists(tri_data[63:48])) begin
      fail($sformatf("triangle with the ID %h of a culled patch", tri_data[63:48]));
    end
    index = tri_queue[0];
    entry = tri_first(index) + tri_index;
    expected = {patch_id(index), tri_table[entry][47:0]};
    if (tri_data !== expected || tri_last !== tri_table[entry][48]) begin
      fail({$sformatf("patch %0d (id %h) triangle %0d of %0d: ", index, patch_id(index),
                      tri_index, tri_count(index)),
            $sformatf("expected %h last %b (indices %0d %0d %0d), ", expected,
                      tri_table[entry][48], expected[15:0], expected[31:16], expected[47:32]),
            $sformatf("got %h last %b (indices %0d %0d %0d)", tri_data, tri_last,
                      tri_data[15:0], tri_data[31:16], tri_data[47:32])});
    end
    check_points_taken(index, edge_number);
    if (patch_figure(index) && tri_index == 0) begin
      figure_first_tri_edge = edge_number;
    end
    if (patch_group(index) != 0) begin
      if (group_first_tri[patch_group(index)] < 0) begin
        group_first_tri[patch_group(index)] = edge_number;
      end
      group_last_tri[patch_group(index)] = edge_number;
      group_tris[patch_group(index)]++;
    end
    tris_since_reset++;
    tris_total++;
    last_progress = cycle;
    last_tri_edge_ps = last_core_rise_ps + core_period_ps;
    tri_index++;
    if (tri_index == tri_count(index)) begin
      if (patch_figure(index)) begin
        quad64_cycles = edge_number - accept_edge[index];
        figure_checks(index);
      end
      void'(tri_queue.pop_front());
      tri_index = 0;
    end
  endfunction

  // Every index of a triangle must name a point whose beat was taken at an earlier edge
  function automatic void check_points_taken(int index, longint edge_number);
    longint highest = -1;
    longint earlier;
    logic [15:0] point_index;
    for (int corner = 0; corner < 3; corner++) begin
      point_index = tri_data[16 * corner +: 16];
      if (point_index != 16'hFFFF && longint'(point_index) > highest) begin
        highest = longint'(point_index);
      end
    end
    earlier = last_beat_edge[index] == edge_number ? points_before_edge[index] : points_taken[index];
    if (highest >= earlier) begin
      fail({$sformatf("patch %0d (id %h) triangle %0d (indices %0d %0d %0d) taken at edge %0d ",
                      index, patch_id(index), tri_index, tri_data[15:0], tri_data[31:16],
                      tri_data[47:32], edge_number),
            $sformatf("uses point %0d while only %0d points of the patch were taken before it",
                      highest, earlier)});
    end
  endfunction

  // One triangle a cycle through the quad-64 patch, a late start allowed only for the last pair,
  // whose outer ring has eight positions
  function automatic void figure_checks(int index);
    say($sformatf("quad-64 patch: first triangle after %0d cycles, last after %0d, %0d bubbles",
                  figure_first_tri_edge - accept_edge[index], quad64_cycles,
                  figure_bubbles + figure_late_bubbles));
    if (!readies_always_high) begin
      return;
    end
    if (figure_bubbles != 0 || figure_late_bubbles > QUAD64_LAST_PAIR_BUBBLES) begin
      fail({$sformatf("quad-64 patch: %0d cycles without a triangle before its last pair ",
                      figure_bubbles),
            $sformatf("and %0d in it, expected none and at most %0d", figure_late_bubbles,
                      QUAD64_LAST_PAIR_BUBBLES)});
    end
    if (quad64_cycles > QUAD64_LAST_BOUND) begin
      fail($sformatf("quad-64 patch: last triangle %0d cycles after the accept, bound %0d",
                     quad64_cycles, QUAD64_LAST_BOUND));
    end
  endfunction

  // Ready patterns: bursts of random length, now and then a long hold
  int point_ready_left = 0;
  int tri_ready_left = 0;

  function automatic void drive_readies();
    if (point_stalls) begin
      if (point_ready_left == 0) begin
        point_ready = !point_ready;
        if (point_ready) begin
          point_ready_left = ready_range(1, 24);
        end else if (ready_range(0, 15) == 0) begin
          point_ready_left = ready_range(60, 300);
        end else begin
          point_ready_left = ready_range(1, 12);
        end
      end
      point_ready_left--;
    end else begin
      point_ready = !point_hold && !planned_drop(cycle + 1);
    end

    if (tri_stalls) begin
      if (tri_ready_left == 0) begin
        tri_ready = !tri_ready;
        if (tri_ready) begin
          tri_ready_left = ready_range(1, 40);
        end else if (ready_range(0, 11) == 0) begin
          tri_ready_left = ready_range(200, 700);
        end else begin
          tri_ready_left = ready_range(1, 16);
        end
      end
      tri_ready_left--;
    end else begin
      tri_ready = !tri_hold && !(tri_hold_last && !tri_release && tri_valid && tri_last);
    end
  endfunction

  function automatic void drive_patch();
    if (patch_taken) begin
      patch_taken = 1'b0;
      offering = 1'b0;
      next_patch++;
      gap_left = next_patch < patch_count ? patch_gap(next_patch) : 0;
    end
    if (!core_rst_n && !offer_in_reset) begin
      offering = 1'b0;
    end else if (!offering && next_patch < offer_limit && !hold_offers) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offering = 1'b1;
        last_progress = cycle;
      end
    end
    patch_valid = offering;
    if (offering) begin
      patch_data = patch_word(next_patch);
    end else begin
      random_state = step_random(random_state);
      patch_data = {8{random_state}};
    end
  endfunction

  // Present the next patch at once, at a reset release
  function automatic void offer_now();
    if (!offering && next_patch < offer_limit) begin
      offering = 1'b1;
      last_progress = cycle;
      gap_left = 0;
      patch_valid = 1'b1;
      patch_data = patch_word(next_patch);

      // Between the falling and the rising edge the negedge sampling has already passed
      if (!core_clk && monitors_on && patch_ready) begin
        accept_patch(cycle + 1);
      end
    end
  endfunction

  // An offered beat or triangle that was not taken stays at the port unchanged, unless a core
  // reset has acted since
  function automatic void check_held_ports();
    if (cycle - last_pin_low_edge <= 3) begin
      point_waiting = 1'b0;
      tri_waiting = 1'b0;
      return;
    end
    if (point_waiting && (!point_valid ||
        {point_patch_id, point_last, point_mask, point_data} !== point_waiting_value)) begin
      fail($sformatf("point beat withdrawn or changed with point_ready low: valid %b, %h became %h",
                     point_valid, point_waiting_value,
                     {point_patch_id, point_last, point_mask, point_data}));
    end
    if (tri_waiting && (!tri_valid || {tri_last, tri_data} !== tri_waiting_value)) begin
      fail($sformatf("triangle withdrawn or changed with tri_ready low: valid %b, %h became %h",
                     tri_valid, tri_waiting_value, {tri_last, tri_data}));
    end
  endfunction

  // After a core reset the core takes no patch before it has taken a toggle, and the APB side
  // toggles for it only once it reads the waiting flag through two flops, so patch_ready stays
  // low until the second apb_clk edge after the reset has acted
  function automatic void check_reset_exit();
    if (!exit_check_pending || !patch_ready) begin
      return;
    end
    if (apb_cycle - exit_apb_edges < 2) begin
      fail({$sformatf("patch_ready high %0d apb_clk edges after a core reset acted, ",
                      apb_cycle - exit_apb_edges),
            "before the APB side can have seen the core waiting"});
    end
    say($sformatf("patch_ready back %0d apb_clk edges after the core reset acted",
                  apb_cycle - exit_apb_edges));
    exit_check_pending = 1'b0;
    exit_check_armed = 1'b0;
  endfunction

  // With the port empty, the first beat is at the port L cycles after the accept whatever
  // point_ready does
  function automatic void watch_first_point();
    longint elapsed;
    if (point_watch < 0 || next_patch <= point_watch) begin
      return;
    end
    elapsed = cycle - accept_edge[point_watch];
    if (elapsed < L_FIRST_POINT && point_valid) begin
      fail($sformatf("point_valid high %0d cycles after the accept of patch %0d, before L = %0d",
                     elapsed, point_watch, L_FIRST_POINT));
    end
    if (elapsed == L_FIRST_POINT) begin
      if (!point_valid) begin
        fail({$sformatf("point_valid low %0d cycles after the accept of patch %0d ", elapsed,
                        point_watch),
              "with point_ready low, expected the first beat at the port"});
      end
      say($sformatf("first beat of patch %0d at the port after %0d cycles, point_ready low",
                    point_watch, elapsed));
      point_watch = -1;
    end
  endfunction

  // Patches accepted and not culled whose streams have not both ended. Both queues hold the same
  // patches in acceptance order, so the longer one holds them all.
  function automatic int in_flight();
    return point_queue.size() > tri_queue.size() ? point_queue.size() : tri_queue.size();
  endfunction

  // Excuse a patch from the latency check once point_ready is low before its first beat
  function automatic void note_point_low();
    if (point_ready) begin
      return;
    end
    last_point_low_edge = cycle + 1;
    foreach (point_queue[i]) begin
      if (i > 0 || point_beat == 0) begin
        point_low_seen[point_queue[i]] = 1'b1;
      end
    end
  endfunction

  function automatic void count_figure_bubbles();
    int index;
    if (tri_queue.size() == 0 || !tri_ready || tri_valid) begin
      return;
    end
    index = tri_queue[0];
    if (!patch_figure(index) || tri_index == 0) begin
      return;
    end
    if (tri_index >= tri_count(index) - QUAD64_LAST_PAIR) begin
      figure_late_bubbles++;
    end else begin
      figure_bubbles++;
    end
  endfunction

  // No patch transfers at an edge at which the core reset acts. In the timed resets patch_ready
  // must also be low before every such edge, offered or not. The random resets only count the
  // transfers and fail at their end.
  function automatic void check_core_reset_edge();
    string message;
    if (!core_reset_acts()) begin
      return;
    end
    if (ready_rule && patch_ready) begin
      fail({$sformatf("patch_ready high in the cycle before core_clk edge %0d, ", cycle + 1),
            $sformatf("at which the core reset acts (%s)", pin_sample("core_rst_n", cycle + 1))});
    end
    if (patch_valid) begin
      core_acting_offers++;
    end
    if (patch_valid && patch_ready) begin
      core_acting_transfers++;
      message = {$sformatf("patch %0d transferred at core_clk edge %0d, ", next_patch, cycle + 1),
                 $sformatf("at which the core reset acts (%s)", pin_sample("core_rst_n", cycle + 1))};
      if (!tally_transfers) begin
        fail(message);
      end
      say(message);
    end
  endfunction

  // Sample everything between the edges, so inputs and outputs are both stable
  always @(negedge core_clk) begin
    if (started && !failed) begin
      if (core_reset_edges == 3) begin
        core_fall_pending = 1'b0;
        core_reset_edges = 0;
        if (monitors_on) begin
          flush_after_reset();
          core_reset_checked = 1'b1;
          if (exit_check_armed) begin
            exit_check_pending = 1'b1;
            exit_apb_edges = apb_cycle - (last_apb_rise_ps > last_core_rise_ps ? 1 : 0);
          end
        end
      end
      // Hold the ports low from the third edge after the pin is sampled low
      if (core_rst_n) begin
        core_reset_checked = 1'b0;
      end else if (core_reset_checked) begin
        if (patch_ready || point_valid || tri_valid) begin
          fail($sformatf("core reset asserted but patch_ready %b point_valid %b tri_valid %b",
                         patch_ready, point_valid, tri_valid));
        end
      end
      if (expect_patch_ready_low && patch_ready) begin
        fail("patch_ready high while CTRL.ENABLE is 0");
      end
      if (monitors_on && patch_ready && cycle + 1 - last_live_accept_edge < LIVE_ACCEPT_GAP) begin
        fail({$sformatf("patch_ready high in cycle %0d after the accept of a patch that is not ",
                        cycle + 1 - last_live_accept_edge),
              $sformatf("culled, low for the first %0d expected", LIVE_ACCEPT_GAP - 1)});
      end
      check_held_ports();
      check_reset_exit();

      drive_readies();
      drive_patch();

      if (monitors_on) begin
        check_core_reset_edge();
        if (patch_valid && patch_ready) begin
          accept_patch(cycle + 1);
        end
        if (point_valid && point_ready) begin
          take_beat(cycle + 1);
        end
        if (tri_valid && tri_ready) begin
          take_triangle(cycle + 1);
        end
        watch_first_point();
        count_figure_bubbles();
        note_point_low();
        if (small_watch >= 0 && cycle + 1 > accept_edge[small_watch] && !port_wait_before) begin
          small_free_cycles++;
        end
        port_wait_before = point_valid && !point_ready;
        if (in_flight() > in_flight_max) begin
          in_flight_max = in_flight();
        end
        point_waiting = point_valid && !point_ready;
        point_waiting_value = {point_patch_id, point_last, point_mask, point_data};
        tri_waiting = tri_valid && !tri_ready;
        tri_waiting_value = {tri_last, tri_data};
        if ((offering || point_queue.size() != 0 || tri_queue.size() != 0) &&
            cycle - last_progress > STALL_CYCLES) begin
          fail({$sformatf("watchdog: no transfer for %0d cycles, patch %0d offered %b, ",
                          STALL_CYCLES, next_patch, offering),
                $sformatf("%0d patches waiting for points, %0d for triangles",
                          point_queue.size(), tri_queue.size())});
        end
      end
    end
  end

  // No access completes at an edge at which the APB reset acts, and in the timed resets
  // apb_pready must be low before every such edge
  function automatic void check_apb_reset_edge();
    string message;
    if (!apb_reset_acts()) begin
      return;
    end
    if (ready_rule && apb_pready) begin
      fail({$sformatf("apb_pready high in the cycle before apb_clk edge %0d, ", apb_cycle + 1),
            $sformatf("at which the APB reset acts (%s)", pin_sample("apb_rst_n", apb_cycle + 1))});
    end
    if (apb_psel && apb_penable) begin
      apb_acting_accesses++;
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_acting_transfers++;
      message = {$sformatf("APB %s of %h completed at apb_clk edge %0d, ", access_kind(apb_pwrite),
                           apb_paddr, apb_cycle + 1),
                 $sformatf("at which the APB reset acts (%s)", pin_sample("apb_rst_n", apb_cycle + 1))};
      if (!tally_transfers) begin
        fail(message);
      end
      say(message);
    end
  endfunction

  // The master drives on the falling edge, so the port is sampled a quarter period after it
  initial begin
    wait (started);
    forever begin
      @(negedge apb_clk);
      delay_ps(APB_PERIOD_PS / 4);
      if (!failed && apb_cycle >= 2) begin
        check_apb_reset_edge();
      end
    end
  end

  // apb_pready is gated by the synchronized reset, so it is low from the second edge that
  // samples the pin low
  always @(negedge apb_clk) begin
    if (started && !failed) begin
      if (apb_fall_pending && apb_cycle - apb_fall_edge >= 2) begin
        apb_fall_pending = 1'b0;
        apb_reset_checked = 1'b1;
      end
      if (apb_rst_n) begin
        apb_reset_checked = 1'b0;
      end else if (apb_reset_checked && apb_pready) begin
        fail("apb_pready high while the APB reset is asserted");
      end
    end
  end

  // APB master: inputs change on the falling edge, the slave samples on the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits,
                            input bit start_now = 1'b0, input bit keep = 1'b0);
    if (!start_now) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    random_state = step_random(random_state);
    apb_pwdata = write ? wdata : random_state;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h waited more than %0d cycles", address, APB_WAIT_LIMIT));
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (write && address == ADDR_CTRL && !slverr) begin
      ctrl_shadow = wdata;
      ctrl_writes++;
    end
    if (!keep) begin
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task automatic apb_idle();
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // The synchronized APB reset ends two edges after the pin, so early accesses may wait
  function automatic int wait_allowance(int max_waits);
    return apb_cycle - apb_release_cycle <= 6 && max_waits < 4 ? 4 : max_waits;
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input bit keep = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    int allowed;
    allowed = wait_allowance(0);
    apb_access(1'b1, address, data, rdata, slverr, waits, 1'b0, keep);
    if (slverr || waits > allowed) begin
      fail($sformatf("write of %h to %h: pslverr %b after %0d wait cycles, expected 0 and at most %0d",
                     data, address, slverr, waits, allowed));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input int max_waits = 0, input bit start_now = 1'b0,
                          input bit keep = 1'b0);
    bit slverr;
    int waits;
    int allowed;
    allowed = wait_allowance(max_waits);
    apb_access(1'b0, address, '0, data, slverr, waits, start_now, keep);
    if (slverr) begin
      fail($sformatf("read of %h: pslverr high", address));
    end
    if (waits > allowed) begin
      fail($sformatf("read of %h took %0d wait cycles, at most %0d expected", address, waits,
                     allowed));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name, input int max_waits = 0,
                             input bit start_now = 1'b0);
    logic [31:0] data;
    read_reg(address, data, max_waits, start_now);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", name, data, address,
                     expected, mask));
    end
  endtask

  task automatic unmapped(input logic [11:0] address);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1'b0, address, '0, rdata, slverr, waits);
    if (!slverr || rdata !== 32'h0 || waits != 0) begin
      fail($sformatf("read of unmapped %h gave %h, pslverr %b, %0d waits", address, rdata, slverr,
                     waits));
    end
    apb_access(1'b1, address, 32'hFFFF_FFFF, rdata, slverr, waits);
    if (!slverr || waits != 0) begin
      fail($sformatf("write to unmapped %h gave pslverr %b, %0d waits", address, slverr, waits));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input int bit_number, input bit value, input string what);
    logic [31:0] status;
    int polls = 0;
    read_status(status);
    while (status[bit_number] !== value) begin
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS bit %0d never read %b (%s), last %h", bit_number, value, what,
                       status));
      end
      read_status(status);
    end
  endtask

  // Counter copies at the last completed snapshot
  task automatic read_copies(input int max_waits, input bit first_keep = 1'b0);
    read_reg(ADDR_PATCHES, copy_patches, max_waits, 1'b0, first_keep);
    read_reg(ADDR_CULLED, copy_culled);
    read_reg(ADDR_POINTS, copy_points);
    read_reg(ADDR_TRIS, copy_tris);
  endtask

  task automatic expect_copies(input logic [31:0] patches, input logic [31:0] culled,
                               input logic [31:0] points, input logic [31:0] tris,
                               input string where);
    if (copy_patches !== patches || copy_culled !== culled || copy_points !== points ||
        copy_tris !== tris) begin
      fail({$sformatf("%s: counters read PATCHES %0d CULLED %0d POINTS %0d TRIS %0d, ", where,
                      copy_patches, copy_culled, copy_points, copy_tris),
            $sformatf("expected %0d %0d %0d %0d", patches, culled, points, tris)});
    end
  endtask

  // Snapshot with the counter read queued right behind it
  task automatic snapshot_exact(input string where);
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    read_copies(APB_WAIT_LIMIT);
    expect_copies(patches_since_reset, culled_since_reset, points_since_reset[31:0],
                  tris_since_reset[31:0], where);
    say($sformatf("%s: counters %0d patches, %0d culled, %0d points, %0d triangles", where,
                  copy_patches, copy_culled, copy_points, copy_tris));
  endtask

  // Patch flow
  function automatic bit drained();
    return next_patch >= offer_limit && !offering && point_queue.size() == 0 &&
           tri_queue.size() == 0;
  endfunction

  task automatic wait_drained();
    while (!drained()) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_accepted(input int count);
    while (next_patch < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_outstanding();
    while (point_queue.size() == 0 && tri_queue.size() == 0) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int phase_end(int phase);
    int index = 0;
    while (index < patch_count && patch_phase(index) <= phase) begin
      index++;
    end
    return index;
  endfunction

  // Offer patches up to last (exclusive), writing CW while idle where it changes
  task automatic play(input int last);
    int group_end;
    bit cw;
    while (offer_limit < last) begin
      cw = patch_cw(offer_limit);
      if (cw != ctrl_shadow[1]) begin
        wait_drained();
        wait_status(STATUS_IDLE, 1'b1, "idle before a CW change");
        write_reg(ADDR_CTRL, {30'h0, cw, ctrl_shadow[0]});
        say($sformatf("CTRL.CW set to %0d while idle, before patch %0d", cw, offer_limit));
        repeat (4) @(posedge apb_clk);
      end
      group_end = offer_limit;
      while (group_end < last && patch_cw(group_end) == cw) begin
        group_end++;
      end
      say($sformatf("offering patches %0d to %0d, CW %0d", offer_limit, group_end - 1, cw));
      offer_limit = group_end;
      if (group_end < last) begin
        wait_accepted(group_end);
      end
    end
  endtask

  // Resets
  function automatic string parity(int count);
    string name;
    name = (count % 2) != 0 ? "odd" : "even";
    return name;
  endfunction

  task automatic core_reset_pulse(input int hold_cycles, input bit snapshot_inside,
                                  input bit snapshot_before);
    logic [31:0] status;
    logic [31:0] value;
    longint release_cycle;
    say($sformatf("core reset asserted after %0d CTRL writes (%s), %0d patches outstanding",
                  ctrl_writes, parity(ctrl_writes), tri_queue.size()));
    if (snapshot_before) begin
      // The request is still crossing when the core enters reset, so it is abandoned
      write_reg(ADDR_SNAP, 32'h0, 1'b1);
      delay_ps(longint'(random_range(20, 900)));
      clear_of_edges();
      core_rst_n = 1'b0;
      apb_idle();
      read_reg(ADDR_PATCHES, value, APB_WAIT_LIMIT);
      if (value !== copy_patches) begin
        fail($sformatf("PATCHES read %0d after a snapshot abandoned by a core reset, old copy %0d",
                       value, copy_patches));
      end
      wait_status(STATUS_SNAP_BUSY, 1'b0, "snapshot abandoned");
    end else begin
      random_core_phase();
      core_rst_n = 1'b0;
    end

    release_cycle = cycle + longint'(hold_cycles);
    if (snapshot_inside) begin
      wait_status(STATUS_CORE_WAIT, 1'b1, "core in reset");
      write_reg(ADDR_SNAP, 32'h0, 1'b1);
      read_reg(ADDR_PATCHES, value, 0);
      if (value !== copy_patches) begin
        fail($sformatf("PATCHES read %0d during a core reset, old copy %0d", value,
                       copy_patches));
      end
      wait_status(STATUS_SNAP_BUSY, 1'b0, "snapshot during a core reset");
      say("snapshot during the core reset answered with the old copy");
    end
    while (cycle < release_cycle) begin
      @(posedge core_clk);
    end

    random_core_phase();
    core_rst_n = 1'b1;
    offer_now();
    read_reg(ADDR_STATUS, status, 0, 1'b1);
    read_reg(ADDR_PATCHES, value, 0);
    if (value !== copy_patches) begin
      fail($sformatf("PATCHES read %0d right after a core reset, old copy %0d", value,
                     copy_patches));
    end
    say($sformatf("core reset released after %0d cycles, STATUS %h in the first APB cycle",
                  hold_cycles, status));
  endtask

  task automatic apb_reset_pulse(input int hold_cycles);
    say($sformatf("APB reset asserted after %0d CTRL writes (%s), %0d patches outstanding",
                  ctrl_writes, parity(ctrl_writes), tri_queue.size()));
    hold_offers = 1'b1;
    random_apb_phase();
    apb_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge apb_clk);
    random_apb_phase();
    apb_rst_n = 1'b1;
    apb_release_cycle = apb_cycle;
    ctrl_shadow = 32'h1;
    hold_offers = 1'b0;
    offer_now();

    // Read reset values from the first cycle after release
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL in the first cycle after an APB reset", 0, 1'b1);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an APB reset");
    read_expect(ADDR_PATCHES, 32'h0, 32'hFFFF_FFFF, "PATCHES after an APB reset");
    read_expect(ADDR_TRIS, 32'h0, 32'hFFFF_FFFF, "TRIS after an APB reset");
    read_expect(ADDR_STATUS, 32'h0, 32'h4, "STATUS.SNAP_BUSY after an APB reset");
    copy_patches = 0;
    copy_culled = 0;
    copy_points = 0;
    copy_tris = 0;
    say($sformatf("APB reset released after %0d cycles, reset values read", hold_cycles));
  endtask

  // Runs
  task automatic run_plain();
    play(patch_count);
  endtask

  // Snapshot whose copy edge falls offset edges after the accept of the culled patch target. The
  // request is raised at the apb_clk edge after the one that completes the SNAP write and passes
  // two core_clk flops, so the copy holds the counters as they stand after the second core_clk
  // edge past that apb_clk edge. That edge is the copy edge here. An accept or a cull reaches
  // its counter when it comes at least ACCEPT_COUNT_EDGES edges before it, a point transfer at
  // least one edge before.
  //
  // The live patch first is accepted so that its first beat leaves at the copy edge less one and
  // its second at the copy edge. POINTS then places the copy to the edge from both sides, and the
  // change under test does not touch how POINTS counts. The patch ahead of the target is accepted
  // at a planned edge, and the target is offered from then on, so it is taken as soon as
  // patch_ready allows and must land at the planned gap. The SNAP write waits one apb_clk period,
  // so that the first patch, taken 29 edges before the copy, can still be offered after the plan.
  task automatic snapshot_at_offset(input int first, input int target, input int offset,
                                    input int gap);
    longint request_ps;
    longint request_phase;
    longint copy_edge;
    longint planned [int];
    longint beat_points [longint];
    logic [31:0] patches_expected;
    logic [31:0] culled_expected;
    logic [31:0] points_expected;
    logic [31:0] live_read;
    logic [31:0] live_expected;
    bit watching;
    string kind;
    string sign;
    string where;

    // Check that the cases still hold the group
    if (patch_culled(first) || beat_count(first) < 2 || !patch_culled(target) ||
        patch_prompt(target) || target <= first) begin
      fail($sformatf("bench: patches %0d to %0d do not form a timed snapshot group", first, target));
    end
    kind = patch_word(target)[209:208] == 2'd3 ? "domain code 3" : "factor cull";
    if (target - first > 1 && patch_culled(target - 1)) begin
      kind = $sformatf("%s, %0d edges after the culled patch %0d", kind, gap, target - 1);
    end else if (target - first > 1) begin
      kind = $sformatf("%s, %0d edges after the live patch %0d", kind, gap, target - 1);
    end
    sign = offset > 0 ? "+" : "";
    where = $sformatf("timed snapshot at offset %s%0d (patch %0d, %s)", sign, offset, target, kind);

    // Drain the patches ahead of the group
    play(first);
    wait_drained();
    while (!patch_ready) begin
      @(posedge core_clk);
    end

    // Find a request edge clear of core_clk edges
    do begin
      @(posedge apb_clk);
      delay_ps(APB_PERIOD_PS / 10);
      request_ps = last_apb_rise_ps + 4 * APB_PERIOD_PS;
      request_phase = (request_ps - last_core_rise_ps) % core_period_ps;
    end while (request_phase < REQUEST_MARGIN_PS ||
               request_phase > core_period_ps - REQUEST_MARGIN_PS);
    copy_edge = cycle + (request_ps - last_core_rise_ps) / core_period_ps + 2;

    // Plan the target, the patch ahead of it and the live patch first
    planned[target] = copy_edge - longint'(offset);
    if (target - first > 1) begin
      planned[target - 1] = planned[target] - longint'(gap);
    end
    planned[first] = copy_edge - longint'(L_FIRST_POINT) - 2;
    if (planned[first] <= cycle + 1) begin
      fail($sformatf("bench: %s: no room for patch %0d at edge %0d", where, first,
                     planned[first]));
    end

    // Write SNAP, offer the group and note every point transfer
    patches_expected = patches_since_reset;
    culled_expected = culled_since_reset;
    points_expected = points_since_reset[31:0];
    watching = 1'b1;
    fork
      begin
        delay_ps(APB_PERIOD_PS);
        write_reg(ADDR_SNAP, 32'h0, 1'b1);
        read_copies(APB_WAIT_LIMIT);
      end
      begin
        foreach (planned[index]) begin
          if (index == target && target - first > 1) begin
            break;
          end
          offer_limit = index;
          while (cycle < planned[index] - 1) begin
            @(posedge core_clk);
            delay_ps(core_high_ps / 2);
          end
          if (!patch_ready || next_patch != index) begin
            fail({$sformatf("%s: patch_ready %b and patch %0d next in the cycle before the ", where,
                            patch_ready, next_patch),
                  $sformatf("planned accept of patch %0d", index)});
          end
          offer_limit = index == target - 1 ? target + 1 : index + 1;
        end
      end
      begin
        while (watching) begin
          @(negedge core_clk);
          if (point_valid && point_ready) begin
            beat_points[cycle + 1] = longint'(popcount4(point_mask));
          end
          watching = cycle <= copy_edge + 1;
        end
      end
    join

    // Check the plan
    for (int index = first; index <= target; index++) begin
      if (next_patch <= index ||
          (planned.exists(index) && accept_edge[index] != planned[index])) begin
        fail($sformatf("%s: patch %0d accepted at edge %0d, planned at %0d", where, index,
                       accept_edge[index], planned[index]));
      end
      if (accept_edge[index] + longint'(ACCEPT_COUNT_EDGES) <= copy_edge) begin
        patches_expected++;
        culled_expected += patch_culled(index) ? 32'd1 : 32'd0;
      end
    end

    // Place the copy edge by POINTS
    if (!beat_points.exists(copy_edge - 1) || !beat_points.exists(copy_edge) ||
        beat_points[copy_edge - 1] == 0 || beat_points[copy_edge] == 0) begin
      fail($sformatf("bench: %s: no point transfer at edge %0d or %0d to place the copy", where,
                     copy_edge - 1, copy_edge));
    end
    foreach (beat_points[edge_number]) begin
      if (edge_number < copy_edge) begin
        points_expected += 32'(beat_points[edge_number]);
      end
    end
    if (copy_points !== points_expected) begin
      fail({$sformatf("%s: POINTS read %0d, expected %0d from the beats taken before edge %0d ",
                      where, copy_points, points_expected, copy_edge),
            $sformatf("(beats at edges %0d and %0d), so the copy is not at edge %0d", copy_edge - 1,
                      copy_edge, copy_edge)});
    end

    // Check the live count, then each counter against its two-edge delay
    live_read = copy_patches - copy_culled;
    live_expected = patches_expected - culled_expected;
    if (live_read !== live_expected) begin
      fail({$sformatf("%s: PATCHES - CULLED read %0d (PATCHES %0d, CULLED %0d), ", where,
                      live_read, copy_patches, copy_culled),
            $sformatf("expected %0d live patches at the copy edge %0d", live_expected, copy_edge)});
    end
    if (copy_patches !== patches_expected || copy_culled !== culled_expected) begin
      fail({$sformatf("%s: PATCHES %0d and CULLED %0d read at the copy edge %0d, expected ", where,
                      copy_patches, copy_culled, copy_edge),
            $sformatf("%0d and %0d with every accept and cull counted two edges after the accept",
                      patches_expected, culled_expected)});
    end
    say({$sformatf("%s: copy edge %0d, accept edge %0d, PATCHES %0d, CULLED %0d, %0d live, ", where,
                   copy_edge, accept_edge[target], copy_patches, copy_culled, live_read),
         $sformatf("POINTS %0d with beats at edges %0d and %0d", copy_points, copy_edge - 1,
                   copy_edge)});
  endtask

  // Core reset that acts the given number of edges after the accept of the culled patch index.
  // The offer is kept at the port while the pin is low, because the accept edge comes after the
  // edge that first samples the pin low when the reset acts one edge after it.
  task automatic reset_after_cull(input int index, input int edges);
    longint accept_target;
    longint pin_cycle;
    longint release_apb;
    string where;

    if (!patch_culled(index) || patch_prompt(index)) begin
      fail($sformatf("bench: patch %0d is not a culled patch for a timed core reset", index));
    end
    where = $sformatf("core reset %0d edge(s) after the accept of culled patch %0d", edges, index);

    // Drain the patches ahead of it
    play(index);
    wait_drained();
    while (!patch_ready) begin
      @(posedge core_clk);
    end

    // Offer the patch for edge accept_target and drop the pin for one edge
    accept_target = cycle + 4;
    pin_cycle = accept_target + longint'(edges) - 3;
    offer_in_reset = 1'b1;
    exit_check_armed = 1'b1;
    for (longint step = cycle + 1; step <= pin_cycle + 1 || step < accept_target; step++) begin
      while (cycle < step) begin
        @(posedge core_clk);
        delay_ps(core_high_ps / 2);
      end
      if (step == accept_target - 1) begin
        if (!patch_ready) begin
          fail($sformatf("%s: patch_ready low in the cycle before the planned accept", where));
        end
        offer_limit = index + 1;
      end
      if (step == pin_cycle || step == pin_cycle + 1) begin
        @(negedge core_clk);
        delay_ps((core_period_ps - core_high_ps) / 2);
        clear_of_edges();
        core_rst_n = step != pin_cycle;
      end
    end
    while (cycle < accept_target + 2) begin
      @(posedge core_clk);
    end
    offer_in_reset = 1'b0;
    if (next_patch <= index || accept_edge[index] != accept_target) begin
      fail($sformatf("%s: patch accepted at edge %0d, planned at %0d", where, accept_edge[index],
                     accept_target));
    end
    say($sformatf("%s: accept at edge %0d, pin sampled low at edge %0d", where, accept_target,
                  pin_cycle + 1));

    // Wait for the core to take its control word, then expect the counts since the reset
    release_apb = apb_cycle;
    while (exit_check_armed) begin
      @(posedge core_clk);
      if (apb_cycle - release_apb > longint'(BLIND_RESET_APB_BOUND)) begin
        fail($sformatf("%s: patch_ready still low %0d apb_clk edges later", where,
                       apb_cycle - release_apb));
      end
    end
    wait_status(STATUS_CORE_WAIT, 1'b0, "core ready after the timed reset");
    snapshot_exact(where);
  endtask

  task automatic run_culls();
    say({"timed snapshots: copy edge taken as the second core_clk edge after the apb_clk edge ",
         "that follows the SNAP write (request raised there, two synchronizer flops), placed by ",
         "the beats of a live patch and the group offered at planned edges"});
    for (int group = 0; group < $size(timed_target); group++) begin
      snapshot_at_offset(timed_first[group], timed_target[group], timed_offset[group],
                         timed_gap[group]);
    end
    say($sformatf("timed snapshots: %0d groups, every copy at its edge with the counts predicted",
                  $size(timed_target)));
    for (int pulse = 0; pulse < $size(reset_target); pulse++) begin
      reset_after_cull(reset_target[pulse], reset_edges[pulse]);
    end
    play(patch_count);
  endtask

  task automatic run_ports();
    logic [31:0] status;
    int index;

    play(phase_end(0));
    wait_drained();

    // point_ready low from before the accept
    index = next_patch;
    point_hold = 1'b1;
    point_ready_dropped = 1'b1;
    no_latency[index] = 1'b1;
    point_watch = index;
    say("point_ready low before the next accept");
    play(phase_end(1));
    wait_accepted(phase_end(1));
    while (point_watch >= 0) begin
      @(posedge core_clk);
    end
    repeat (60) @(posedge core_clk);
    point_hold = 1'b0;
    wait_drained();

    // Last triangle held at the port
    tri_hold_last = 1'b1;
    play(phase_end(2));
    wait_accepted(phase_end(2));
    while (point_queue.size() != 0 || !tri_valid || !tri_last) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.IDLE with the last triangle held at the port");
    say("STATUS.IDLE 0 with the last triangle held at the port");

    // Release it just after an apb_clk edge. The read whose setup phase ends two apb_clk edges
    // later still gets the idle flag sampled before the release.
    @(posedge apb_clk);
    tri_release = 1'b1;
    @(posedge apb_clk);
    if (tri_queue.size() != 0 || last_tri_edge_ps >= now_ps()) begin
      fail("the held triangle did not leave within the apb_clk cycle after its release");
    end
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) begin
      fail({"STATUS.IDLE read 1 in an access set up two apb_clk edges after the last ",
            $sformatf("triangle left, ahead of its two-flop synchronizer (STATUS %h)", status)});
    end
    tri_hold_last = 1'b0;
    tri_release = 1'b0;
    wait_status(STATUS_IDLE, 1'b1, "idle once the held triangle left");
    say("STATUS.IDLE follows the held triangle through its synchronizer");

    test_mode_gates();
    test_mode_reset();
    index = slot_wrap_end(phase_end(2));
    play(index);
    wait_accepted(index);
    say($sformatf("factor-buffer slots wrapped by patch %0d", index - 1));
    random_resets();
    play(patch_count);
  endtask

  // End of the patches from first on that take every factor-buffer slot once and one more
  function automatic int slot_wrap_end(int first);
    int live = 0;
    int index = first;
    while (index < patch_count && live <= FACTOR_SLOTS) begin
      live += patch_culled(index) ? 0 : 1;
      index++;
    end
    return index;
  endfunction

  // Resets of both domains at random times in traffic, with the patch offer held across every core
  // reset and APB accesses running throughout. Core resets come 0 to 30 edges after patch_ready is
  // back, until the patches run out. The monitors count the edges at which a reset acts with a
  // transfer offered, and the transfers made at any of them, which must be none.
  task automatic random_resets();
    int core_resets = 0;
    int apb_resets = 0;
    int accesses = 0;
    int core_offers_before;
    int apb_accesses_before;
    bit resets_done = 1'b0;

    core_offers_before = core_acting_offers;
    apb_accesses_before = apb_acting_accesses;
    tally_transfers = 1'b1;
    offer_in_reset = 1'b1;
    play(patch_count);
    short_pulses();
    say($sformatf("random resets of both domains from patch %0d on", next_patch));
    fork
      begin
        fork
          // Core resets, the offer held
          while (next_patch < patch_count) begin
            while (!patch_ready) begin
              @(posedge core_clk);
            end
            repeat (random_range(0, 30)) @(posedge core_clk);
            random_core_phase();
            core_rst_n = 1'b0;
            repeat (random_range(1, 6)) @(posedge core_clk);
            random_core_phase();
            core_rst_n = 1'b1;
            core_resets++;
          end
          // APB resets
          while (apb_resets < RANDOM_APB_RESETS) begin
            repeat (random_range(2, 12)) @(posedge apb_clk);
            random_apb_phase();
            apb_rst_n = 1'b0;
            repeat (random_range(1, 4)) @(posedge apb_clk);
            random_apb_phase();
            apb_rst_n = 1'b1;
            apb_release_cycle = apb_cycle;
            ctrl_shadow = 32'h1;
            apb_resets++;
          end
        join
        resets_done = 1'b1;
      end
      // APB traffic
      while (!resets_done) begin
        background_access(accesses);
        accesses++;
      end
    join
    offer_in_reset = 1'b0;
    tally_transfers = 1'b0;
    copy_patches = 0;
    copy_culled = 0;
    copy_points = 0;
    copy_tris = 0;

    // Check that the resets met transfers on both ports, and that none took place
    say({$sformatf("random resets: %0d core and %0d APB resets, %0d APB accesses; ", core_resets,
                   apb_resets, accesses),
         $sformatf("reset acting with a patch offered at %0d core_clk edges and with an access ",
                   core_acting_offers - core_offers_before),
         $sformatf("in its access phase at %0d apb_clk edges",
                   apb_acting_accesses - apb_accesses_before)});
    if (core_acting_transfers != 0 || apb_acting_transfers != 0) begin
      fail({$sformatf("random resets: %0d patch transfer(s) and %0d APB access(es) completed at ",
                      core_acting_transfers, apb_acting_transfers),
            "edges at which their reset acts, none allowed"});
    end
    if (core_acting_offers == core_offers_before || apb_acting_accesses == apb_accesses_before) begin
      fail("bench: random resets met no offered patch or no access where a reset acts");
    end
    say("random resets: no transfer at an edge at which a reset acts");
  endtask

  // Reset pulses shorter than a period that span no rising edge of their clock reach neither
  // synchronizer, so the domain must run on as if there had been none. Core pulses come with a
  // patch in flight, and each is followed by STATUS reads. APB pulses come around CTRL reads with
  // ENABLE cleared, so that a reset would show in CTRL and would let patches in again.
  task automatic short_pulses();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] held;
    longint width;
    longint edge_number;
    longint pulse_start_ps;
    int pulse_last_patch = -1;
    int first_patch = -1;
    int in_flight_pulses = 0;

    // Core pulses, each after one more live patch is taken
    offer_limit = next_patch;
    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
      do begin
        offer_limit = next_patch + 1;
        wait_accepted(offer_limit);
      end while (tri_queue.size() == 0 && next_patch < patch_count);
      repeat (random_range(0, 20)) @(posedge core_clk);
      @(posedge core_clk);
      delay_ps(longint'(random_range(12, int'(core_period_ps) - 60)));
      clear_of_edges();
      width = longint'(random_range(10, int'(last_core_rise_ps + core_period_ps - now_ps()) - 12));
      edge_number = cycle;
      pulse_start_ps = now_ps();
      if (tri_queue.size() != 0) begin
        first_patch = first_patch < 0 ? tri_queue[0] : first_patch;
        pulse_last_patch = tri_queue[$];
        in_flight_pulses++;
      end
      core_rst_n = 1'b0;
      delay_ps(width);
      core_rst_n = 1'b1;
      if (cycle != edge_number) begin
        fail("bench: the core_rst_n pulse spanned a core_clk edge");
      end
      say({$sformatf("core_rst_n low for %0d ps between core_clk edges %0d and %0d, ", width,
                     edge_number, edge_number + 1),
           $sformatf("%0d patch(es) in flight", tri_queue.size())});
      for (int read = 0; read < PULSE_STATUS_READS; read++) begin
        read_status(status);
        if (status[STATUS_CORE_WAIT] !== 1'b0) begin
          fail({$sformatf("core_rst_n low for %0d ps between core_clk edges %0d and %0d: ", width,
                          edge_number, edge_number + 1),
                $sformatf("STATUS.CORE_WAIT read 1 at apb_clk edge %0d, expected 0 with no reset",
                          apb_cycle)});
        end
      end

      // Wait for the patches in flight at the pulse to leave
      while (tri_queue.size() != 0 && tri_queue[0] <= pulse_last_patch) begin
        @(posedge core_clk);
        if (cycle - last_progress > PULSE_STALL_CYCLES) begin
          fail({$sformatf("patch %0d, in flight at the core_rst_n pulse at %0d ps, was dropped: ",
                          tri_queue[0], pulse_start_ps),
                $sformatf("no beat or triangle for %0d core_clk cycles", PULSE_STALL_CYCLES)});
        end
      end
    end
    if (in_flight_pulses == 0) begin
      fail("bench: no core_rst_n pulse met a patch in flight");
    end

    // APB pulses, around a CTRL read and before another
    held = {30'h0, ctrl_shadow[1], 1'b0};
    write_reg(ADDR_CTRL, held);
    ctrl_shadow = held;
    repeat (6) @(posedge apb_clk);
    expect_patch_ready_low = 1'b1;
    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
      fork
        read_reg(ADDR_CTRL, data);
        begin
          repeat (random_range(0, 2)) @(posedge apb_clk);
          @(posedge apb_clk);
          delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 200)));
          clear_of_edges();
          width = longint'(random_range(20, int'(last_apb_rise_ps + APB_PERIOD_PS - now_ps())
                                        - 50));
          edge_number = apb_cycle;
          apb_rst_n = 1'b0;
          delay_ps(width);
          apb_rst_n = 1'b1;
          if (apb_cycle != edge_number) begin
            fail("bench: the apb_rst_n pulse spanned an apb_clk edge");
          end
        end
      join
      if (data[1:0] !== held[1:0]) begin
        fail({$sformatf("CTRL read %h around an apb_rst_n pulse of %0d ps ", data, width),
              $sformatf("between apb_clk edges %0d and %0d, expected %h", edge_number,
                        edge_number + 1, held)});
      end
      read_expect(ADDR_CTRL, held, 32'h3,
                  $sformatf("apb_rst_n low for %0d ps between apb_clk edges %0d and %0d: CTRL",
                            width, edge_number, edge_number + 1));
      say($sformatf("apb_rst_n low for %0d ps between apb_clk edges %0d and %0d, CTRL kept %h",
                    width, edge_number, edge_number + 1, held));
    end
    expect_patch_ready_low = 1'b0;
    ctrl_shadow = {30'h0, held[1], 1'b1};
    write_reg(ADDR_CTRL, ctrl_shadow);
    offer_limit = patch_count;
    say({$sformatf("short pulses: %0d core_rst_n pulses, %0d with patches in flight, ",
                   SHORT_PULSES, in_flight_pulses),
         $sformatf("and %0d apb_rst_n pulses ignored; patches %0d to %0d left whole", SHORT_PULSES,
                   first_patch, pulse_last_patch)});
  endtask

  // Reads of ID and CTRL and writes of CTRL's reset value, which any reset leaves as they are
  task automatic background_access(input int number);
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] address;
    bit write;
    bit slverr;
    int waits;

    write = number % 3 == 1;
    address = number % 3 == 0 ? ADDR_ID : ADDR_CTRL;
    expected = number % 3 == 0 ? ID_VALUE : 32'h1;
    apb_access(write, address, 32'h1, data, slverr, waits);
    if (slverr || (!write && data !== expected)) begin
      fail($sformatf("random resets: %s of %h gave %h, pslverr %b after %0d wait(s), expected %h",
                     access_kind(write), address, data, slverr, waits, expected));
    end
  endtask

  // test_mode selects the reset that gates each ready, so with both pins high a change of test_mode
  // must leave both readies as they are. With a pin low and its synchronized reset still high,
  // raising test_mode must take that ready low in the same time step. The core is idle throughout.
  task automatic test_mode_gates();
    logic [31:0] data;
    bit slverr;
    int waits;
    longint setup_edge;
    longint release_edge;
    longint done_edge;
    longint raise_ps;
    longint width;

    while (!patch_ready) begin
      @(posedge core_clk);
    end

    // Pulse test_mode with both pins high in the access phase of an ID read. The pulse lies between
    // two edges of both clocks, so that no flop sees test_mode high.
    wait_apb_edge(apb_cycle + 1);
    setup_edge = apb_cycle + 2;
    fork
      begin
        wait_apb_edge(setup_edge - 1);
        apb_access(1'b0, ADDR_ID, '0, data, slverr, waits);
      end
      begin
        wait_apb_edge(setup_edge);
        delay_ps(APB_PERIOD_PS / 2 + longint'(random_range(50, 1500)));
        @(posedge core_clk);
        delay_ps(longint'(random_range(12, int'(core_high_ps))));
        clear_of_edges();
        width = longint'(random_range(20, int'(last_core_rise_ps + core_period_ps - now_ps())
                                      - 12));
        if (!patch_ready || !apb_pready) begin
          fail({$sformatf("bench: patch_ready %b apb_pready %b before the test_mode pulse, ",
                          patch_ready, apb_pready),
                "both high expected"});
        end
        raise_ps = now_ps();
        test_mode = 1'b1;
        delay_ps(width);
        test_mode = 1'b0;
        delay_ps(1);
        if (patch_ready_change_ps >= raise_ps || apb_pready_change_ps >= raise_ps || !patch_ready ||
            !apb_pready) begin
          fail({$sformatf("test_mode high from %0d to %0d ps with both reset pins high: ", raise_ps,
                          raise_ps + width),
                $sformatf("patch_ready last changed at %0d ps, apb_pready at %0d ps, ",
                          patch_ready_change_ps, apb_pready_change_ps),
                "expected both to stay high"});
        end
      end
    join
    if (slverr || data !== ID_VALUE || waits != 0) begin
      fail($sformatf("ID read across the test_mode pulse gave %h, pslverr %b, after %0d wait(s)",
                     data, slverr, waits));
    end
    say($sformatf("test_mode pulse of %0d ps with both pins high moved neither ready", width));

    for (int lead = 0; lead < 2; lead++) begin
      // Drop apb_rst_n in the access phase of an ID read, then core_rst_n, and raise test_mode before
      // either synchronized reset falls, lead core_clk edges after the core pin. Both resets are then
      // asserted when test_mode rises.
      while (!patch_ready) begin
        @(posedge core_clk);
      end
      wait_apb_edge(apb_cycle + 1);
      setup_edge = apb_cycle + 2;
      release_edge = setup_edge + 3;
      fork
        begin
          wait_apb_edge(setup_edge - 1);
          apb_access(1'b0, ADDR_ID, '0, data, slverr, waits, 1'b0, 1'b1);
          done_edge = apb_cycle + 1;
          apb_idle();
        end
        begin
          wait_apb_edge(setup_edge);
          delay_ps(longint'(random_range(50, 1000)));
          clear_of_edges();
          apb_rst_n = 1'b0;
          @(posedge core_clk);
          delay_ps(longint'(random_range(12, int'(core_high_ps))));
          clear_of_edges();
          core_rst_n = 1'b0;
          if (lead == 0) begin
            delay_ps(longint'(random_range(1, int'(core_high_ps) - 24)));
          end else begin
            @(posedge core_clk);
            delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
          end
          clear_of_edges();

          // The master samples apb_pready at the falling edge of apb_clk
          if (now_ps() > last_apb_rise_ps + APB_PERIOD_PS / 2 - 50) begin
            fail("bench: test_mode raised after the master sampled apb_pready");
          end
          if (!patch_ready || !apb_pready) begin
            fail({$sformatf("patch_ready %b apb_pready %b with both pins low in func ", patch_ready,
                            apb_pready),
                  "before either synchronized reset, both high expected"});
          end
          raise_ps = now_ps();
          test_mode = 1'b1;
          delay_ps(1);
          if (patch_ready || patch_ready_change_ps != raise_ps) begin
            fail({$sformatf("test_mode raised at %0d ps, %0d core_clk edge(s) after core_rst_n fell: ",
                            raise_ps, lead),
                  $sformatf("patch_ready %b, last changed at %0d ps, expected low from %0d ps",
                            patch_ready, patch_ready_change_ps, raise_ps)});
          end
          if (apb_pready || apb_pready_change_ps != raise_ps) begin
            fail({$sformatf("test_mode raised at %0d ps, in the access phase in which apb_rst_n fell: ",
                            raise_ps),
                  $sformatf("apb_pready %b, last changed at %0d ps, expected low from %0d ps",
                            apb_pready, apb_pready_change_ps, raise_ps)});
          end
          say($sformatf("test_mode raised %0d core_clk edge(s) after core_rst_n fell, %s", lead,
                        "both readies low at once"));

          // Release the APB side in test_mode, so that the held read completes
          wait_apb_edge(release_edge - 1);
          delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
          clear_of_edges();
          apb_rst_n = 1'b1;
          apb_release_cycle = apb_cycle;
        end
      join
      if (slverr || data !== ID_VALUE || done_edge != release_edge + 1) begin
        fail({$sformatf("test_mode gate: ID read held across the APB reset gave %h, pslverr %b, at ",
                        data, slverr),
              $sformatf("apb_clk edge %0d, expected %h at edge %0d, the second with the pin high",
                        done_edge, ID_VALUE, release_edge + 1)});
      end

      // Lower test_mode with both resets asserted, and hold them three edges more
      random_apb_phase();
      apb_rst_n = 1'b0;
      repeat (3) @(posedge apb_clk);
      random_core_phase();
      test_mode = 1'b0;
      repeat (3) @(posedge core_clk);
      repeat (3) @(posedge apb_clk);
      random_apb_phase();
      apb_rst_n = 1'b1;
      apb_release_cycle = apb_cycle;
      random_core_phase();
      core_rst_n = 1'b1;
      ctrl_shadow = 32'h1;
      copy_patches = 0;
      copy_culled = 0;
      copy_points = 0;
      copy_tris = 0;
      say("test_mode lowered with both resets asserted, both released");
    end
  endtask

  // A core reset in test_mode acts at the first core_clk edge, its synchronizer bypassed. Raise
  // test_mode together with the reset, so that nothing runs with the macros off, and keep
  // scan_en low, so that stitched flops capture as in the RTL.
  task automatic test_mode_reset();
    while (!patch_ready) begin
      @(posedge core_clk);
    end
    random_core_phase();
    if (!patch_ready) begin
      fail("patch_ready low before the reset in test_mode, nothing to observe");
    end
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    delay_ps(1);
    if (patch_ready) begin
      fail("test_mode reset: patch_ready high after core_rst_n fell, expected low with the pin");
    end
    @(posedge core_clk);
    @(negedge core_clk);
    if (patch_ready || point_valid || tri_valid) begin
      fail($sformatf("test_mode reset: patch_ready %b point_valid %b tri_valid %b after one edge",
                     patch_ready, point_valid, tri_valid));
    end
    say("core reset in test_mode acted at the first core_clk edge, patch_ready low with the pin");
    test_mode_apb_reset();
    repeat (6) @(posedge core_clk);
    random_core_phase();
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
    random_core_phase();
    core_rst_n = 1'b1;
  endtask

  // APB reset in test_mode while the core is held in reset. The pin falls in the access phase of
  // a read, so apb_pready must fall with it, and the read must complete at the second edge that
  // finds the pin high.
  task automatic test_mode_apb_reset();
    logic [31:0] data;
    bit slverr;
    int waits;
    longint setup_edge;
    longint release_edge;
    longint done_edge;

    wait_apb_edge(apb_cycle + 1);
    setup_edge = apb_cycle + 2;
    release_edge = setup_edge + 3;
    fork
      begin
        wait_apb_edge(setup_edge - 1);
        apb_access(1'b0, ADDR_ID, '0, data, slverr, waits, 1'b0, 1'b1);
        done_edge = apb_cycle + 1;
        apb_idle();
      end
      begin
        // Drop the pin before the falling edge of apb_clk, at which the master samples apb_pready
        wait_apb_edge(setup_edge);
        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) / 2 - 100)));
        clear_of_edges();
        if (!apb_pready) begin
          fail("bench: apb_pready low in the access phase before the APB reset in test_mode");
        end
        apb_rst_n = 1'b0;
        delay_ps(1);
        if (apb_pready) begin
          fail("test_mode reset: apb_pready high after apb_rst_n fell, expected low with the pin");
        end
        wait_apb_edge(release_edge - 1);
        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
        clear_of_edges();
        apb_rst_n = 1'b1;
        apb_release_cycle = apb_cycle;
      end
    join
    ctrl_shadow = 32'h1;
    copy_patches = 0;
    copy_culled = 0;
    copy_points = 0;
    copy_tris = 0;

    // Check the read cut by the reset
    if (slverr || data !== ID_VALUE || done_edge != release_edge + 1) begin
      fail({$sformatf("test_mode reset: ID read held across the APB reset gave %h, pslverr %b, at ",
                      data, slverr),
            $sformatf("apb_clk edge %0d, expected %h at edge %0d, the second with the pin high",
                      done_edge, ID_VALUE, release_edge + 1)});
    end
    say($sformatf("APB reset in test_mode: apb_pready low with the pin, read completed at edge %0d",
                  done_edge));
  endtask

  task automatic run_point_stall();
    point_stalls = 1'b1;
    readies_always_high = 1'b0;
    say("random point_ready, tri_ready high");
    play(phase_end(0));
    wait_drained();
    tri_stalls = 1'b1;
    say("random point_ready and tri_ready");
    play(phase_end(1));
    wait_drained();
    point_hold_on_ring();
    wait_drained();
    holds_in_stream(3, 1'b1);
    wait_drained();
    point_hold_after_beat();
    wait_drained();
    drop_in_tail();
    wait_drained();
    drops_in_stream();
    wait_drained();
    drops_behind_tight_patch();
    wait_drained();
    late_rings();
  endtask

  // Hold point_ready in ring 0 of a patch, with a small quad offered right behind it, first for
  // 50 cycles and then for three single cycles, each pair from an empty pipe. The walker is held
  // in the long drop, so the owed count keeps the quad out until point_ready is high again, and
  // the quad must show its first beat at L. Pairs of small tris follow with
  // point_ready high.
  task automatic drop_in_tail();
    int first;
    first = next_patch;
    exact_phase[patch_phase(first)] = 1'b1;
    for (int index = first; index < phase_end(5); index += 2) begin
      if (index - first >= 8) begin
        say($sformatf("patches %0d and %0d with point_ready high", index, index + 1));
      end else if (index - first < 4) begin
        drop_patch.push_back(index);
        drop_offset.push_back(TAIL_DROP_START);
        drop_length.push_back(TAIL_DROP_CYCLES);
        say($sformatf("point_ready low at edges %0d to %0d after the accept of patch %0d",
                      TAIL_DROP_START, TAIL_DROP_START + TAIL_DROP_CYCLES - 1, index));
      end else begin
        for (int drop = 0; drop < 3; drop++) begin
          drop_patch.push_back(index);
          drop_offset.push_back(TAIL_DROP_START + 10 * drop);
          drop_length.push_back(1);
        end
        say($sformatf("point_ready low at edges %0d, %0d and %0d after the accept of patch %0d",
                      TAIL_DROP_START, TAIL_DROP_START + 10, TAIL_DROP_START + 20, index));
      end
      judge_always[index + 1] = 1'b1;
      play(index + 2);
      wait_drained();
      say($sformatf("patch %0d accepted %0d edges after patch %0d", index + 1,
                    accept_edge[index + 1] - accept_edge[index], index));
    end
  endtask

  // Three one-cycle drops in a back-to-back stream, every patch accepted after the last one judged
  task automatic drops_in_stream();
    int first;
    first = next_patch;
    exact_phase[patch_phase(first)] = 1'b1;
    for (int drop = 0; drop < 3; drop++) begin
      drop_patch.push_back(first + STREAM_DROP_PATCH);
      drop_offset.push_back(TAIL_DROP_START + 10 * drop);
      drop_length.push_back(1);
    end
    say($sformatf("point_ready low for one cycle at edges 29, 39 and 49 after the accept of patch %0d",
                  first + STREAM_DROP_PATCH));
    play(phase_end(6));
  endtask

  // Drop point_ready right after a patch is accepted behind an isoline whose walker bound is
  // exact, so ring setup still has lines of the isoline to queue and the read of the new patch
  // must wait
  task automatic drops_behind_tight_patch();
    int first;
    int pair;
    first = next_patch;
    pair = 0;
    for (int index = first; index < phase_end(7); index += 3) begin
      exact_phase[patch_phase(index)] = 1'b1;
      drop_patch.push_back(index + 1);
      drop_offset.push_back(1 + 4 * pair);
      drop_length.push_back(3 + 6 * pair);
      say($sformatf("point_ready low for %0d cycles from edge %0d after the accept of patch %0d",
                    3 + 6 * pair, 1 + 4 * pair, index + 1));
      pair++;
    end
    play(phase_end(7));
  endtask

  // Each group from an empty pipe: an isoline of four lines of five or nine beats and a tri of three
  // rings or more offered right behind it, with point_ready low in a window counted from the tri's
  // accept. The walker is held with the isoline's last lines queued from the tri's factor-buffer
  // read until ring setup has formed the tri's ring-1 values, so the tri's ring 0 is queued after
  // them and ring 2 must still get its carry.
  //
  // Fail a group whose isoline ends too early to have held ring 0 back. The tri is read in cycle 18
  // or later, and its ring-1 values need t, which comes after the ring-0 values of cycle 21, so they
  // are not formed before cycle 22. Ring setup queues a descriptor in every cycle in which the queue
  // has room, and the ring being walked keeps its entry, so ring 0 queued after them means that the
  // isoline's last line was still waiting in the queue in cycle 22. Its beats are issued one a
  // cycle from cycle 23 on and reach the port register five cycles after their issue, so the
  // isoline's last beat is taken at edge 28 + line beats or later. A group that meets the bound is
  // not proved to reach the state.
  task automatic late_rings();
    int first;
    int window;
    int tri_patch;
    longint first_beat;
    longint first_min;
    longint first_max;
    longint last_line_beat;
    longint late_margin;
    longint late_margin_min;
    int late_reached [LATE_WINDOWS];
    first = next_patch;
    if ((phase_end(8) - first) % (2 * LATE_WINDOWS) != 0) begin
      fail("bench: the late-ring groups do not match the cases");
    end
    say($sformatf("%0d groups of an isoline and a tri with point_ready low after the tri's accept",
                  (phase_end(8) - first) / 2));
    first_min = -1;
    first_max = -1;
    late_margin_min = -1;
    foreach (late_reached[i]) late_reached[i] = 0;
    for (int index = first; index < phase_end(8); index += 2) begin
      window = ((index - first) / 2) % LATE_WINDOWS;
      tri_patch = index + 1;
      if (beat_count(index) != 4 * late_line_beats[window]) begin
        fail($sformatf("bench: isoline %0d has %0d beats, the late-ring window %0d needs %0d",
                       index, beat_count(index), window, 4 * late_line_beats[window]));
      end
      drop_patch.push_back(tri_patch);
      drop_offset.push_back(late_start[window]);
      drop_length.push_back(late_length[window]);
      play(tri_patch + 1);
      wait_drained();

      // Check that the isoline held ring 0 of the tri back
      last_line_beat = last_beat_edge[index] - accept_edge[tri_patch];
      late_margin = last_line_beat - longint'(LATE_LAST_BEAT + late_line_beats[window]);
      if (late_margin < 0) begin
        fail({$sformatf("late ring: isoline %0d took its last beat %0d edges after the accept of ",
                        index, last_line_beat),
              $sformatf("tri %0d (window %0d), so ring 0 was queued before the ring-1 values; ",
                        tri_patch, window),
              $sformatf("edge %0d or later needed", LATE_LAST_BEAT + late_line_beats[window])});
      end
      late_reached[window]++;
      if (late_margin_min < 0 || late_margin < late_margin_min) begin
        late_margin_min = late_margin;
      end

      // Log the first beats of the tris behind each run of windows
      first_beat = first_beat_edge[tri_patch] - accept_edge[tri_patch];
      if (first_min < 0 || first_beat < first_min) begin
        first_min = first_beat;
      end
      if (first_beat > first_max) begin
        first_max = first_beat;
      end
      if (window == LATE_WINDOWS - 1) begin
        say({$sformatf("tris %0d to %0d behind isolines: first beats %0d to %0d edges after ",
                       tri_patch - 2 * (LATE_WINDOWS - 1), tri_patch, first_min, first_max),
             $sformatf("accept, last isoline beats at least %0d edges past their bound",
                       late_margin_min)});
        first_min = -1;
        first_max = -1;
        late_margin_min = -1;
      end
    end
    foreach (late_reached[i]) begin
      if (late_reached[i] == 0) begin
        fail($sformatf("late ring: no group of window %0d held ring 0 of its tri back", i));
      end
    end
  endtask

  // Drop the readies in a back-to-back stream of small patches while several are in flight
  task automatic holds_in_stream(input int phase, input bit point_port);
    int first;
    point_stalls = 1'b0;
    tri_stalls = 1'b0;
    first = next_patch;
    play(phase_end(phase));
    if (point_port) begin
      wait_accepted(first + 8);
      hold_readies(1'b1, 1'b0, STREAM_POINT_HOLD);
      wait_accepted(first + 18);
      hold_readies(1'b0, 1'b1, STREAM_TRI_HOLD);
      wait_accepted(first + 28);
      hold_readies(1'b1, 1'b1, STREAM_BOTH_HOLD);

      // Short holds at random phases, so patches are accepted while the point FIFO refills
      for (int hold = 0; hold < SHORT_HOLDS && next_patch < phase_end(phase); hold++) begin
        point_hold = 1'b1;
        repeat (random_range(1, 12)) @(posedge core_clk);
        point_hold = 1'b0;
        repeat (random_range(20, 48)) @(posedge core_clk);
      end
      say($sformatf("short point_ready holds done at patch %0d", next_patch));
    end else begin
      wait_accepted(first + 6);
      hold_readies(1'b0, 1'b1, STREAM_SLOT_HOLD);
      wait_accepted(first + 20);
      hold_readies(1'b0, 1'b1, STREAM_TRI_HOLD);
    end
  endtask

  task automatic hold_readies(input bit point_port, input bit tri_port, input int cycles);
    string ports;
    ports = point_port ? "point_ready" : "tri_ready";
    if (point_port && tri_port) begin
      ports = "point_ready and tri_ready";
    end
    say($sformatf("%s low for %0d cycles from patch %0d on, %0d patches in flight", ports,
                  cycles, next_patch, in_flight()));
    point_hold = point_port;
    tri_hold = tri_port;
    repeat (cycles) @(posedge core_clk);
    point_hold = 1'b0;
    tri_hold = 1'b0;
    say($sformatf("%s released, %0d patches in flight", ports, in_flight()));
  endtask

  // Hold the point port of a quad-64 patch once ring 1 is being walked, with tri_ready high
  task automatic point_hold_on_ring();
    int index;
    point_stalls = 1'b0;
    tri_stalls = 1'b0;
    point_ready_dropped = 1'b1;
    index = next_patch;
    no_latency[index] = 1'b1;
    play(phase_end(2));
    wait_accepted(index + 1);
    while (cycle < accept_edge[index] + longint'(POINT_HOLD_START)) begin
      @(posedge core_clk);
    end
    point_hold = 1'b1;
    say($sformatf("point_ready held low from %0d cycles after the accept of patch %0d",
                  POINT_HOLD_START, index));
    repeat (POINT_HOLD_CYCLES) @(posedge core_clk);
    point_hold = 1'b0;
    say($sformatf("point_ready released after %0d cycles", POINT_HOLD_CYCLES));
  endtask

  // Take the first beat of a two-beat isoline, then hold the point port with tri_ready high
  task automatic point_hold_after_beat();
    int index;
    int segments;
    index = next_patch;
    hold_after_beat_patch = index;
    say($sformatf("point_ready to drop after the first beat of patch %0d", index));
    play(phase_end(4));
    while (!point_hold) begin
      @(posedge core_clk);
    end
    repeat (BEAT_HOLD_CYCLES) @(posedge core_clk);
    segments = tri_queue.size() == 0 ? tri_count(index) : tri_index;
    say($sformatf("point_ready released after %0d cycles, %0d of %0d segments taken while held",
                  BEAT_HOLD_CYCLES, segments, tri_count(index)));
    point_hold = 1'b0;
  endtask

  task automatic run_tri_stall();
    tri_stalls = 1'b1;
    readies_always_high = 1'b0;
    say("random tri_ready, point_ready high");
    play(phase_end(1));
    wait_drained();
    holds_in_stream(2, 1'b0);
    wait_drained();
    tri_hold_on_slots();
    wait_drained();
    queue_fill();
  endtask

  // Hold tri_ready low from before a quad whose ring 0 fills its slot, until its ring 1 and the
  // tris behind it hold the other seven slots and the last patch waits for its accept, then release
  // it. The last two tris have single-point centres, and the centre of the second is walked with all
  // eight slots in use.
  task automatic tri_hold_on_slots();
    int first;
    int last;
    int beats_ahead;
    longint deadline;
    longint release_cycle;
    tri_stalls = 1'b0;
    tri_hold = 1'b1;
    first = next_patch;
    last = phase_end(3) - 1;
    say($sformatf("tri_ready held low from before patch %0d", first));
    play(last + 1);
    wait_accepted(last);

    // Take every beat ahead of the last patch, whose rings all hold a slot or need none
    beats_ahead = 0;
    for (int index = first; index < last; index++) begin
      beats_ahead += beat_count(index);
    end
    deadline = accept_edge[last - 1] + longint'(SLOT_HOLD_MARGIN + beats_ahead);
    while (point_queue.size() != 0 && point_queue[0] < last) begin
      if (cycle > deadline) begin
        fail({$sformatf("slot wait: %0d of %0d beats of patch %0d taken %0d cycles after the ",
                        point_beat, beat_count(point_queue[0]), point_queue[0],
                        cycle - accept_edge[last - 1]),
              $sformatf("accept of patch %0d with tri_ready low, every beat ahead of patch %0d ",
                        last - 1, last),
              $sformatf("due within %0d", SLOT_HOLD_MARGIN + beats_ahead)});
      end
      @(posedge core_clk);
    end
    repeat (SLOT_HOLD_MARGIN) @(posedge core_clk);
    if (next_patch > last) begin
      fail($sformatf("patch %0d accepted while the eight ring slots were held with tri_ready low",
                     last));
    end
    say($sformatf("patches %0d to %0d walked with no triangle taken, patch %0d waiting for a slot",
                  first, last - 1, last));
    tri_hold = 1'b0;
    release_cycle = cycle;
    wait_accepted(last + 1);
    while (points_taken[last] == 0) begin
      @(posedge core_clk);
    end
    say({$sformatf("patch %0d accepted %0d cycles after the release, ", last,
                   accept_edge[last] - release_cycle),
         $sformatf("its first beat at the port %0d cycles after the accept",
                   last_beat_edge[last] - accept_edge[last] - 1)});
  endtask

  // Each group from an empty pipe: a small patch, an isoline of four lines of an odd number of
  // beats whose W equals its beats, and a patch right behind it that must show its first beat at L.
  // tri_ready is low from before the small patch and rises at a later edge in each group, so that
  // the stitcher's reads of the small patch's rings move across the isoline's lines, which all go
  // to ring-buffer macro 0 at their last word and at their first.
  task automatic queue_fill();
    int first;
    int group;
    int release_edge;
    longint last_issue;
    first = next_patch;
    group = 0;
    say($sformatf("%0d groups of a small patch, an isoline of four lines and a judged patch",
                  (phase_end(4) - first) / 3));
    for (int index = first; index < phase_end(4); index += 3) begin
      release_edge = QUEUE_FILL_FIRST_RELEASE +
                     QUEUE_FILL_RELEASE_STEP * (group % QUEUE_FILL_RELEASES);
      fill_isoline[index + 1] = 1'b1;
      judge_always[index + 2] = 1'b1;
      tri_hold = 1'b1;
      play(index + 3);
      wait_accepted(index + 2);
      while (cycle < accept_edge[index + 1] + longint'(release_edge)) begin
        @(posedge core_clk);
      end
      tri_hold = 1'b0;
      wait_drained();

      // Find the cycle, counted from the accept behind it, in which the walker issued the
      // isoline's last beat. The acceptance rule counts on cycle LAST_ISSUE_BOUND at the latest.
      last_issue = last_beat_edge[index + 1] - longint'(LAST_ISSUE_TO_TAKE) -
                   accept_edge[index + 2];
      if (last_issue > fill_last_issue_max) begin
        fill_last_issue_max = last_issue;
      end
      if (fill_held[index + 1] > 0) begin
        fill_held_patches++;
        fill_held_total += fill_held[index + 1];
        if (fill_held[index + 1] > fill_held_max) begin
          fill_held_max = fill_held[index + 1];
        end
      end
      say({$sformatf("patches %0d to %0d, tri_ready low to edge %0d after the isoline's accept: ",
                     index, index + 2, release_edge),
           $sformatf("%0d held cycle(s) in its %0d beats, last one issued in cycle %0d of ",
                     fill_held[index + 1], beat_count(index + 1), last_issue),
           $sformatf("patch %0d, which was accepted %0d edges after it ", index + 2,
                     accept_edge[index + 2] - accept_edge[index + 1]),
           $sformatf("and took its first beat %0d edges after its accept",
                     first_beat_edge[index + 2] - accept_edge[index + 2])});
      group++;
    end
    say({$sformatf("write queue full in %0d of %0d isolines, %0d held cycles, at most %0d in one; ",
                   fill_held_patches, group, fill_held_total, fill_held_max),
         $sformatf("last isoline beat issued by cycle %0d of the accept behind it (rule: %0d)",
                   fill_last_issue_max, LAST_ISSUE_BOUND)});
  endtask

  task automatic run_core_reset();
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h1);
    play(phase_end(0));
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle");
    snapshot_exact("before the core resets");

    play(phase_end(1));
    wait_accepted(next_patch + 2);
    wait_outstanding();
    repeat (random_range(0, 120)) @(posedge core_clk);
    core_reset_pulse(random_range(120, 200), 1'b1, 1'b0);

    wait_accepted(next_patch + 3);
    write_reg(ADDR_CTRL, 32'h1);
    wait_outstanding();
    repeat (random_range(0, 120)) @(posedge core_clk);
    core_reset_pulse(random_range(2, 8), 1'b0, 1'b0);

    wait_accepted(next_patch + 3);
    write_reg(ADDR_CTRL, 32'h1);
    wait_outstanding();
    repeat (random_range(0, 120)) @(posedge core_clk);
    core_reset_pulse(random_range(40, 90), 1'b0, 1'b1);
    if (next_patch + 4 > phase_end(1)) begin
      fail("core_reset cases ran out before the traffic after the last reset");
    end
    wait_drained();
    short_resets();
    play(phase_end(3));
    wait_drained();
    blind_resets();
    held_offer_resets();
    play(phase_end(4));
    wait_drained();
    stream_resets();
    play(patch_count);
  endtask

  // Core resets against a patch offer held at the port. The pin is first sampled low 0 to 3 edges
  // before the offer edge, so the reset acts two edges and one edge after the offer, at it and one
  // edge before it.
  task automatic held_offer_resets();
    if (next_patch + HELD_LEADS > phase_end(4)) begin
      fail("bench: the core_reset cases have no patches left for the held offers");
    end
    for (int lead = 0; lead < HELD_LEADS; lead++) begin
      held_offer_reset(next_patch, lead);
    end
  endtask

  // A patch taken before the reset acts is dropped with it. A patch that meets the reset must stay
  // at the port, transfer once after the release and be counted once.
  task automatic held_offer_reset(input int index, input int lead);
    longint offer_edge;
    longint first_low;
    longint acting_last;
    longint release_apb;
    longint loop_end;
    int hold;
    int expected_patches;
    bit offer_set;
    bit low_set;
    bit high_set;
    string missed;
    string where;

    // Drain the patches ahead of it
    play(index);
    wait_drained();
    while (!patch_ready) begin
      @(posedge core_clk);
    end
    wait_core_edge(cycle + 1);

    // Plan the offer and the pin
    offer_edge = cycle + 5;
    first_low = offer_edge - longint'(lead);
    hold = random_range(1, 4);
    acting_last = first_low + longint'(hold) + 1;
    where = $sformatf("core reset acting %0d edge(s) after the offer of patch %0d", 2 - lead, index);
    if (lead == 2) begin
      where = $sformatf("core reset acting at the offer edge of patch %0d", index);
    end else if (lead > 2) begin
      where = $sformatf("core reset acting %0d edge(s) before the offer of patch %0d", lead - 2,
                        index);
    end

    // Offer the patch for the offer edge, and hold the pin low for hold edges. The loop runs to the
    // later of the offer edge and the pin's release, since a reset shorter than the lead is released
    // before the offer is set up.
    ready_rule = 1'b1;
    offer_in_reset = 1'b1;
    exit_check_armed = 1'b1;
    loop_end = first_low + longint'(hold);
    if (offer_edge > loop_end) begin
      loop_end = offer_edge;
    end
    offer_set = 1'b0;
    low_set = 1'b0;
    high_set = 1'b0;
    release_apb = apb_cycle;
    for (longint step = cycle + 1; step < loop_end; step++) begin
      wait_core_edge(step);
      if (step == offer_edge - 1) begin
        gap_left = 0;
        offer_limit = index + 1;
        offer_set = 1'b1;
      end
      if (step == first_low - 1 || step == first_low + longint'(hold) - 1) begin
        delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
        clear_of_edges();
        core_rst_n = step != first_low - 1;
        if (step == first_low - 1) begin
          low_set = 1'b1;
        end else begin
          high_set = 1'b1;
          release_apb = apb_cycle;
        end
      end
    end
    missed = "";
    if (!low_set) begin
      missed = {missed, $sformatf(" the pin low for edge %0d", first_low)};
    end
    if (!high_set) begin
      missed = {missed, $sformatf(" the release for edge %0d", first_low + longint'(hold))};
    end
    if (!offer_set) begin
      missed = {missed, $sformatf(" the offer for edge %0d", offer_edge)};
    end
    if (missed != "") begin
      fail({$sformatf("bench: held offer of patch %0d at lead %0d with reset length %0d: ", index,
                      lead, hold),
            $sformatf("the loop ended at edge %0d without setting up%s", cycle, missed)});
    end

    // Wait for the patch and for patch_ready after the release
    while (next_patch <= index || exit_check_armed) begin
      @(posedge core_clk);
      if (apb_cycle - release_apb > longint'(BLIND_RESET_APB_BOUND)) begin
        fail($sformatf("%s: patch %0d not taken %0d apb_clk edges after the release", where, index,
                       apb_cycle - release_apb));
      end
    end
    ready_rule = 1'b0;
    offer_in_reset = 1'b0;

    // Check the edge of the transfer
    if (lead < 2 && accept_edge[index] != offer_edge) begin
      fail($sformatf("%s: patch taken at edge %0d, expected at the offer edge %0d, before the reset",
                     where, accept_edge[index], offer_edge));
    end
    if (lead >= 2 && accept_edge[index] <= acting_last) begin
      fail({$sformatf("%s: patch taken at edge %0d, expected once after the reset, ", where,
                      accept_edge[index]),
            $sformatf("which acts at edges %0d to %0d", first_low + 2, acting_last)});
    end

    // Count it once, or not at all if the reset dropped it
    expected_patches = lead < 2 ? 0 : 1;
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle after a held offer");
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    read_copies(APB_WAIT_LIMIT);
    if (copy_patches !== 32'(expected_patches)) begin
      fail($sformatf("%s: PATCHES read %0d after the release, expected %0d", where, copy_patches,
                     expected_patches));
    end
    expect_copies(patches_since_reset, culled_since_reset, points_since_reset[31:0],
                  tris_since_reset[31:0], where);
    say($sformatf("%s: pin low at edges %0d to %0d, patch taken at edge %0d, PATCHES %0d", where,
                  first_low, first_low + longint'(hold) - 1, accept_edge[index], copy_patches));
  endtask

  // Core resets in back-to-back streams of small patches while several are in flight
  task automatic stream_resets();
    int first;
    if (phase_end(5) - next_patch != STREAM_RESETS * RESET_STREAM) begin
      fail("bench: the reset streams do not match the cases");
    end
    for (int pass = 0; pass < STREAM_RESETS; pass++) begin
      first = next_patch;
      play(first + RESET_STREAM);
      wait_accepted(first + 4 + 2 * pass);
      repeat (random_range(0, 12)) @(posedge core_clk);
      say($sformatf("core reset in a stream of small patches, %0d in flight", in_flight()));
      core_reset_pulse(random_range(2, 6), 1'b0, 1'b0);
      wait_drained();
    end
    say("stream resets done, nothing came out of the dropped patches");
  endtask

  // Core resets of five core cycles between two apb_clk edges, after an even and an odd number of
  // CTRL writes and during a counter read that waits for a snapshot
  task automatic blind_resets();
    logic [31:0] value;
    longint patches_before;
    int first;
    bit slverr;
    int waits;
    string window;
    if (ctrl_writes % 2 != 0) begin
      write_reg(ADDR_CTRL, 32'h1);
    end
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 1) begin
        write_reg(ADDR_CTRL, 32'h1);
      end
      first = next_patch;
      play(first + 6);
      wait_accepted(first + 2);
      wait_outstanding();
      repeat (random_range(0, 40)) @(posedge core_clk);
      if (pass < 2) begin
        say($sformatf("short core reset after %0d CTRL writes (%s), %0d patches outstanding",
                      ctrl_writes, parity(ctrl_writes), tri_queue.size()));
        blind_core_reset();
      end else begin
        wait_status(STATUS_CORE_WAIT, 1'b0, "core ready before the snapshot");
        window = "the snapshot request crossing";
        if (seed % 2 == 0) begin
          window = "the counter read set up";
        end
        say($sformatf("short core reset with %s, %0d patches outstanding", window,
                      tri_queue.size()));
        patches_before = patches_since_reset;
        write_reg(ADDR_SNAP, 32'h0, 1'b1);
        fork
          apb_access(1'b0, ADDR_PATCHES, '0, value, slverr, waits);
          begin
            if (seed % 2 == 0) begin
              @(posedge apb_clk);
            end
            blind_core_reset();
          end
        join
        if (slverr || (value !== copy_patches &&
                       longint'(value) > patches_before + longint'(patches_since_reset))) begin
          fail($sformatf("PATCHES read %0d, pslverr %b, across a short core reset, old copy %0d",
                         value, slverr, copy_patches));
        end
        say({$sformatf("counter read across the short core reset completed after %0d wait ",
                       waits),
             $sformatf("cycles with %0d (old copy %0d, %0d patches before the reset)", value,
                       copy_patches, patches_before)});
        copy_patches = value;
        wait_status(STATUS_SNAP_BUSY, 1'b0, "snapshot after a short core reset");
      end
      wait_accepted(first + 6);
    end
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle after the short core resets");
    snapshot_exact("after the short core resets");
  endtask

  // The pulse starts just after an apb_clk edge and ends before the next one
  task automatic blind_core_reset();
    longint apb_edge_ps;
    longint release_apb;
    longint release_cycle;
    @(posedge apb_clk);
    apb_edge_ps = now_ps();
    delay_ps(longint'(random_range(400, 3000)));
    clear_of_edges();
    exit_check_armed = 1'b1;
    core_rst_n = 1'b0;
    delay_ps(longint'(BLIND_RESET_CYCLES) * core_period_ps);
    core_rst_n = 1'b1;
    if (now_ps() >= apb_edge_ps + APB_PERIOD_PS) begin
      fail("bench: the short core reset spanned an apb_clk edge");
    end
    release_apb = apb_cycle;
    release_cycle = cycle;
    offer_now();
    while (!patch_ready) begin
      @(negedge core_clk);
      if (apb_cycle - release_apb > longint'(BLIND_RESET_APB_BOUND)) begin
        fail($sformatf("patch_ready still low %0d apb_clk edges after a %0d-cycle core reset",
                       apb_cycle - release_apb, BLIND_RESET_CYCLES));
      end
    end
    say($sformatf("patch_ready back %0d core cycles (%0d apb_clk edges) after the short reset",
                  cycle - release_cycle, apb_cycle - release_apb));
  endtask

  // Resets of one and two cycles while a patch is in factor processing
  task automatic short_resets();
    int index;
    int hold;
    int offset;
    for (int pulse = 0; pulse < phase_end(2) - phase_end(1); pulse++) begin
      offset = pulse < 20 ? pulse + 1 : 5 * (pulse - 20) + 3;
      hold = pulse < 20 ? 1 : 2;
      while (!patch_ready) begin
        @(posedge core_clk);
      end

      // let a toggle repeated for the last reset reach the core first
      repeat (8) @(posedge apb_clk);
      index = next_patch;
      play(index + 1);
      wait_accepted(index + 1);
      while (cycle < accept_edge[index] + longint'(offset)) begin
        @(posedge core_clk);
      end
      exit_check_armed = 1'b1;
      delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
      clear_of_edges();
      core_rst_n = 1'b0;
      repeat (hold) @(posedge core_clk);
      delay_ps(longint'(random_range(12, int'(core_period_ps) - 40)));
      clear_of_edges();
      core_rst_n = 1'b1;
      say($sformatf("core reset of %0d cycle(s), %0d cycles after the accept of patch %0d", hold,
                    offset, index));
      while (exit_check_armed) begin
        @(posedge core_clk);
      end
    end
    say("short resets done, nothing came out of the dropped patches");
  endtask

  task automatic run_apb_reset();
    logic [31:0] accepted_before;
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h1);
    play(phase_end(1));
    wait_accepted(4);
    wait_outstanding();
    repeat (random_range(0, 200)) @(posedge core_clk);
    apb_reset_pulse(random_range(1, 5));

    wait_accepted(next_patch + 4);
    write_reg(ADDR_CTRL, 32'h1);
    wait_outstanding();
    apb_reset_pulse(random_range(1, 5));

    // ENABLE cleared, then brought back by the reset value
    wait_accepted(next_patch + 3);
    write_reg(ADDR_CTRL, 32'h0);
    repeat (6) @(posedge apb_clk);
    accepted_before = accepted_total;
    expect_patch_ready_low = 1'b1;
    repeat (400) @(posedge core_clk);
    if (accepted_total != accepted_before) begin
      fail("a patch was accepted with CTRL.ENABLE at 0");
    end
    if (!offering) begin
      fail("no patch offered while acceptance is stopped");
    end
    expect_patch_ready_low = 1'b0;
    say("acceptance stopped by CTRL.ENABLE = 0, now an APB reset");
    apb_reset_pulse(random_range(1, 5));
    wait_accepted(next_patch + 1);
    say("acceptance resumed with the reset value of CTRL");

    // Accesses held across the reset, while the core is idle
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle before the held accesses");
    held_access_resets();

    // CW taken back to its reset value
    play(phase_end(2));
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle");
    apb_reset_pulse(random_range(1, 5));
    repeat (10) @(posedge apb_clk);
    play(patch_count);
  endtask

  // APB resets against a write and a read of CTRL. The pin is first sampled low 0 to 3 edges before
  // the setup edge, so the reset acts two edges and one edge after it, at it and one edge before it.
  task automatic held_access_resets();
    for (int write = 1; write >= 0; write--) begin
      for (int lead = 0; lead < HELD_LEADS; lead++) begin
        held_access_reset(write == 1, lead);
      end
    end
  endtask

  // An access that completes before the reset acts is then undone by it, as CTRL returns to 0x1.
  // Any other access is held across the reset and completes at the second edge at which the APB
  // side runs again. A read then sees the reset value, and a write takes effect.
  task automatic held_access_reset(input bit write, input int lead);
    logic [31:0] data;
    logic [31:0] expected_data;
    logic [31:0] ctrl_after;
    bit slverr;
    int waits;
    int hold;
    longint setup_edge;
    longint first_low;
    longint expected_done;
    longint done_edge;
    string kind;
    string where;

    // Plan the access and the pin
    write_reg(ADDR_CTRL, HELD_CTRL_VALUE);
    wait_apb_edge(apb_cycle + 1);
    setup_edge = apb_cycle + 5;
    first_low = setup_edge - longint'(lead);
    hold = random_range(2, 4);
    expected_done = lead == 0 ? setup_edge + 1 : first_low + longint'(hold) + 3;
    expected_data = write ? 32'h0 : (lead == 0 ? HELD_CTRL_VALUE : 32'h1);
    ctrl_after = write && lead > 0 ? HELD_WRITE_VALUE : 32'h1;
    kind = access_kind(write);
    where = $sformatf("APB reset acting %0d edge(s) after the setup edge of a CTRL %s", 2 - lead,
                      kind);
    if (lead == 2) begin
      where = $sformatf("APB reset acting at the setup edge of a CTRL %s", kind);
    end else if (lead > 2) begin
      where = $sformatf("APB reset acting %0d edge(s) before the setup edge of a CTRL %s", lead - 2,
                        kind);
    end

    // Run the access, and hold the pin low for hold edges
    ready_rule = 1'b1;
    fork
      begin
        wait_apb_edge(setup_edge - 1);
        apb_access(write, ADDR_CTRL, HELD_WRITE_VALUE, data, slverr, waits, 1'b0, 1'b1);
        done_edge = apb_cycle + 1;
        apb_idle();
      end
      begin
        wait_apb_edge(first_low - 1);
        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
        clear_of_edges();
        apb_rst_n = 1'b0;
        wait_apb_edge(first_low + longint'(hold) - 1);
        delay_ps(longint'(random_range(50, int'(APB_PERIOD_PS) - 50)));
        clear_of_edges();
        apb_rst_n = 1'b1;
        apb_release_cycle = apb_cycle;
      end
    join
    ready_rule = 1'b0;
    ctrl_shadow = ctrl_after;
    copy_patches = 0;
    copy_culled = 0;
    copy_points = 0;
    copy_tris = 0;

    // Check the access, then CTRL
    if (slverr || done_edge != expected_done) begin
      fail($sformatf("%s: completed at apb_clk edge %0d with pslverr %b, expected at edge %0d", where,
                     done_edge, slverr, expected_done));
    end
    if (!write && data !== expected_data) begin
      fail($sformatf("%s: read %h, expected %h", where, data, expected_data));
    end
    read_expect(ADDR_CTRL, ctrl_after, 32'h3, {where, ": CTRL after the reset"});
    say($sformatf("%s: pin low at edges %0d to %0d, completed at edge %0d after %0d wait(s), CTRL %h",
                  where, first_low, first_low + longint'(hold) - 1, done_edge, waits, ctrl_after));
  endtask

  task automatic run_registers();
    logic [31:0] low_patches;
    logic [31:0] low_points;
    logic [31:0] low_tris;
    int accepted_before;

    // Reset values
    wait_status(STATUS_CORE_WAIT, 1'b0, "core ready after reset");
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL reset value");
    read_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after reset");
    read_expect(ADDR_PATCHES, 32'h0, 32'hFFFF_FFFF, "PATCHES reset value");
    read_expect(ADDR_CULLED, 32'h0, 32'hFFFF_FFFF, "CULLED reset value");
    read_expect(ADDR_POINTS, 32'h0, 32'hFFFF_FFFF, "POINTS reset value");
    read_expect(ADDR_TRIS, 32'h0, 32'hFFFF_FFFF, "TRIS reset value");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    say("reset values read");

    // Read-write and read-only
    foreach (ctrl_values[i]) begin
      write_reg(ADDR_CTRL, ctrl_values[i]);
      read_expect(ADDR_CTRL, ctrl_values[i], 32'h3, "CTRL read back");
    end
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_PATCHES, 32'hFFFF_FFFF);
    write_reg(ADDR_CULLED, 32'hFFFF_FFFF);
    write_reg(ADDR_POINTS, 32'hFFFF_FFFF);
    write_reg(ADDR_TRIS, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(ADDR_PATCHES, 32'h0, 32'hFFFF_FFFF, "PATCHES after a write");
    read_expect(ADDR_TRIS, 32'h0, 32'hFFFF_FFFF, "TRIS after a write");
    read_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after a write");
    say("read-write and read-only registers checked");

    // Unmapped addresses, CTRL untouched by them
    foreach (unmapped_addresses[i]) begin
      unmapped(unmapped_addresses[i]);
    end
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after unmapped writes");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped writes");
    say("unmapped addresses answer zero with pslverr");

    // Patch held off by ENABLE = 0
    write_reg(ADDR_CTRL, 32'h0);
    repeat (6) @(posedge apb_clk);
    expect_patch_ready_low = 1'b1;
    play(phase_end(1));
    repeat (500) @(posedge core_clk);
    if (accepted_total != 0) begin
      fail("patch accepted with CTRL.ENABLE at 0");
    end
    expect_patch_ready_low = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    wait_accepted(phase_end(1));
    say("patch waited for CTRL.ENABLE");

    // Exact counters, with accesses meeting the snapshot
    play(phase_end(2));
    wait_drained();
    wait_status(STATUS_IDLE, 1'b1, "idle");
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read during a snapshot");
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL read during a snapshot");
    read_copies(APB_WAIT_LIMIT);
    expect_copies(patches_since_reset, culled_since_reset, points_since_reset[31:0],
                  tris_since_reset[31:0], "snapshot met by ID and CTRL reads");
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    read_copies(APB_WAIT_LIMIT);
    expect_copies(patches_since_reset, culled_since_reset, points_since_reset[31:0],
                  tris_since_reset[31:0], "snapshot written twice");
    say($sformatf("counters exact: %0d patches, %0d culled, %0d points, %0d triangles",
                  copy_patches, copy_culled, copy_points, copy_tris));

    // Snapshot in traffic lies between the counts before and after it
    play(phase_end(3));
    wait_accepted(phase_end(2) + 3);
    low_patches = patches_since_reset;
    low_points = points_since_reset[31:0];
    low_tris = tris_since_reset[31:0];
    write_reg(ADDR_SNAP, 32'h0, 1'b1);
    read_copies(APB_WAIT_LIMIT);
    if (copy_patches < low_patches || copy_patches > patches_since_reset ||
        copy_points < low_points || copy_points > points_since_reset[31:0] ||
        copy_tris < low_tris || copy_tris > tris_since_reset[31:0]) begin
      fail({$sformatf("snapshot in traffic read %0d patches %0d points %0d triangles, ",
                      copy_patches, copy_points, copy_tris),
            $sformatf("outside %0d..%0d, %0d..%0d, %0d..%0d", low_patches, patches_since_reset,
                      low_points, points_since_reset, low_tris, tris_since_reset)});
    end
    say("snapshot in traffic within bounds");

    // ENABLE cleared in mid-stream stops at a patch boundary
    wait_accepted(phase_end(2) + 6);
    write_reg(ADDR_CTRL, 32'h0);
    repeat (6) @(posedge apb_clk);
    accepted_before = accepted_total;
    expect_patch_ready_low = 1'b1;
    while (point_queue.size() != 0 || tri_queue.size() != 0) begin
      @(posedge core_clk);
    end
    repeat (300) @(posedge core_clk);
    if (accepted_total != accepted_before) begin
      fail("a patch was accepted after CTRL.ENABLE was cleared");
    end
    if (!offering) begin
      fail("no patch offered while acceptance is stopped");
    end
    wait_status(STATUS_IDLE, 1'b1, "idle with ENABLE at 0");
    expect_patch_ready_low = 1'b0;
    snapshot_exact("stopped by ENABLE");
    write_reg(ADDR_CTRL, 32'h1);
    say($sformatf("acceptance stopped after %0d patches and resumed", accepted_before));
    wait_drained();

    // CW swaps triangle indices, not isoline segments
    play(phase_end(4));
    wait_drained();
    read_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL with CW");

    // Busy while the triangle port is held
    wait_status(STATUS_IDLE, 1'b1, "idle");
    write_reg(ADDR_CTRL, 32'h1);
    repeat (4) @(posedge apb_clk);
    tri_hold = 1'b1;
    play(phase_end(4) + 1);
    wait_accepted(phase_end(4) + 1);
    repeat (300) @(posedge core_clk);
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.IDLE with a patch held");
    tri_hold = 1'b0;
    play(patch_count);
  endtask

  // Rates of the measured groups, both readies high
  function automatic void report_groups();
    longint span;
    longint first_span;
    for (int group = 1; group < GROUPS; group++) begin
      if (group_tris[group] == 0) begin
        continue;
      end
      span = group_last_tri[group] - group_first_accept[group];
      first_span = group_last_tri[group] - group_first_tri[group] + 1;
      say({$sformatf("%s: %0d patches, %0d triangles, ", group_names[group], group_patches[group],
                     group_tris[group]),
           $sformatf("%0d cycles from the first accept and %0d from the first triangle ",
                     span, first_span),
           "to the last, ",
           $sformatf("%.3f and %.3f a cycle", real'(group_tris[group]) / real'(span),
                     real'(group_tris[group]) / real'(first_span))});
      if (!readies_always_high) begin
        continue;
      end
      if (group_per_patch[group]) begin
        $display("FIGURE %s %0d", group_names[group], first_span);
      end else begin
        $display("FIGURE %s %0d", group_names[group], group_tris[group] * 1000 / span);
      end
    end
  endfunction

  // Ends of the rate groups, both readies high. They count from the stream's first accept, so that
  // the moment a group's own first patch is accepted cannot move its figure.
  function automatic void report_group_ends();
    longint stream_start = group_first_accept[STREAM_GROUP];
    if (test_name != "quad64" || stream_start < 0) begin
      return;
    end
    for (int group = STREAM_GROUP; group < GROUPS; group++) begin
      if (group_tris[group] == 0) begin
        continue;
      end
      say({$sformatf("%s: first accept at %0d and last triangle at %0d ", group_names[group],
                     group_first_accept[group] - stream_start, group_last_tri[group] - stream_start),
           "edges after the first accept of the stream"});
      if (readies_always_high) begin
        $display("FIGURE %s %0d", group_end_names[group], group_last_tri[group] - stream_start);
      end
    end
  endfunction

  function automatic void report_factor_slots();
    int early;
    int late;
    early = factor_slots_max(1'b0);
    late = factor_slots_max(1'b1);
    if (early == late) begin
      say($sformatf("largest number of patches holding factor-buffer slots at once: %0d", early));
      $display("FIGURE factor_buffer_patches_max %0d", early);
    end else begin
      say({$sformatf("between %0d and %0d patches held factor-buffer slots at once, ", early, late),
           "point_ready low leaves some reads unseen"});
    end
  endfunction

  // End of every run
  task automatic finish_run();
    wait_drained();
    repeat (200) @(posedge core_clk);
    wait_status(STATUS_IDLE, 1'b1, "idle at the end");
    snapshot_exact("end of run");
    say($sformatf("%0d patches accepted, %0d dropped by resets, %0d beats, %0d triangles",
                  accepted_total, dropped_total, beats_total, tris_total));
    if (next_patch != patch_count) begin
      fail($sformatf("only %0d of %0d patches offered", next_patch, patch_count));
    end
    if (failed) begin
      return;
    end
    if (small_leads_checked > 0) begin
      say($sformatf("lead of a small patch checked at %0d accepts, at most %0d (limit %0d)",
                    small_leads_checked, small_lead_max, LEAD_LIMIT));
    end
    if (prompt_count > 0) begin
      say($sformatf("%0d patches behind a culled patch, accepted at most %0d edges after it",
                    prompt_count, prompt_gap_max));
    end
    report_groups();
    report_group_ends();
    say($sformatf("at most %0d patches in flight at once", in_flight_max));
    report_factor_slots();
    if (held_first_beats > 0) begin
      say($sformatf("%0d patch(es) with point_ready low before their first beat, not judged",
                    held_first_beats));
    end
    if (judged_after_hold > 0) begin
      say($sformatf("%0d patch(es) accepted up to %0d cycles after point_ready was low, judged",
                    judged_after_hold, AFTER_HOLD_WINDOW));
    end
    if (exact_judged > 0) begin
      say($sformatf("%0d patch(es) judged at L after planned drops or queue-filling isolines",
                    exact_judged));
    end
    if (bound_count > 0) begin
      say({$sformatf("walker bound held for %0d patch(es), smallest margin %0d cycles ",
                     bound_count, bound_margin_min),
           $sformatf("(patch %0d, W = %0d)", bound_margin_patch, walker_bound(bound_margin_patch))});
    end
    if (latency_count > 0 && !point_stalls && !point_ready_dropped) begin
      say($sformatf("first-point latency %0d cycles for all %0d patches", latency_value,
                    latency_count));
      $display("FIGURE first_point_latency %0d", latency_value);
    end
    if (quad64_cycles >= 0 && readies_always_high) begin
      $display("FIGURE quad64_cycles %0d", quad64_cycles);
    end
    if (rate_cycles > 0 && readies_always_high) begin
      say($sformatf("whole patch from first to last full beat: %0d points in %0d cycles, %.4f",
                    span_points, span_last_full_edge - span_first_edge + 1,
                    real'(span_points) / real'(span_last_full_edge - span_first_edge + 1)));
      say($sformatf("rings of the quad-64 patch: %0d points in %0d cycles", rate_points,
                    rate_cycles));
      $display("FIGURE point_rate %.4f", real'(rate_points) / real'(rate_cycles));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Time patch_ready after the first release of apb_rst_n, which comes after the core's release
  initial begin
    longint release_edge;
    longint edges;
    @(posedge apb_rst_n);
    release_edge = cycle;
    do begin
      @(negedge core_clk);
      edges = cycle - release_edge;
    end while (patch_ready !== 1'b1 && edges < APB_RELEASE_READY_LAST);
    if (patch_ready !== 1'b1) begin
      fail($sformatf("patch_ready still low %0d core_clk edges after apb_rst_n rose, %0d or %0d %s",
                     edges, APB_RELEASE_READY_FIRST, APB_RELEASE_READY_LAST, "expected"));
    end else if (edges < APB_RELEASE_READY_FIRST) begin
      fail($sformatf("patch_ready high %0d core_clk edges after apb_rst_n rose, %0d or %0d expected",
                     edges, APB_RELEASE_READY_FIRST, APB_RELEASE_READY_LAST));
    end
    say($sformatf("patch_ready high %0d core_clk edges after apb_rst_n rose", edges));
  end

  // Main sequence
  longint limit_cycles = 0;

  initial begin
    int load_beats;
    int load_tris;
    longint estimate;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "domains";
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns=<core_clk period> given");
    end
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
    ready_state = 32'h85EB_CA6B ^ (seed * 32'h0100_0193);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = step_random(random_state ^ int'(test_name.getc(i)));
    end

    // Load the cases
    foreach (patch_table[i]) patch_table[i] = '0;
    foreach (point_table[i]) point_table[i] = '0;
    foreach (tri_table[i]) tri_table[i] = '0;
    foreach (accept_edge[i]) accept_edge[i] = 0;
    foreach (no_latency[i]) no_latency[i] = 1'b0;
    foreach (exact_latency[i]) exact_latency[i] = 1'b0;
    foreach (judge_exact[i]) judge_exact[i] = 1'b0;
    foreach (judge_always[i]) judge_always[i] = 1'b0;
    foreach (bound_judged[i]) bound_judged[i] = 1'b0;
    foreach (fill_isoline[i]) fill_isoline[i] = 1'b0;
    foreach (fill_held[i]) fill_held[i] = 0;
    foreach (first_beat_edge[i]) first_beat_edge[i] = -1;
    foreach (points_taken[i]) points_taken[i] = 0;
    foreach (points_before_edge[i]) points_before_edge[i] = 0;
    foreach (last_beat_edge[i]) last_beat_edge[i] = -1;
    foreach (point_low_seen[i]) point_low_seen[i] = 1'b0;
    foreach (slot_live[i]) slot_live[i] = 1'b0;
    foreach (group_first_accept[i]) group_first_accept[i] = -1;
    foreach (group_first_tri[i]) group_first_tri[i] = -1;
    foreach (group_last_tri[i]) group_last_tri[i] = 0;
    foreach (group_tris[i]) group_tris[i] = 0;
    foreach (group_patches[i]) group_patches[i] = 0;
    $readmemh({"tests/cases/", test_name, "_patches.hex"}, patch_table);
    $readmemh({"tests/cases/", test_name, "_points.hex"}, point_table);
    $readmemh({"tests/cases/", test_name, "_tris.hex"}, tri_table);
    estimate = 0;
    load_beats = 0;
    load_tris = 0;
    while (patch_count < MAX_PATCHES && patch_word(patch_count) != '0) begin
      load_beats += beat_count(patch_count);
      load_tris += tri_count(patch_count);
      estimate += patch_culled(patch_count) ? 4 :
                  longint'(tri_count(patch_count) > beat_count(patch_count) + 40 ?
                           tri_count(patch_count) : beat_count(patch_count) + 40);
      patch_count++;
    end
    if (patch_count == 0) begin
      fail($sformatf("no cases for test %s in tests/cases", test_name));
    end
    if (load_beats > 0 && point_table[load_beats - 1][132] !== 1'b1) begin
      fail("point cases shorter than the patch table says");
    end
    if (load_tris > 0 && tri_table[load_tris - 1][48] !== 1'b1) begin
      fail("triangle cases shorter than the patch table says");
    end
    limit_cycles = 4 * estimate + 40000;
    say($sformatf("core_clk %0d ps, apb_clk %0d ps, seed %0d, %0d patches, %0d beats, %0d triangles",
                  core_period_ps, APB_PERIOD_PS, seed, patch_count, load_beats, load_tris));
    started = 1'b1;

    // Both resets from time zero, outputs judged once they have acted
    repeat (10) @(posedge core_clk);
    monitors_on = 1'b1;
    core_reset_checked = 1'b1;
    repeat (14) @(posedge core_clk);
    random_core_phase();
    core_rst_n = 1'b1;
    while (apb_cycle < 4) begin
      @(posedge apb_clk);
    end
    apb_reset_checked = 1'b1;
    repeat (2) @(posedge apb_clk);
    random_apb_phase();
    apb_rst_n = 1'b1;
    apb_release_cycle = apb_cycle;
    say("resets released");

    case (test_name)
      "domains", "quad64", "workload": run_plain();
      "culls": run_culls();
      "ports": run_ports();
      "point_stall": run_point_stall();
      "tri_stall": run_tri_stall();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Report progress every few thousand cycles
  initial begin
    wait (started);
    forever begin
      repeat (4000) @(posedge core_clk);
      say($sformatf("%0d patches accepted, %0d beats and %0d triangles checked", accepted_total,
                    beats_total, tris_total));
    end
  end

  // Watchdog for the whole run
  initial begin
    wait (started);
    while (cycle < limit_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: run exceeded %0d core cycles", limit_cycles));
  end

endmodule
