// Ring-space testbench

module tess_ring_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_PATCHES = 512;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_TRIS = 32768;
  localparam longint CORE_FIRST_PS = 1300;
  localparam longint APB_PERIOD_PS = 10000;
  localparam longint APB_FIRST_PS = 3217;
  localparam longint L_FIRST_POINT = 27;
  localparam int RING_SLOTS = 8;
  localparam longint ACCEPT_GAP = 2;
  localparam longint TRI_QUAD_ACCEPT_GAP = 5;
  localparam longint ISOLINE_ACCEPT_GAP = 6;
  localparam longint RESET_EDGES = 3;
  localparam int START_RESET_CYCLES = 20;
  localparam longint STALL_QUIET = 200;
  localparam longint CUT_QUIET = 40;
  localparam longint PROGRESS_LIMIT = 4000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int LONG_RESET = 100;
  localparam int PATH_BEATS = 10;
  localparam int MARGIN_EARLIEST = -6;
  localparam int MARGIN_LATEST = 1;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SNAP = 12'h008;
  localparam logic [11:0] ADDR_PATCHES = 12'h010;
  localparam logic [11:0] ADDR_CULLED = 12'h014;
  localparam logic [11:0] ADDR_POINTS = 12'h018;
  localparam logic [11:0] ADDR_TRIS = 12'h01C;
  localparam int STATUS_CORE_WAIT = 1;
  localparam logic [1:0] DOMAIN_TRI = 2'd0;
  localparam logic [1:0] DOMAIN_ISOLINE = 2'd2;

  // Patch flags and ready patterns, model/gen_ring_cases.py must agree
  localparam int FLAG_CULLED = 0;
  localparam int FLAG_HOLD = 1;
  localparam int FLAG_CENTRE = 2;
  localparam int FLAG_POINT_HOLD = 3;
  localparam int FLAG_CUT = 24;
  localparam int FLAG_RELEASE = 25;
  localparam int FLAG_TRI_DROP = 26;
  localparam int FLAG_JUDGE = 27;
  localparam int FLAG_PAIR = 28;
  localparam int FLAG_WINDOW = 29;
  localparam int FLAG_MARGIN = 30;
  localparam int FLAG_RESET_AT = 31;
  localparam int READY_HIGH = 0;
  localparam int READY_TRI_RANDOM = 1;
  localparam int READY_BOTH_RANDOM = 2;
  localparam int READY_CENTRE_DROPS = 3;
  localparam int READY_CENTRE_BOTH = 4;
  localparam int READY_TRI_LONG = 5;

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

  tessellator dut (.*);

  // Cases from model/gen_ring_cases.py
  logic [552:0] patch_rows [MAX_PATCHES];
  logic [132:0] beat_rows [MAX_BEATS];
  logic [48:0] tri_rows [MAX_TRIS];
  int patch_count = 0;
  int point_total [MAX_PATCHES];

  // Table fields
  function automatic logic [255:0] patch_word(int i); return patch_rows[i][255:0]; endfunction
  function automatic bit patch_flag(int i, int flag); return patch_rows[i][256 + flag]; endfunction
  function automatic int ready_pattern(int i); return int'(patch_rows[i][263:260]); endfunction
  function automatic int patch_gap(int i); return int'(patch_rows[i][271:264]); endfunction
  function automatic int patch_phase(int i); return int'(patch_rows[i][279:272]); endfunction
  function automatic int beat_first(int i); return int'(patch_rows[i][319:288]); endfunction
  function automatic int beat_count(int i); return int'(patch_rows[i][351:320]); endfunction
  function automatic int tri_first(int i); return int'(patch_rows[i][383:352]); endfunction
  function automatic int tri_count(int i); return int'(patch_rows[i][415:384]); endfunction
  function automatic int walker_bound(int i); return int'(patch_rows[i][427:416]); endfunction
  function automatic int patch_slots(int i); return int'(patch_rows[i][439:428]); endfunction
  function automatic int plan_a(int i); return int'(patch_rows[i][471:440]); endfunction
  function automatic int plan_b(int i); return int'(patch_rows[i][487:472]); endfunction
  function automatic int plan_c(int i); return int'(patch_rows[i][503:488]); endfunction
  function automatic int plan_d(int i); return int'(patch_rows[i][519:504]); endfunction
  function automatic int plan_e(int i); return int'(patch_rows[i][535:520]); endfunction
  function automatic int accept_gap(int i); return int'(patch_rows[i][551:536]); endfunction
  function automatic bit patch_small(int i); return patch_rows[i][552]; endfunction
  function automatic logic [15:0] patch_id(int i); return patch_rows[i][207:192]; endfunction
  function automatic logic [1:0] patch_domain(int i); return patch_rows[i][209:208]; endfunction
  int id_patch [logic [15:0]];

  // Run state
  string test_name = "";
  int seed = 1;
  real period_ns = 0.0;
  longint core_period_ps = 0;
  bit started = 1'b0;
  bit failed = 1'b0;
  bit monitors_on = 1'b0;
  longint cycle = 0;
  longint limit_cycles = 0;
  int unsigned random_state = 32'h1;

  // Core reset: pin samples, the edge at which it acts, and the release
  longint first_low_edge = -100;
  longint last_low_edge = -100;
  longint flushed_edge = -100;
  int reset_request = 0;
  int reset_left = START_RESET_CYCLES;
  int release_next = 0;
  int release_limit = 0;
  int resets = 0;
  int dropped = 0;
  int first_after_reset = 0;
  int after_reset_judged = 0;
  int reset_at_patch = -1;
  longint reset_due_edge = -1;
  int reset_at_length = 0;
  int resets_placed = 0;

  // Patch driver and ready patterns
  int next_patch = 0;
  int offer_limit = 0;
  int gap_left = 0;
  bit offering = 1'b0;
  bit patch_taken = 1'b0;
  int pattern = READY_HIGH;
  bit tri_hold = 1'b0;
  bit point_hold = 1'b0;
  int point_hold_at = -1;
  int point_left = 0;
  int tri_left = 0;
  bit point_level = 1'b1;
  bit tri_level = 1'b1;
  int centre_drop_left = 0;
  int centre_drop_patch = -1;
  int drop_first = -1;
  int drop_left = 0;
  bit drop_checked = 1'b0;

  // point_ready windows, as the edges at which it is low
  longint window_from[$];
  longint window_to[$];
  longint margin_end = -100;
  int margin_length = 0;
  bit margin_held = 1'b0;

  // Scoreboard
  int point_queue[$];
  int tri_queue[$];
  int point_beat = 0;
  int tri_index = 0;
  int active_phase = -1;
  int phase_beats = 0;
  int phase_accepts = 0;
  longint last_accept_edge = -100;
  longint last_live_accept_edge = -100;
  longint live_accept_gap = TRI_QUAD_ACCEPT_GAP;
  bit last_live_isoline = 1'b0;
  longint last_beat_cycle = 0;
  longint last_progress = 0;
  longint accept_edge [MAX_PATCHES];
  longint first_beat_edge [MAX_PATCHES];
  longint centre_beat_edge [MAX_PATCHES];
  longint pair_start_edge [MAX_PATCHES];
  bit accepted [MAX_PATCHES];
  bit judged_at_l [MAX_PATCHES];
  bit centre_sent [MAX_PATCHES];
  bit point_low_early [MAX_PATCHES];
  bit point_low_any [MAX_PATCHES];
  bit bound_judged [MAX_PATCHES];
  bit centre_named [MAX_PATCHES];
  int points_taken [MAX_PATCHES];
  int window_offset [MAX_PATCHES];
  int window_length [MAX_PATCHES];
  bit window_held [MAX_PATCHES];

  // Counts since the last core reset, as the counters keep them
  int patches_since_reset = 0;
  int culled_since_reset = 0;
  int points_since_reset = 0;
  int tris_since_reset = 0;

  // Figures of the run
  int beats_total = 0;
  int tris_total = 0;
  int latency_judged = 0;
  int bound_count = 0;
  int bound_margin_min = -1;
  int bound_margin_patch = -1;
  int centre_tris = 0;
  longint centre_gap_min = -1;
  int centre_holds = 0;
  longint live_gap_min = -1;
  longint isoline_gap_min = -1;
  longint culled_gap_min = -1;
  int pairs_judged = 0;
  int pairs_written = 0;
  longint pair_accept_min = -1;
  int gaps_checked = 0;
  int last_beat_patch = -1;
  longint last_beat_edge = -100;

  // First beats of tris of three rings or more behind a window
  int late_tris = 0;
  longint late_first_min = -1;
  longint late_first_max = -1;

  // Lead of the newest small patch (Acceptance, condition 3): 21 at its accept, one less in every
  // cycle that is not held. The bench sees only one cause of a held cycle, a beat that waits at the
  // point port, which the block counts one cycle after the wait (Owed count), so its count of
  // cycles that are not held is at least the block's, and the lead that it derives is at most the
  // block's. The next accept needs the block's lead at 16 or less.
  bit port_wait_before = 1'b0;
  int small_watch = -1;
  int small_free_cycles = 0;
  int small_leads_checked = 0;
  int small_leads_held = 0;

  // Previous samples for the hold rules
  bit point_offered = 1'b0;
  bit tri_offered = 1'b0;
  logic [149:0] point_before = '0;
  logic [65:0] tri_before = '0;

  // Messages
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("tess_ring_tb: %s: cycle %0d", test_name, cycle);
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  function automatic void say(string text);
    if (!failed) begin
      $display("tess_ring_tb: %s: cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Clocks
  initial begin
    wait (started);
    #(CORE_FIRST_PS);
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

  // Count edges and the edges at which the pin is sampled low
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      if (last_low_edge != cycle - 1) begin
        first_low_edge = cycle;
      end
      last_low_edge = cycle;
    end
  end

  // The reset holds the outputs low from its third edge to the edge before release takes effect
  function automatic bit outputs_in_reset();
    return cycle >= first_low_edge + RESET_EDGES - 1 && cycle <= last_low_edge + RESET_EDGES - 1;
  endfunction

  // Drop every patch in flight once the reset has acted
  function automatic void flush_after_reset();
    int outstanding = point_queue.size() > tri_queue.size() ? point_queue.size() : tri_queue.size();
    longint acted;
    flushed_edge = first_low_edge;
    small_watch = -1;
    if (reset_at_patch >= 0) begin
      acted = first_low_edge + RESET_EDGES - 1 - accept_edge[reset_at_patch];
      if (!accepted[reset_at_patch] || acted != longint'(plan_a(reset_at_patch))) begin
        fail($sformatf("core reset acted %0d edges after the accept of patch %0d, %0d planned",
                       acted, reset_at_patch, plan_a(reset_at_patch)));
      end
      resets_placed++;
      reset_at_patch = -1;
    end
    if (monitors_on) begin
      resets++;
      dropped += outstanding;
      say($sformatf("core reset acted, %0d patches in flight dropped", outstanding));
    end
    point_queue.delete();
    tri_queue.delete();
    point_beat = 0;
    tri_index = 0;
    patches_since_reset = 0;
    culled_since_reset = 0;
    points_since_reset = 0;
    tris_since_reset = 0;
    monitors_on = 1'b1;
  endfunction

  // Patches in flight hold their slots until their last triangle is taken
  function automatic int slots_ahead();
    int slots = 0;
    if (tri_queue.size() >= point_queue.size()) begin
      foreach (tri_queue[i]) slots += patch_slots(tri_queue[i]);
    end else begin
      foreach (point_queue[i]) slots += patch_slots(point_queue[i]);
    end
    return slots;
  endfunction

  function automatic void add_window(longint first_edge, int length);
    if (length > 0) begin
      window_from.push_back(first_edge);
      window_to.push_back(first_edge + longint'(length) - 1);
      margin_end = first_edge + longint'(length) - 1;
      margin_length = length;
      margin_held = 1'b0;
    end
  endfunction

  // Mark the walker held by the full point FIFO at the last low edge of a window. The path from
  // the walker's issue to the port register holds at most PATH_BEATS beats, so a longer window that
  // leaves more beats of the patch at the port than that has stopped the walker.
  function automatic void note_window_end();
    int left;
    if (cycle + 1 != margin_end || point_queue.size() == 0) begin
      return;
    end
    left = beat_count(point_queue[0]) - point_beat;
    margin_held = point_valid && margin_length > PATH_BEATS && left > PATH_BEATS;
  endfunction

  function automatic void accept_patch(longint edge_number);
    int index = next_patch;
    longint gap = edge_number - last_accept_edge;
    bit after_live = last_accept_edge == last_live_accept_edge;
    if (after_live && !last_live_isoline && (live_gap_min < 0 || gap < live_gap_min)) begin
      live_gap_min = gap;
    end
    if (after_live && last_live_isoline && (isoline_gap_min < 0 || gap < isoline_gap_min)) begin
      isoline_gap_min = gap;
    end
    if (patch_gap(index) > 0 && index > 0 && patch_phase(index - 1) == patch_phase(index)) begin
      say($sformatf("patch %0d accepted %0d edges after the one before it, behind an idle gap",
                    index, gap));
    end
    if (!after_live && (culled_gap_min < 0 || gap < culled_gap_min)) begin
      culled_gap_min = gap;
    end

    // Check the accept against the first edge that the rule allows
    if (accept_gap(index) > 0) begin
      gaps_checked++;
      if (gap != longint'(accept_gap(index))) begin
        fail($sformatf("patch %0d (id %h) accepted %0d edges after patch %0d, the rule allows %0d",
                       index, patch_id(index), gap, index - 1, accept_gap(index)));
      end
    end

    // The first accept after a small patch needs that patch's lead at 16 or less
    if (small_watch >= 0) begin
      small_leads_checked++;
      small_leads_held += small_free_cycles > 5 || edge_number - accept_edge[small_watch] > 6 ? 1 : 0;
      if (21 - small_free_cycles > 16) begin
        fail($sformatf("patch %0d accepted %0d edges after the small patch %0d, whose lead was %0d %s",
                       index, edge_number - accept_edge[small_watch], small_watch,
                       21 - small_free_cycles, "or more after the count-down of the cycle before"));
      end
    end
    small_watch = -1;

    // Note where the last window ends against this accept
    if (patch_flag(index, FLAG_MARGIN)) begin
      window_offset[index] = int'(margin_end - edge_number);
      window_length[index] = margin_length;
      window_held[index] = margin_end < edge_number && margin_held;
    end

    // Open the point_ready windows counted from this accept
    if (patch_flag(index, FLAG_WINDOW)) begin
      add_window(edge_number + longint'(plan_a(index)), plan_b(index));
      add_window(edge_number + longint'(plan_c(index)), plan_d(index));
    end

    // Place a core reset after this accept
    if (index == reset_at_patch) begin
      if (longint'(plan_a(index)) < RESET_EDGES - 1) begin
        fail($sformatf("a core reset cannot act in cycle %0d after an accept", plan_a(index)));
      end
      reset_due_edge = edge_number + longint'(plan_a(index)) - (RESET_EDGES - 1);
      if (reset_due_edge == edge_number) begin
        core_rst_n = 1'b0;
        reset_left = reset_at_length;
        reset_due_edge = -1;
      end
    end
    patch_taken = 1'b1;
    accepted[index] = 1'b1;
    accept_edge[index] = edge_number;
    last_accept_edge = edge_number;
    point_low_early[index] = 1'b0;
    point_low_any[index] = 1'b0;
    points_taken[index] = 0;
    patches_since_reset++;
    last_progress = cycle;
    if (patch_phase(index) == active_phase) begin
      phase_accepts++;
    end
    if (patch_flag(index, FLAG_CULLED)) begin
      culled_since_reset++;
      return;
    end
    last_live_accept_edge = edge_number;
    last_live_isoline = patch_domain(index) == DOMAIN_ISOLINE;
    if (patch_small(index)) begin
      small_watch = index;
      small_free_cycles = 0;
    end
    live_accept_gap = last_live_isoline ? ISOLINE_ACCEPT_GAP : TRI_QUAD_ACCEPT_GAP;
    bound_judged[index] = slots_ahead() + patch_slots(index) <= RING_SLOTS;
    point_queue.push_back(index);
    tri_queue.push_back(index);
  endfunction

  // With point_ready high from the accept to the last beat and free slots for every ring, the
  // walker is never held, so its beats span at most W - 1 edges
  function automatic void check_walker_bound(int index, longint edge_number);
    int span;
    int margin;
    if (!bound_judged[index] || point_low_any[index]) begin
      return;
    end
    span = int'(edge_number - first_beat_edge[index]);
    margin = walker_bound(index) - 1 - span;
    bound_count++;
    if (bound_margin_min < 0 || margin < bound_margin_min) begin
      bound_margin_min = margin;
      bound_margin_patch = index;
    end
    if (margin < 0) begin
      fail($sformatf("patch %0d (id %h): beats span %0d edges, W = %0d allows %0d", index,
                     patch_id(index), span, walker_bound(index), walker_bound(index) - 1));
    end
  endfunction

  function automatic void take_beat(longint edge_number);
    int index;
    logic [132:0] expected;
    if (point_queue.size() == 0) begin
      fail($sformatf("point beat with no patch in flight: id %h mask %h last %b", point_patch_id,
                     point_mask, point_last));
      return;
    end
    index = point_queue[0];
    expected = beat_rows[beat_first(index) + point_beat];
    if (point_data !== expected[127:0] || point_mask !== expected[131:128] ||
        point_last !== expected[132] || point_patch_id !== patch_id(index)) begin
      fail({$sformatf("patch %0d (id %h) beat %0d of %0d: expected %h mask %h last %b, ", index,
                      patch_id(index), point_beat, beat_count(index), expected[127:0],
                      expected[131:128], expected[132]),
            $sformatf("got %h mask %h last %b id %h", point_data, point_mask, point_last,
                      point_patch_id)});
    end

    // First beat of the patch
    if (point_beat == 0) begin
      first_beat_edge[index] = edge_number;

      // Note how late a tri of three rings or more shows its first beat behind a window
      if (patch_flag(index, FLAG_WINDOW) && !patch_small(index) &&
          patch_domain(index) == DOMAIN_TRI) begin
        late_tris++;
        if (late_first_min < 0 || edge_number - accept_edge[index] < late_first_min) begin
          late_first_min = edge_number - accept_edge[index];
        end
        if (edge_number - accept_edge[index] > late_first_max) begin
          late_first_max = edge_number - accept_edge[index];
        end
      end

      // Judge the first beat at L with point_ready high since the accept
      if (!point_low_early[index]) begin
        latency_judged++;
        judged_at_l[index] = 1'b1;
        after_reset_judged += index == first_after_reset ? 1 : 0;
        if (edge_number - accept_edge[index] != L_FIRST_POINT + 1) begin
          fail($sformatf("patch %0d (id %h): first beat taken %0d edges after the accept, %0d %s",
                         index, patch_id(index), edge_number - accept_edge[index],
                         L_FIRST_POINT + 1, "expected"));
        end
      end
    end
    if (point_beat == beat_count(index) - 1) begin
      check_walker_bound(index, edge_number);
      centre_beat_edge[index] = edge_number;
      centre_sent[index] = patch_flag(index, FLAG_CENTRE);
    end
    last_beat_patch = index;
    last_beat_edge = edge_number;

    points_taken[index] += popcount4(point_mask);
    points_since_reset += popcount4(point_mask);
    beats_total++;
    last_beat_cycle = cycle;
    last_progress = cycle;
    if (patch_phase(index) == active_phase) begin
      phase_beats++;
      if (phase_beats == point_hold_at) begin
        point_hold = 1'b1;
        point_hold_at = -1;
      end
    end
    point_beat++;
    if (point_beat == beat_count(index)) begin
      void'(point_queue.pop_front());
      point_beat = 0;
    end
  endfunction

  // Triangles are taken ahead of beats at the same edge, so points_taken counts earlier edges only
  function automatic void take_triangle(longint edge_number);
    int index;
    logic [63:0] expected;
    logic [15:0] point_index;
    bit names_centre = 1'b0;
    int owner = id_patch.exists(tri_data[63:48]) ? id_patch[tri_data[63:48]] : -1;

    // No triangle of a patch before its accept
    if (owner >= 0 && (!accepted[owner] || accept_edge[owner] >= edge_number)) begin
      fail($sformatf("triangle %h of patch %0d taken at edge %0d, before the patch was accepted",
                     tri_data, owner, edge_number));
      return;
    end
    if (tri_queue.size() == 0) begin
      fail($sformatf("triangle with no patch in flight: %h last %b", tri_data, tri_last));
      return;
    end
    index = tri_queue[0];
    expected = {patch_id(index), tri_rows[tri_first(index) + tri_index][47:0]};
    if (tri_data !== expected || tri_last !== tri_rows[tri_first(index) + tri_index][48]) begin
      fail($sformatf("patch %0d (id %h) triangle %0d of %0d: expected %h last %b, got %h last %b",
                     index, patch_id(index), tri_index, tri_count(index), expected,
                     tri_rows[tri_first(index) + tri_index][48], tri_data, tri_last));
    end

    // Every point named must have left the point port at an earlier edge
    for (int corner = 0; corner < 3; corner++) begin
      point_index = tri_data[16 * corner +: 16];
      if (point_index != 16'hFFFF && int'(point_index) >= points_taken[index]) begin
        fail($sformatf("patch %0d (id %h) triangle %0d names point %0d, %0d points taken before it",
                       index, patch_id(index), tri_index, point_index, points_taken[index]));
      end
      names_centre |= patch_flag(index, FLAG_CENTRE) && int'(point_index) == point_total[index] - 1;
    end
    // A later patch is accepted while pair (0, 1) is stitched
    if (patch_flag(index, FLAG_PAIR) && tri_index == 0) begin
      pair_start_edge[index] = edge_number;
    end
    if (patch_flag(index, FLAG_PAIR) && tri_index == plan_a(index) - 1) begin
      pairs_judged++;
      if (last_accept_edge <= pair_start_edge[index]) begin
        fail($sformatf("patch %0d (id %h): no accept between edges %0d and %0d of its pair (0, 1)",
                       index, patch_id(index), pair_start_edge[index], edge_number));
      end
      if (pair_accept_min < 0 || last_accept_edge - pair_start_edge[index] < pair_accept_min) begin
        pair_accept_min = last_accept_edge - pair_start_edge[index];
      end
      pairs_written += last_beat_patch > index && last_beat_edge > pair_start_edge[index] ? 1 : 0;
    end

    // Drop tri_ready after the given triangle of the first patch of the phase
    if (index == drop_first && tri_index == plan_a(index) - 1) begin
      drop_left = plan_b(index);
      say($sformatf("tri_ready low for %0d cycles after triangle %0d of patch %0d", drop_left,
                    tri_index, index));
    end

    if (names_centre && !centre_named[index]) begin
      centre_named[index] = 1'b1;
      centre_tris++;
      if (centre_gap_min < 0 || edge_number - centre_beat_edge[index] < centre_gap_min) begin
        centre_gap_min = edge_number - centre_beat_edge[index];
      end
    end

    tris_since_reset++;
    tris_total++;
    last_progress = cycle;
    tri_index++;
    if (tri_index == tri_count(index)) begin
      void'(tri_queue.pop_front());
      tri_index = 0;
    end
  endfunction

  // Mark the patches that see point_ready low before their first or last beat
  function automatic void note_point_low();
    if (point_ready) begin
      return;
    end
    foreach (point_queue[i]) begin
      point_low_any[point_queue[i]] = 1'b1;
      if (i > 0 || point_beat == 0) begin
        point_low_early[point_queue[i]] = 1'b1;
      end
    end
  endfunction

  // Interface rules on every edge
  function automatic void check_ports();
    logic [149:0] point_now = {point_valid, point_patch_id, point_last, point_mask, point_data};
    logic [65:0] tri_now = {tri_valid, tri_last, tri_data};
    string live_kind = last_live_isoline ? "an isoline" : "a tri or quad patch";
    bit reset_recent = cycle - last_low_edge <= RESET_EDGES - 1;

    // Held low in reset
    if (outputs_in_reset() && (patch_ready || point_valid || tri_valid)) begin
      fail($sformatf("core reset in force, patch_ready %b point_valid %b tri_valid %b",
                     patch_ready, point_valid, tri_valid));
    end

    // An offer stays unchanged until it is taken
    if (!reset_recent && point_offered && point_now !== point_before) begin
      fail($sformatf("point beat withdrawn or changed before its transfer: %h became %h",
                     point_before, point_now));
    end
    if (!reset_recent && tri_offered && tri_now !== tri_before) begin
      fail($sformatf("triangle withdrawn or changed before its transfer: %h became %h", tri_before,
                     tri_now));
    end

    // Data outputs hold their last value while valid is low, in a reset too
    if (!point_valid && point_now[148:0] !== point_before[148:0]) begin
      fail($sformatf("point data changed with point_valid low%s: %h became %h",
                     reset_recent ? " at a core reset" : "", point_before[148:0],
                     point_now[148:0]));
    end
    if (!tri_valid && tri_now[64:0] !== tri_before[64:0]) begin
      fail($sformatf("triangle data changed with tri_valid low%s: %h became %h",
                     reset_recent ? " at a core reset" : "", tri_before[64:0], tri_now[64:0]));
    end

    // patch_ready low for two edges after every accept, five after a live tri or quad, six after
    // a live isoline
    if (patch_ready && cycle + 1 - last_accept_edge <= ACCEPT_GAP) begin
      fail($sformatf("patch_ready high %0d edges after an accept", cycle + 1 - last_accept_edge));
    end
    if (patch_ready && cycle + 1 - last_live_accept_edge <= live_accept_gap) begin
      fail($sformatf("patch_ready high %0d edges after the accept of %s that is not culled",
                     cycle + 1 - last_live_accept_edge, live_kind));
    end
  endfunction

  function automatic int burst(bit level, bit long_holds);
    if (level) begin
      return random_range(1, long_holds ? 200 : 30);
    end
    if (long_holds) begin
      return random_range(100, 500);
    end
    return random_range(0, 11) == 0 ? random_range(60, 300) : random_range(1, 12);
  endfunction

  // Check how far the walker got while tri_ready was low. The stitcher can run ahead of the port by
  // the triangles that its output path holds, which the interface leaves open, so the plan gives
  // minimums.
  function automatic void check_release();
    int lead = 0;
    for (int i = drop_first; i < phase_end(patch_phase(drop_first)); i++) begin
      lead += centre_sent[i] && !centre_named[i] ? 1 : 0;
    end
    drop_checked = 1'b1;
    say($sformatf("tri_ready released after %0d beats and %0d accepts, %0d centre beats %s",
                  phase_beats, phase_accepts, lead, "sent with no triangle naming them"));
    if (phase_beats < plan_c(drop_first) || phase_accepts < plan_d(drop_first) ||
        lead < plan_e(drop_first)) begin
      fail($sformatf("expected at least %0d beats, %0d accepts and %0d centre beats ahead %s",
                     plan_c(drop_first), plan_d(drop_first), plan_e(drop_first), "at the release"));
    end
  endfunction

  function automatic bit window_low(longint edge_number);
    foreach (window_from[i]) begin
      if (edge_number >= window_from[i] && edge_number <= window_to[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_readies();
    bit centre_at_port;
    bit point_random = pattern == READY_BOTH_RANDOM || pattern == READY_CENTRE_BOTH;
    bit drop_centres = pattern >= READY_CENTRE_DROPS;
    if (tri_left == 0) begin
      tri_level = pattern == READY_HIGH || !tri_level;
      tri_left = burst(tri_level, pattern == READY_TRI_LONG);
    end
    tri_left--;
    if (point_left == 0) begin
      point_level = !point_random || !point_level;
      point_left = point_level ? random_range(1, 24) : random_range(1, 12);
    end
    point_left--;

    // Hold a single-point centre at the port for a few cycles
    centre_at_port = point_valid && point_queue.size() != 0 &&
                     patch_flag(point_queue[0], FLAG_CENTRE) &&
                     point_beat == beat_count(point_queue[0]) - 1;
    if (drop_centres && centre_at_port && centre_drop_patch != point_queue[0]) begin
      centre_drop_patch = point_queue[0];
      centre_drop_left = random_range(1, 20);
      centre_holds++;
    end
    tri_ready = tri_level && !tri_hold && drop_left == 0;
    if (drop_left > 0) begin
      drop_left--;
      if (drop_left == 0) begin
        check_release();
      end
    end
    while (window_to.size() != 0 && window_to[0] < cycle + 1) begin
      void'(window_from.pop_front());
      void'(window_to.pop_front());
    end
    point_ready = point_level && !point_hold && centre_drop_left == 0 && !window_low(cycle + 1);
    if (centre_drop_left > 0) begin
      centre_drop_left--;
    end
  endfunction

  function automatic void drive_patch();
    if (patch_taken) begin
      patch_taken = 1'b0;
      offering = 1'b0;
      next_patch++;
      gap_left = next_patch < patch_count ? patch_gap(next_patch) : 0;
    end
    if (!offering && next_patch < offer_limit) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offering = 1'b1;
        last_progress = cycle;
      end
    end
    patch_valid = offering;
    patch_data = offering ? patch_word(next_patch) : {8{random_state}};
  endfunction

  // Assert or release the core reset pin; at release the next stream is offered at once
  function automatic void drive_reset();
    if (reset_due_edge == cycle + 1) begin
      reset_request = reset_at_length;
      reset_due_edge = -1;
    end
    if (reset_request > 0) begin
      core_rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
    end else if (!core_rst_n && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        core_rst_n = 1'b1;
        patch_taken = 1'b0;
        next_patch = release_next;
        first_after_reset = release_next;
        offer_limit = release_limit;
        offering = 1'b0;
        gap_left = 0;
        point_hold = 1'b0;
        tri_hold = 1'b0;
      end
    end
  endfunction

  // Sample between the edges and drive the inputs for the next edge
  always @(negedge core_clk) begin
    if (started && !failed) begin
      if (cycle == first_low_edge + RESET_EDGES - 1 && flushed_edge != first_low_edge) begin
        flush_after_reset();
      end
      if (monitors_on) begin
        check_ports();
      end
      drive_reset();
      drive_readies();
      drive_patch();
      if (monitors_on) begin
        if (tri_valid && tri_ready) begin
          take_triangle(cycle + 1);
        end
        if (point_valid && point_ready) begin
          take_beat(cycle + 1);
        end
        if (patch_valid && patch_ready) begin
          accept_patch(cycle + 1);
        end
        if (small_watch >= 0 && cycle + 1 > accept_edge[small_watch] && !port_wait_before) begin
          small_free_cycles++;
        end
        port_wait_before = point_valid && !point_ready;
        note_point_low();
        note_window_end();
        if ((offering || point_queue.size() != 0 || tri_queue.size() != 0) &&
            cycle - last_progress > PROGRESS_LIMIT) begin
          fail($sformatf("watchdog: no transfer for %0d cycles, patch %0d offered %b, %0d %s",
                         PROGRESS_LIMIT, next_patch, offering, tri_queue.size(), "in flight"));
        end
      end
      point_offered = point_valid && !point_ready;
      tri_offered = tri_valid && !tri_ready;
      point_before = {point_valid, point_patch_id, point_last, point_mask, point_data};
      tri_before = {tri_valid, tri_last, tri_data};
    end
  end

  // APB master, inputs change on the falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h waited more than %0d cycles", address, APB_WAIT_LIMIT));
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("APB access to %h ended with pslverr", address));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Counters since the last core reset, through a snapshot
  task automatic check_counters(input string where);
    logic [31:0] values [4];
    logic [31:0] unused;
    repeat (8) @(posedge core_clk);
    apb_transfer(1'b1, ADDR_SNAP, 32'h0, unused);
    apb_transfer(1'b0, ADDR_PATCHES, 32'h0, values[0]);
    apb_transfer(1'b0, ADDR_CULLED, 32'h0, values[1]);
    apb_transfer(1'b0, ADDR_POINTS, 32'h0, values[2]);
    apb_transfer(1'b0, ADDR_TRIS, 32'h0, values[3]);
    if (values[0] != patches_since_reset || values[1] != culled_since_reset ||
        values[2] != points_since_reset || values[3] != tris_since_reset) begin
      fail({$sformatf("%s: counters %0d %0d %0d %0d, ", where, values[0], values[1], values[2],
                      values[3]),
            $sformatf("expected %0d patches %0d culled %0d points %0d triangles",
                      patches_since_reset, culled_since_reset, points_since_reset,
                      tris_since_reset)});
    end
    say($sformatf("%s: counters %0d patches, %0d culled, %0d points, %0d triangles", where,
                  values[0], values[1], values[2], values[3]));
  endtask

  // Tabulate the window ends against the accept behind them
  function automatic void report_margins();
    int groups [MARGIN_EARLIEST:MARGIN_LATEST];
    int judged [MARGIN_EARLIEST:MARGIN_LATEST];
    int held [MARGIN_EARLIEST:MARGIN_LATEST];
    int offset;
    int total = 0;
    string where;
    for (offset = MARGIN_EARLIEST; offset <= MARGIN_LATEST; offset++) begin
      groups[offset] = 0;
      judged[offset] = 0;
      held[offset] = 0;
    end
    for (int i = 0; i < patch_count; i++) begin
      if (!patch_flag(i, FLAG_MARGIN) || !accepted[i]) begin
        continue;
      end
      total++;
      offset = window_offset[i] < MARGIN_EARLIEST ? MARGIN_EARLIEST :
               window_offset[i] > MARGIN_LATEST ? MARGIN_LATEST : window_offset[i];
      groups[offset]++;
      judged[offset] += judged_at_l[i] ? 1 : 0;
      held[offset] += judged_at_l[i] && window_held[i] ? 1 : 0;
    end
    if (total == 0) begin
      return;
    end
    for (offset = MARGIN_EARLIEST; offset <= MARGIN_LATEST; offset++) begin
      where = offset == MARGIN_EARLIEST ? " or less" : offset == MARGIN_LATEST ? " or more" : "";
      say($sformatf("window end at accept %0d%s: %0d groups, %0d judged at L, %0d of them %s",
                    offset, where, groups[offset], judged[offset], held[offset],
                    "with the walker held"));
    end

    // Require the closest window ends that the rule leaves
    if (judged[-3] == 0 || judged[-1] == 0 || groups[0] == 0) begin
      fail($sformatf("%0d, %0d and %0d groups with a window end at accept -3, -1 and 0 %s",
                     judged[-3], judged[-1], groups[0], "(judged, judged, any), none may be 0"));
    end
    if (held[-4] + held[-3] + held[-2] + held[-1] == 0) begin
      fail("no judged accept within four edges of a window that ends with the walker held");
    end
  endfunction

  // Phases
  function automatic int phase_end(int phase);
    int index = 0;
    while (index < patch_count && patch_phase(index) <= phase) begin
      index++;
    end
    return index;
  endfunction

  task automatic wait_drained();
    while (next_patch < offer_limit || offering || point_queue.size() != 0 ||
           tri_queue.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet(input longint quiet);
    while (phase_accepts == 0 || cycle - last_beat_cycle < quiet ||
           cycle - last_accept_edge < quiet) begin
      @(posedge core_clk);
    end
  endtask

  // Hold tri_ready low until the walker stops, which it may only do once every slot is taken
  task automatic run_hold(input int first, input int last);
    tri_hold = 1'b1;
    offer_limit = last;
    wait_quiet(STALL_QUIET);
    say($sformatf("walker stopped with tri_ready low after %0d beats and %0d accepts of the group",
                  phase_beats, phase_accepts));
    if (phase_beats != plan_a(first) || phase_accepts != plan_b(first)) begin
      fail($sformatf("expected the walker to stop after %0d beats and %0d accepts, %s",
                     plan_a(first), plan_b(first), "when the eight slots are taken"));
    end
    tri_hold = 1'b0;
    wait_drained();
  endtask

  // Hold tri_ready low until some edges after the accept of one patch of the group
  task automatic run_release(input int first, input int last);
    int index = first + plan_b(first);
    tri_hold = 1'b1;
    offer_limit = last;
    while (next_patch <= index) @(posedge core_clk);
    while (cycle < accept_edge[index] + longint'(plan_a(first))) @(posedge core_clk);
    tri_hold = 1'b0;
    wait_drained();
  endtask

  // Drop tri_ready after a triangle of the first patch and judge where the walker stops
  task automatic run_drop(input int first, input int last);
    drop_first = first;
    drop_checked = 1'b0;
    offer_limit = last;
    wait_drained();
    if (!drop_checked) begin
      fail($sformatf("tri_ready was never dropped after triangle %0d of patch %0d",
                     plan_a(first) - 1, first));
    end
    drop_first = -1;
  endtask

  // Cut a stream with a core reset, then offer the next stream in the first cycle after it
  task automatic run_cut(input int first, input int last);
    logic [31:0] status;
    offer_limit = last;
    release_next = last;
    release_limit = phase_end(patch_phase(first) + 1);
    if (patch_flag(first, FLAG_RESET_AT)) begin
      reset_at_patch = first;
      reset_at_length = plan_b(first);
      while (!accepted[first]) @(posedge core_clk);
      say($sformatf("core reset of %0d cycles to act in cycle %0d after the accept of patch %0d",
                    plan_b(first), plan_a(first), first));
      while (reset_at_patch >= 0) @(posedge core_clk);
      while (!core_rst_n || reset_request != 0) @(posedge core_clk);
      return;
    end
    if (patch_flag(first, FLAG_HOLD)) begin
      tri_hold = 1'b1;
      wait_quiet(CUT_QUIET);
    end else if (patch_flag(first, FLAG_POINT_HOLD)) begin
      point_hold_at = plan_a(first);
      while (!point_hold) @(posedge core_clk);
    end else begin
      while (phase_beats < plan_a(first)) @(posedge core_clk);
    end
    repeat (plan_b(first)) @(posedge core_clk);
    say($sformatf("core reset of %0d cycles after %0d beats and %0d accepts of the stream",
                  plan_c(first), phase_beats, phase_accepts));
    reset_request = plan_c(first);
    if (plan_c(first) >= LONG_RESET) begin
      while (!outputs_in_reset()) @(posedge core_clk);
      repeat (4) @(posedge apb_clk);
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status);
      if (!status[STATUS_CORE_WAIT]) begin
        fail($sformatf("STATUS %h during a core reset, CORE_WAIT expected", status));
      end
    end
    while (!core_rst_n || reset_request != 0) @(posedge core_clk);
  endtask

  initial begin
    int phase;
    int first;
    int last;
    int beats;
    int budget;
    int judge_marked;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "wrap";
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns=<core_clk period> given");
    end
    core_period_ps = longint'(period_ns * 1000.0);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ int'(test_name.getc(i))) * 32'h0100_0193;
    end

    // Load the cases
    foreach (patch_rows[i]) patch_rows[i] = '0;
    $readmemh({"tests/ring_cases/", test_name, "_patches.hex"}, patch_rows);
    $readmemh({"tests/ring_cases/", test_name, "_points.hex"}, beat_rows);
    $readmemh({"tests/ring_cases/", test_name, "_tris.hex"}, tri_rows);
    while (patch_count < MAX_PATCHES && patch_word(patch_count) != '0) begin
      beats = beat_first(patch_count);
      point_total[patch_count] = 0;
      for (int beat = 0; beat < beat_count(patch_count); beat++) begin
        point_total[patch_count] += popcount4(beat_rows[beats + beat][131:128]);
      end
      centre_named[patch_count] = 1'b0;
      centre_sent[patch_count] = 1'b0;
      accepted[patch_count] = 1'b0;
      judged_at_l[patch_count] = 1'b0;
      id_patch[patch_id(patch_count)] = patch_count;
      budget = 4 * (tri_count(patch_count) + beat_count(patch_count) + 40);
      limit_cycles += longint'(budget);
      patch_count++;
    end
    if (patch_count == 0) begin
      fail($sformatf("no cases for test %s in tests/ring_cases", test_name));
    end
    limit_cycles += 40000;
    say($sformatf("core_clk %0d ps, %0d patches", core_period_ps, patch_count));
    started = 1'b1;

    // The core reset is released by the pin driver, the APB reset here
    repeat (6) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    while (!monitors_on || !core_rst_n) @(posedge core_clk);
    say("resets released");

    for (phase = 0; phase_end(phase - 1) < patch_count; phase++) begin
      first = phase_end(phase - 1);
      last = phase_end(phase);
      if (first == last) begin
        continue;
      end
      active_phase = patch_phase(first);
      phase_beats = 0;
      phase_accepts = 0;
      pattern = ready_pattern(first);
      tri_left = 0;
      point_left = 0;
      say({$sformatf("phase %0d: patches %0d to %0d, ready pattern %0d, ", active_phase, first,
                     last - 1, pattern),
           $sformatf("judged so far %0d at L and %0d against W", latency_judged, bound_count)});
      if (patch_flag(first, FLAG_CUT)) begin
        run_cut(first, last);
        continue;
      end
      gap_left = patch_gap(first);
      if (patch_flag(first, FLAG_HOLD)) begin
        run_hold(first, last);
      end else if (patch_flag(first, FLAG_TRI_DROP)) begin
        run_drop(first, last);
      end else if (patch_flag(first, FLAG_RELEASE)) begin
        run_release(first, last);
      end else begin
        offer_limit = last;
        wait_drained();
      end
      if (test_name == "reset" || test_name == "reset_points") begin
        check_counters($sformatf("after phase %0d", active_phase));
      end
    end
    wait_drained();
    check_counters("end of run");

    say($sformatf("%0d beats and %0d triangles exact, %0d core resets dropped %0d patches",
                  beats_total, tris_total, resets, dropped));
    say($sformatf("%0d patches offered first after a reset judged at L", after_reset_judged));
    say($sformatf("%0d first beats judged at L = %0d", latency_judged, L_FIRST_POINT));
    say($sformatf("closest accepts: %0d edges after a live tri or quad, %0d after a live %s",
                  live_gap_min, isoline_gap_min, "isoline"));
    say($sformatf("closest accept after a culled patch: %0d edges", culled_gap_min));
    say($sformatf("%0d patches judged against W, smallest margin %0d (patch %0d)", bound_count,
                  bound_margin_min, bound_margin_patch));
    say($sformatf("%0d single-point centres named, the closest %0d edges after its beat, %0d %s",
                  centre_tris, centre_gap_min, centre_holds, "held at the port"));
    if (latency_judged == 0) begin
      fail("no first beat was judged at L");
    end

    // Patches that the cases mark must have been judged at L
    judge_marked = 0;
    foreach (judged_at_l[i]) begin
      if (i < patch_count && patch_flag(i, FLAG_JUDGE)) begin
        judge_marked++;
        if (!judged_at_l[i]) begin
          fail($sformatf("patch %0d (id %h) is marked for the L check but was not judged", i,
                         patch_id(i)));
        end
      end
    end
    if (judge_marked > 0) begin
      say($sformatf("%0d marked patches judged at L", judge_marked));
    end
    if (gaps_checked > 0 || resets_placed > 0) begin
      say($sformatf("%0d accepts at the edge that the rule first allows, %0d core resets placed %s",
                    gaps_checked, resets_placed, "after an accept"));
    end
    report_margins();
    if (small_leads_checked > 0) begin
      say($sformatf("lead of a small patch checked at %0d accepts, %0d of them after a held cycle %s",
                    small_leads_checked, small_leads_held, "or a later accept"));
    end

    // Report the first beats of tris behind a window
    if (late_tris > 0) begin
      say($sformatf("%0d tris of three rings or more behind a point_ready window, %s %0d to %0d %s",
                    late_tris, "first beats taken", late_first_min, late_first_max,
                    "edges after their accepts"));
    end
    if (pairs_judged > 0) begin
      say({$sformatf("%0d pairs (0, 1) with an accept while they were stitched, the closest %0d ",
                     pairs_judged, pair_accept_min),
           $sformatf("edges after the pair's first triangle, %0d with beats of a later patch",
                     pairs_written)});
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Progress and the run's watchdog
  initial begin
    wait (started);
    while (cycle < limit_cycles) begin
      repeat (5000) @(posedge core_clk);
      say($sformatf("%0d beats and %0d triangles checked", beats_total, tris_total));
    end
    fail($sformatf("watchdog: run exceeded %0d core cycles", limit_cycles));
  end

endmodule
