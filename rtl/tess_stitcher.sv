// Ring-pair stitcher

module tess_stitcher
  import tess_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  ctrl_cw,

  input  logic                  record_valid,
  input  logic [2:0]            record_slot,
  // The point count of a ring follows from its side lengths.
  /* verilator lint_off UNUSEDSIGNAL */
  input  ring_info_t            record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  record_take,
  input  logic [7:0][1:0][5:0]  available,
  input  logic [4:0]            points_sent,

  output logic [1:0]            rb_read_valid,
  output logic [1:0][7:0]       rb_read_address,
  input  logic [1:0][127:0]     rb_read_data,

  output logic                  cache_write_valid,
  output logic                  cache_write_macro,
  output logic [7:0]            cache_write_address,
  output logic [31:0]           cache_write_data,
  output logic                  cache_read_valid,
  output logic                  cache_read_macro,
  output logic [7:0]            cache_read_address,
  input  logic [31:0]           cache_read_data,

  output logic                  slot_release,

  output logic                  tri_push,
  output logic [63:0]           tri_push_data,
  output logic                  tri_push_last,
  input  logic [2:0]            tri_free,
  input  logic                  tri_idle,

  output logic                  back_idle
);

  localparam int ENTRY_DEPTH = 8;
  localparam int CLONES = 4;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;
  localparam logic [1:0] KIND_ISOLINE = 2'd3;

  // Read task of one ring, from the ring buffer or from the index cache
  typedef struct packed {
    logic        cache;
    logic        closes;
    logic [2:0]  slot;
    logic [1:0]  kind;
    logic [1:0]  domain;
    logic [8:0]  forward_left;
    logic [8:0]  count_left;
    logic [8:0]  end0;
    logic [8:0]  end1;
    logic [8:0]  end2;
    logic [15:0] base;
    logic [8:0]  word_base;
    logic [2:0]  cache_ring;
  } task_t;

  // Triangle job: a ring pair, a centre or all lines of an isoline patch
  typedef struct packed {
    logic        centre;
    logic        first;
    logic        last;
    logic        segments;
    logic        inner_empty;
    logic        wait_point;
    logic [15:0] patch_id;
    logic [15:0] outer_base;
    logic [15:0] inner_base;
    logic [6:0]  steps;
    logic        along_side1;
  } job_t;

  // Position of a ring list
  typedef struct packed {
    logic [17:0] key;
    logic [15:0] index;
    logic        last;
    logic        macro;
  } entry_t;

  // Planned read of up to four positions
  typedef struct packed {
    logic            cache;
    logic            gate_only;
    logic [2:0]      slot;
    logic [5:0]      word;
    logic            macro;
    logic [7:0]      row;
    logic [7:0]      cache_address;
    logic [8:0]      ordinal;
    logic [2:0]      cache_ring;
    logic [2:0]      count;
    logic [1:0]      lane;
    logic            forward;
    logic [3:0][1:0] sides;
    logic            last;
    logic            task_end;
    logic [7:0]      point;
    logic [15:0]     base;
    logic [1:0]      domain;
  } run_t;

  // Read in flight
  typedef struct packed {
    logic            cache;
    logic            isoline;
    logic            macro;
    logic            ring_macro;
    logic [2:0]      count;
    logic [3:0][1:0] lanes;
    logic [3:0]      use_v;
    logic [3:0]      reverse;
    logic            forward;
    logic [3:0][1:0] sides;
    logic            last;
    logic [15:0]     index;
  } flight_t;

  // Builder to readers and loop
  logic outer_task_push;
  logic inner_task_push;
  task_t outer_task;
  task_t inner_task;
  logic [1:0] task_room;
  logic job_push;
  job_t job_in;
  logic job_room;

  // Readers to the loop
  entry_t [1:0] head;
  logic [1:0] nonempty;
  logic [1:0] pop;
  logic [1:0][3:0] reserved;
  logic [1:0] rb_want;
  logic [1:0] rb_macro;
  logic [1:0] rb_grant;
  logic [1:0][7:0] rb_address;
  logic cache_issue;
  logic [7:0] cache_address;
  logic cache_macro;
  logic [1:0] task_end;
  logic [1:0][2:0] task_end_slot;
  logic rb_priority;

  // Cache writer state
  logic cache_stage_valid;
  logic cache_stage_macro;
  logic [7:0] cache_stage_address;
  logic [31:0] cache_stage_data;
  logic cache_stage_last;
  logic [7:0] cache_address_count;
  logic [2:0] cache_written_ring;
  logic [8:0] cache_written_count;

  // Written words per slot and macro, flat for variable selects
  logic [95:0] available_bits;

  assign available_bits = available;

  // Slot bookkeeping
  logic [RING_SLOTS-1:0] slot_done;
  logic [1:0] done_valid;
  logic [1:0][2:0] done_slot;
  logic [2:0] release_pointer;
  logic [3:0] slots_in_use;

  //--------------------------------------------------------------------------------------------
  // Builder, first stage: take the ring record and add up its sides

  logic held_valid;
  logic [2:0] held_slot;
  logic [15:0] held_patch_id;
  logic [1:0] held_domain;
  logic held_first;
  logic held_last;
  logic [6:0] held_side0;
  logic [6:0] held_side1;
  logic [15:0] held_base;
  logic [8:0] held_end0;
  logic [8:0] held_end1;
  logic [8:0] held_end2;
  logic [8:0] held_positions;
  logic held_isoline;
  logic held_line;
  logic held_point;
  logic held_centre;
  logic held_point_follows;
  logic [8:0] held_points;
  logic [8:0] held_word_base;
  logic held_clk;
  logic builder_go;
  logic point_step;

  logic [6:0] side0;
  logic [6:0] side1;
  logic [6:0] side2;
  logic [6:0] side3;
  logic [8:0] record_end0;
  logic [8:0] record_end1;
  logic [8:0] record_end2;
  logic [8:0] record_positions;

  assign side0 = record.side_length[0];
  assign side1 = record.side_length[1];
  assign side2 = record.side_length[2];
  assign side3 = record.side_length[3];
  assign record_end0 = 9'(side0);
  assign record_end1 = record_end0 + 9'(side1);
  assign record_end2 = record_end1 + 9'(side2);
  assign record_positions = record_end2 + 9'(side3);

  // A ring whose record carries the patch's single-point centre is followed by that centre, which
  // has no record of its own.
  assign point_step = builder_go && held_point_follows;
  assign record_take = record_valid && (!held_valid || (builder_go && !held_point_follows));

  tess_clock_gate held_gate (
    .clk         (clk),
    .enable      (record_take || point_step),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  // classify the ring: isoline line, point, line, or a ring that ends in a centre
  always_ff @(posedge held_clk) begin
    if (point_step) begin
      held_first <= 1'b0;
      held_last <= 1'b1;
      held_base <= held_base + 16'(held_points);
      held_positions <= '0;
      held_point <= 1'b1;
      held_point_follows <= 1'b0;
    end else begin
      held_slot <= record_slot;
      held_patch_id <= record.patch_id;
      held_domain <= record.domain;
      held_first <= record.first;
      held_last <= record.last;
      held_side0 <= side0;
      held_side1 <= side1;
      held_base <= record.base_index;
      held_end0 <= record_end0;
      held_end1 <= record_end1;
      held_end2 <= record_end2;
      held_positions <= record_positions;
      held_point <= 1'b0;
      held_point_follows <= record.point_follows;
      held_points <= record.points;
      held_word_base <= record.word_base;
      held_isoline <= record.domain == DOMAIN_ISOLINE;
      held_line <= record.domain == DOMAIN_QUAD && record_positions != 0 && (side0 == 0 || side1 == 0);
      held_centre <= record.domain != DOMAIN_ISOLINE && !record.first && record.last && side0 != 0
          && side1 != 0 && side2 != 0 && (side3 != 0 || record.domain == DOMAIN_TRI);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= record_take || point_step || (held_valid && !builder_go);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Builder, second stage: read tasks and triangle jobs

  logic need_outer;
  logic need_inner;
  logic need_job;
  logic centre_pending;
  job_t centre_job;
  logic [15:0] previous_base;
  logic previous_first;
  logic [2:0] builder_ring;
  logic [8:0] ring_last_position;
  logic [8:0] ring_walk_left;

  // ring 0 and isoline lines are outer lists from the ring buffer, later rings come back from the cache
  assign need_outer = held_isoline || held_first || !held_last;
  assign need_inner = !held_isoline && !held_first;
  assign need_job = held_isoline ? held_first : !held_first;
  assign builder_go = held_valid && !centre_pending && (!need_outer || task_room[0])
      && (!need_inner || task_room[1]) && (!need_job || job_room);

  assign outer_task_push = builder_go && need_outer;
  assign inner_task_push = builder_go && need_inner;
  assign ring_last_position = held_positions - 9'd1;
  assign ring_walk_left = held_positions - 9'd2;

  always_comb begin
    outer_task.cache = !held_isoline && !held_first;
    outer_task.closes = !held_isoline || held_last;
    outer_task.slot = held_slot;
    outer_task.kind = held_isoline ? KIND_ISOLINE : KIND_NORMAL;
    outer_task.domain = held_domain;
    outer_task.forward_left = held_isoline ? 9'(held_side0) - 9'd1 : ring_walk_left;
    outer_task.count_left = held_isoline ? 9'(held_side0) - 9'd1 : ring_last_position;
    outer_task.end0 = held_end0;
    outer_task.end1 = held_end1;
    outer_task.end2 = held_end2;
    outer_task.base = held_base;
    outer_task.word_base = held_word_base;
    outer_task.cache_ring = builder_ring;
  end

  always_comb begin
    inner_task = outer_task;
    inner_task.cache = 1'b0;
    inner_task.count_left = ring_last_position;
    if (held_point) begin
      inner_task.kind = KIND_POINT;
      inner_task.forward_left = '0;
    end else if (held_line) begin
      inner_task.kind = KIND_LINE;
      inner_task.forward_left = {1'b0, held_positions[8:1]} - 9'd1;
    end else begin
      inner_task.kind = KIND_NORMAL;
      inner_task.forward_left = ring_walk_left;
    end
  end

  always_comb begin
    job_in.centre = centre_pending;
    job_in.first = held_isoline || previous_first;
    job_in.last = held_isoline || (held_last && !held_centre);
    job_in.segments = held_isoline;
    job_in.inner_empty = held_isoline || held_point;
    job_in.wait_point = held_point;
    job_in.patch_id = held_patch_id;
    job_in.outer_base = held_isoline ? held_base : previous_base;
    job_in.inner_base = held_isoline ? 16'hFFFF : held_base;
    job_in.steps = '0;
    job_in.along_side1 = 1'b0;
    if (centre_pending) begin
      job_in = centre_job;
    end
  end

  assign job_push = (builder_go && need_job) || (centre_pending && job_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_pending <= 1'b0;
      builder_ring <= '0;
    end else begin
      if (centre_pending && job_room) begin
        centre_pending <= 1'b0;
      end else if (builder_go && held_centre) begin
        centre_pending <= 1'b1;
      end
      if (builder_go && need_inner && !held_point) begin
        builder_ring <= builder_ring + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (builder_go) begin
      previous_base <= held_base;
      previous_first <= held_first;
    end
  end

  // A centre job keeps the point after the far end of its strip in inner_base, so that the
  // centre generator needs only increments when it starts.
  logic centre_job_clk;

  tess_clock_gate centre_job_gate (
    .clk         (clk),
    .enable      (builder_go && held_centre),
    .test_enable (test_enable),
    .gated_clk   (centre_job_clk)
  );

  always_ff @(posedge centre_job_clk) begin
    centre_job.centre <= 1'b1;
    centre_job.first <= 1'b0;
    centre_job.last <= 1'b1;
    centre_job.segments <= 1'b0;
    centre_job.inner_empty <= 1'b1;
    centre_job.wait_point <= 1'b0;
    centre_job.patch_id <= held_patch_id;
    centre_job.outer_base <= held_base;
    if (held_domain == DOMAIN_TRI) begin
      centre_job.steps <= '0;
      centre_job.along_side1 <= 1'b0;
      centre_job.inner_base <= held_base + 16'd2;
    end else if (held_side0 == 7'd1) begin
      centre_job.steps <= held_side1;
      centre_job.along_side1 <= 1'b1;
      centre_job.inner_base <= held_base + 16'({held_side1, 1'b1});
    end else begin
      centre_job.steps <= held_side0;
      centre_job.along_side1 <= 1'b0;
      centre_job.inner_base <= held_base + 16'({held_side0, 1'b0});
    end
  end

  //--------------------------------------------------------------------------------------------
  // Job queue

  job_t [1:0] jobs;
  logic [1:0] job_entry_clk;
  logic [1:0] job_count;
  logic job_write_pointer;
  logic job_read_pointer;
  logic job_pop;
  job_t job_head;

  assign job_room = job_count != 2'd2;
  assign job_head = jobs[job_read_pointer];

  for (genvar e = 0; e < 2; e++) begin : job_entry
    tess_clock_gate gate (
      .clk         (clk),
      .enable      (job_push && job_write_pointer == 1'(e)),
      .test_enable (test_enable),
      .gated_clk   (job_entry_clk[e])
    );

    job_t stored;

    always_ff @(posedge job_entry_clk[e]) begin
      stored <= job_in;
    end

    assign jobs[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= '0;
      job_write_pointer <= 1'b0;
      job_read_pointer <= 1'b0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
      if (job_push) begin
        job_write_pointer <= !job_write_pointer;
      end
      if (job_pop) begin
        job_read_pointer <= !job_read_pointer;
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // List readers: 0 is the outer list, 1 the inner list

  for (genvar r = 0; r < 2; r++) begin : reader
    task_t [1:0] tasks;
    logic [1:0] task_clk;
    logic [1:0] task_count;
    logic task_write_pointer;
    logic task_read_pointer;
    logic task_push;
    logic task_load;
    logic task_finish;
    // The planner counters take the lengths of a task straight from the queue.
    /* verilator lint_off UNUSEDSIGNAL */
    task_t current;
    /* verilator lint_on UNUSEDSIGNAL */
    logic current_clk;
    logic have_task;

    logic [8:0] position;
    logic [9:0] forward_left;
    logic [8:0] count_left;
    logic forward;
    logic [1:0] word_span;
    logic [1:0] run_span;
    logic [2:0] run_count;
    logic run_last;
    logic [7:0] point_first;
    logic [3:0][1:0] run_sides;
    logic plan_fire;
    logic pend_free;
    logic pend_valid;
    // The inner reader leaves the cache fields of a run unused.
    /* verilator lint_off UNUSEDSIGNAL */
    run_t pend;
    /* verilator lint_on UNUSEDSIGNAL */
    logic issue;
    logic space;
    logic word_ready;
    logic ready_planned;
    logic ready_pending;
    logic [2:0] planned_slot;
    logic [2:0] pending_slot;
    logic [4:0] pending_half;
    logic [8:0] plan_address;
    logic [3:0][1:0] issue_lanes;
    logic [3:0] issue_use_v;
    logic [3:0] issue_reverse;

    flight_t issued;
    flight_t reading;
    flight_t arrived;
    logic [2:0] flight_valid;

    entry_t [3:0] formed;
    entry_t [ENTRY_DEPTH-1:0] entries;
    logic [ENTRY_DEPTH-1:0] entry_clk;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] fill;

    // task queue
    assign task_push = r == 0 ? outer_task_push : inner_task_push;
    assign task_room[r] = task_count != 2'd2;

    for (genvar e = 0; e < 2; e++) begin : task_entry
      tess_clock_gate gate (
        .clk         (clk),
        .enable      (task_push && task_write_pointer == 1'(e)),
        .test_enable (test_enable),
        .gated_clk   (task_clk[e])
      );

      task_t stored;

      always_ff @(posedge task_clk[e]) begin
        stored <= r == 0 ? outer_task : inner_task;
      end

      assign tasks[e] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        task_count <= '0;
        task_write_pointer <= 1'b0;
        task_read_pointer <= 1'b0;
      end else begin
        task_count <= task_count + 2'(task_push) - 2'(task_load);
        if (task_push) begin
          task_write_pointer <= !task_write_pointer;
        end
        if (task_load) begin
          task_read_pointer <= !task_read_pointer;
        end
      end
    end

    // current task
    assign task_finish = have_task && (current.kind == KIND_POINT || (plan_fire && run_last));
    assign task_load = task_count != 0 && (!have_task || task_finish);

    tess_clock_gate current_gate (
      .clk         (clk),
      .enable      (task_load),
      .test_enable (test_enable),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current <= tasks[task_read_pointer];
    end

    // Plan the run of positions that share one word. Two down counters give the positions
    // left before the forward part of the ring ends and before the ring ends.
    assign forward = !forward_left[9];
    assign word_span = 2'd3 - position[1:0];

    always_comb begin
      if (current.cache) begin
        run_span = 2'd0;
      end else if (forward) begin
        run_span = forward_left[8:2] != 0 || forward_left[1:0] > word_span ? word_span : forward_left[1:0];
      end else if (current.kind == KIND_LINE) begin
        run_span = count_left[1:0];
      end else begin
        run_span = 2'd0;
      end
    end

    assign run_count = 3'(run_span) + 3'd1;
    assign run_last = count_left[8:2] == 0 && count_left[1:0] == run_span;

    // past the far corner a line walks back to its first point
    always_comb begin
      if (forward) begin
        point_first = position[7:0];
      end else if (current.kind == KIND_LINE) begin
        point_first = count_left[7:0];
      end else begin
        point_first = '0;
      end
    end

    // key side: the number of side ends before the position
    for (genvar e = 0; e < 4; e++) begin : side
      logic [8:0] at;

      assign at = position + 9'(e);
      assign run_sides[e] = 2'(at > current.end0) + 2'(at > current.end1) + 2'(at > current.end2);
    end

    assign pend_free = !pend_valid || issue;
    assign plan_fire = have_task && current.kind != KIND_POINT && pend_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        have_task <= 1'b0;
        position <= 9'd1;
        forward_left <= '0;
        count_left <= '0;
        pend_valid <= 1'b0;
      end else begin
        have_task <= task_load || (have_task && !task_finish);
        if (task_load) begin
          position <= 9'd1;
          forward_left <= {1'b0, tasks[task_read_pointer].forward_left};
          count_left <= tasks[task_read_pointer].count_left;
        end else if (plan_fire) begin
          position <= position + 9'(run_count);
          forward_left <= forward_left - 10'(run_count);
          count_left <= count_left - 9'(run_count);
        end
        if (pend_free) begin
          pend_valid <= plan_fire;
        end
      end
    end

    logic pend_clk;

    tess_clock_gate pend_gate (
      .clk         (clk),
      .enable      (plan_fire),
      .test_enable (test_enable),
      .gated_clk   (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      pend.cache <= current.cache;
      pend.gate_only <= current.kind == KIND_ISOLINE;
      pend.slot <= current.slot;
      pend.word <= point_first[7:2];
      pend.macro <= plan_address[0];
      pend.row <= plan_address[8:1];
      pend.cache_address <= run_last ? 8'd0 : position[7:0];
      pend.ordinal <= position;
      pend.cache_ring <= current.cache_ring;
      pend.count <= run_count;
      pend.lane <= point_first[1:0];
      pend.forward <= forward;
      pend.sides <= run_sides;
      pend.last <= run_last && current.closes;
      pend.task_end <= run_last && !current.cache;
      pend.point <= point_first;
      pend.base <= current.base;
      pend.domain <= current.domain;
    end

    // Check a planned word against the available count a cycle ahead, for the run that will be
    // pending next cycle. The count only grows, so the check can only be late, never wrong.
    assign planned_slot = current.slot;
    assign plan_address = current.word_base + 9'(point_first[7:2]);
    assign pending_slot = pend.slot;
    assign pending_half = pend.word[5:1];
    assign ready_planned = available_bits[6 * {planned_slot, plan_address[0]} +: 6] > 6'(point_first[7:3]);
    assign ready_pending = available_bits[6 * {pending_slot, pend.macro} +: 6] > 6'(pending_half);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_ready <= 1'b0;
      end else begin
        word_ready <= plan_fire ? ready_planned : ready_pending;
      end
    end

    // issue when the words are written and the entries have room
    assign space = reserved[r] + 4'(pend.count) <= 4'(ENTRY_DEPTH);
    assign rb_want[r] = pend_valid && !pend.cache && !pend.gate_only && word_ready && space
        && !rb_read_valid[pend.macro];
    assign rb_macro[r] = pend.macro;
    assign rb_address[r] = pend.row;

    if (r == 0) begin : cache_port
      logic [2:0] ring_distance;
      logic cache_ready;
      logic gate_issue;

      // the cache ring is complete once the writer has moved past it
      assign ring_distance = cache_written_ring - pend.cache_ring;
      assign cache_ready = ring_distance == 0 ? cache_written_count >= pend.ordinal : !ring_distance[2];
      assign cache_issue = pend_valid && pend.cache && cache_ready && space
          && !(cache_stage_valid && cache_stage_macro == pend.cache_ring[0]);
      assign cache_address = pend.cache_address;
      assign cache_macro = pend.cache_ring[0];

      // isoline segments need their points written, not read
      assign gate_issue = pend_valid && pend.gate_only && word_ready && space;
      assign issue = rb_grant[r] || cache_issue || gate_issue;
    end else begin : ring_port
      assign issue = rb_grant[r];
    end

    assign task_end[r] = issue && pend.task_end;
    assign task_end_slot[r] = pend.slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[r] <= '0;
      end else begin
        reserved[r] <= reserved[r] + (issue ? 4'(pend.count) : 4'd0) - 4'(pop[r]);
      end
    end

    // follow the read through the macro and its data register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_valid <= '0;
      end else begin
        flight_valid <= {flight_valid[1:0], issue};
      end
    end

    logic issued_clk;
    logic reading_clk;
    logic arrived_clk;

    // decode each entry: lane, the coordinate that runs along its side, and its direction
    for (genvar e = 0; e < 4; e++) begin : issue_lane
      assign issue_lanes[e] = pend.forward ? pend.lane + 2'(e) : pend.lane - 2'(e);
      assign issue_use_v[e] = pend.domain == DOMAIN_QUAD ? pend.sides[e][0] : pend.sides[e] != 2'd2;
      assign issue_reverse[e] = pend.domain == DOMAIN_QUAD ? pend.sides[e][1] : pend.sides[e] == 2'd1;
    end

    tess_clock_gate issued_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (test_enable),
      .gated_clk   (issued_clk)
    );

    tess_clock_gate reading_gate (
      .clk         (clk),
      .enable      (flight_valid[0]),
      .test_enable (test_enable),
      .gated_clk   (reading_clk)
    );

    tess_clock_gate arrived_gate (
      .clk         (clk),
      .enable      (flight_valid[1]),
      .test_enable (test_enable),
      .gated_clk   (arrived_clk)
    );

    always_ff @(posedge issued_clk) begin
      issued.cache <= pend.cache;
      issued.isoline <= pend.domain == DOMAIN_ISOLINE;
      issued.macro <= pend.macro;
      issued.ring_macro <= pend.cache_ring[0];
      issued.count <= pend.count;
      issued.lanes <= issue_lanes;
      issued.use_v <= issue_use_v;
      issued.reverse <= issue_reverse;
      issued.forward <= pend.forward;
      issued.sides <= pend.sides;
      issued.last <= pend.last;
      issued.index <= pend.base + 16'(pend.point);
    end

    always_ff @(posedge reading_clk) begin
      reading <= issued;
    end

    always_ff @(posedge arrived_clk) begin
      arrived <= reading;
    end

    // form the entries: progress on the key side, index of the point
    logic [3:0][15:0] index;
    logic [127:0] arrived_word;
    logic [3:0][1:0] arrived_lanes;
    logic [3:0][1:0] arrived_sides;

    assign arrived_word = arrived.macro ? rb_read_data[1] : rb_read_data[0];
    assign arrived_lanes = arrived.lanes;
    assign arrived_sides = arrived.sides;

    for (genvar e = 0; e < 4; e++) begin : form
      logic [1:0] lane;
      logic [31:0] pair;
      logic [1:0] key_side;
      logic [15:0] along;
      logic reverse;
      logic [15:0] progress;
      logic [15:0] previous_index;
      logic [17:0] key;

      assign lane = arrived_lanes[e];
      assign pair = arrived_word[32 * lane +: 32];
      assign key_side = arrived_sides[e];

      assign along = arrived.use_v[e] ? pair[31:16] : pair[15:0];
      assign reverse = arrived.reverse[e];

      assign progress = reverse ? 16'h8000 - along : along;
      assign index[e] = arrived.forward ? arrived.index + 16'(e) : arrived.index - 16'(e);

      // an isoline entry carries the index of the point before it in place of a key
      if (e == 0) begin : first
        assign previous_index = arrived.index - 16'd1;
      end else begin : later
        assign previous_index = index[e - 1];
      end

      always_comb begin
        if (arrived.cache) begin
          key = {key_side, cache_read_data[31:16]};
        end else if (arrived.isoline) begin
          key = {key_side, previous_index};
        end else begin
          key = {key_side, progress};
        end
      end

      assign formed[e] = {key, arrived.cache ? cache_read_data[15:0] : index[e],
          arrived.last && arrived.count == 3'(e + 1), arrived.ring_macro};
    end

    // entry queue, up to four writes and one read a cycle
    for (genvar k = 0; k < ENTRY_DEPTH; k++) begin : entry
      logic [2:0] offset;
      logic write;

      assign offset = 3'(k) - write_pointer;
      assign write = flight_valid[2] && offset < arrived.count;

      tess_clock_gate gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[k])
      );

      entry_t stored;

      always_ff @(posedge entry_clk[k]) begin
        stored <= formed[offset[1:0]];
      end

      assign entries[k] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (flight_valid[2]) begin
          write_pointer <= write_pointer + arrived.count;
        end
        read_pointer <= read_pointer + 3'(pop[r]);
        fill <= fill + (flight_valid[2] ? 4'(arrived.count) : 4'd0) - 4'(pop[r]);
      end
    end

    assign head[r] = entries[read_pointer];
    assign nonempty[r] = fill != 0;
  end

  // share the ring-buffer macros, never the same macro in two cycles; on a clash the list with
  // fewer entries in hand goes first
  logic rb_clash;
  logic inner_first;

  assign rb_clash = rb_want[0] && rb_want[1] && rb_macro[0] == rb_macro[1];
  assign inner_first = reserved[1] == reserved[0] ? rb_priority : reserved[1] < reserved[0];
  assign rb_grant[0] = rb_want[0] && !(rb_clash && inner_first);
  assign rb_grant[1] = rb_want[1] && !(rb_clash && !inner_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_priority <= 1'b0;
      rb_read_valid <= '0;
      cache_read_valid <= 1'b0;
    end else begin
      if (rb_clash) begin
        rb_priority <= !rb_priority;
      end
      for (int m = 0; m < 2; m++) begin
        rb_read_valid[m] <= (rb_grant[0] && rb_macro[0] == 1'(m)) || (rb_grant[1] && rb_macro[1] == 1'(m));
      end
      cache_read_valid <= cache_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      rb_read_address[m] <= rb_grant[1] && rb_macro[1] == 1'(m) ? rb_address[1] : rb_address[0];
    end
    cache_read_macro <= cache_macro;
    cache_read_address <= cache_address;
  end

  //--------------------------------------------------------------------------------------------
  // Stitch loop

  // The cache macro of an entry is taken at the queue head, so the windows leave it unused.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t outer_next;
  entry_t inner_next;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t outer_after;
  entry_t inner_after;
  logic outer_next_valid;
  logic outer_after_valid;
  logic inner_next_valid;
  logic inner_after_valid;
  logic outer_done;
  logic inner_done;
  logic [15:0] outer_current;
  logic [15:0] inner_current;
  logic active;
  logic job_centre;
  logic job_last;
  logic job_segments;
  logic [15:0] job_patch_id;
  logic patch_cw;
  job_t next_job;
  logic next_valid;
  logic next_ready;
  logic load_next;
  logic emit_room;
  logic merge_emit;
  logic centre_emit;
  logic centre_end;
  logic less_now;
  logic less_outer_moved;
  logic less_inner_moved;
  logic less_both_moved;
  logic [CLONES-1:0] decide;
  logic [CLONES-1:0] clone_job_start;

  logic [15:0] centre_a;
  logic [15:0] centre_a1;
  logic [15:0] centre_b;
  logic [15:0] centre_b1;
  logic [6:0] centre_steps;
  logic centre_phase;
  logic centre_single;
  logic centre_along;

  assign emit_room = tri_free >= 3'd2 || (tri_free == 3'd1 && !tri_push);
  assign merge_emit = active && !job_centre && emit_room && (outer_done || outer_next_valid)
      && (inner_done || inner_next_valid);
  assign centre_emit = active && job_centre && emit_room;
  assign centre_end = centre_emit && (centre_single || (centre_phase && centre_steps == 7'd1));

  // compare every pair of keys that can meet next cycle
  assign less_now = outer_next.key < inner_next.key;
  assign less_outer_moved = outer_after.key < inner_next.key;
  assign less_inner_moved = outer_next.key < inner_after.key;
  assign less_both_moved = outer_after.key < inner_after.key;

  // The decision is registered and cloned so that each copy drives few loads: clone 0 steers
  // the outer list, 1 the inner list, 2 the index multiplexers and 3 the job control. Every
  // clone computes its next value from its own output, which keeps the loop at one
  // multiplexer after the key compares and keeps synthesis from merging the copies.
  for (genvar c = 0; c < CLONES; c++) begin : clone
    logic advance_outer;
    logic advance_inner;
    logic shift_outer;
    logic shift_inner;
    logic pair_end;
    logic outer_done_next;
    logic inner_done_next;
    logic less;

    assign advance_outer = merge_emit && decide[c];
    assign advance_inner = merge_emit && !decide[c];
    assign shift_outer = advance_outer || !outer_next_valid;
    assign shift_inner = advance_inner || !inner_next_valid;
    assign pair_end = advance_outer ? outer_next.last && inner_done : advance_inner && inner_next.last && outer_done;
    assign clone_job_start[c] = next_ready && (!active || pair_end || centre_end);
    assign outer_done_next = !clone_job_start[c] && (outer_done || (advance_outer && outer_next.last));
    assign inner_done_next = clone_job_start[c] ? next_job.inner_empty : inner_done || (advance_inner && inner_next.last);

    always_comb begin
      case ({shift_outer, shift_inner})
        2'b00: less = less_now;
        2'b10: less = less_outer_moved;
        2'b01: less = less_inner_moved;
        default: less = less_both_moved;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        decide[c] <= 1'b0;
      end else begin
        decide[c] <= inner_done_next || (!outer_done_next && less);
      end
    end
  end

  logic advance_outer;
  logic advance_inner;
  logic shift_outer;
  logic shift_inner;
  logic load_outer_after;
  logic load_inner_after;
  logic outer_next_clk;
  logic outer_after_clk;
  logic inner_next_clk;
  logic inner_after_clk;
  logic outer_current_clk;
  logic inner_current_clk;
  logic pair_end;
  logic job_end;
  logic job_start;

  assign advance_outer = merge_emit && decide[0];
  assign shift_outer = advance_outer || !outer_next_valid;
  assign load_outer_after = shift_outer || !outer_after_valid;
  assign pop[0] = load_outer_after && nonempty[0];

  assign advance_inner = merge_emit && !decide[1];
  assign shift_inner = advance_inner || !inner_next_valid;
  assign load_inner_after = shift_inner || !inner_after_valid;
  assign pop[1] = load_inner_after && nonempty[1];

  assign pair_end = merge_emit && (decide[3] ? outer_next.last && inner_done : inner_next.last && outer_done);
  assign job_end = pair_end || centre_end;
  assign job_start = clone_job_start[3];

  // outer window
  tess_clock_gate outer_next_gate (
    .clk         (clk),
    .enable      (shift_outer),
    .test_enable (test_enable),
    .gated_clk   (outer_next_clk)
  );

  tess_clock_gate outer_after_gate (
    .clk         (clk),
    .enable      (load_outer_after),
    .test_enable (test_enable),
    .gated_clk   (outer_after_clk)
  );

  always_ff @(posedge outer_next_clk) begin
    outer_next <= outer_after;
  end

  always_ff @(posedge outer_after_clk) begin
    outer_after <= head[0];
  end

  // inner window
  tess_clock_gate inner_next_gate (
    .clk         (clk),
    .enable      (shift_inner),
    .test_enable (test_enable),
    .gated_clk   (inner_next_clk)
  );

  tess_clock_gate inner_after_gate (
    .clk         (clk),
    .enable      (load_inner_after),
    .test_enable (test_enable),
    .gated_clk   (inner_after_clk)
  );

  always_ff @(posedge inner_next_clk) begin
    inner_next <= inner_after;
  end

  always_ff @(posedge inner_after_clk) begin
    inner_after <= head[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_next_valid <= 1'b0;
      outer_after_valid <= 1'b0;
      inner_next_valid <= 1'b0;
      inner_after_valid <= 1'b0;
    end else begin
      if (shift_outer) begin
        outer_next_valid <= outer_after_valid;
      end
      if (load_outer_after) begin
        outer_after_valid <= nonempty[0];
      end
      if (shift_inner) begin
        inner_next_valid <= inner_after_valid;
      end
      if (load_inner_after) begin
        inner_after_valid <= nonempty[1];
      end
    end
  end

  // current positions
  tess_clock_gate outer_current_gate (
    .clk         (clk),
    .enable      (advance_outer || job_start),
    .test_enable (test_enable),
    .gated_clk   (outer_current_clk)
  );

  tess_clock_gate inner_current_gate (
    .clk         (clk),
    .enable      (advance_inner || job_start),
    .test_enable (test_enable),
    .gated_clk   (inner_current_clk)
  );

  always_ff @(posedge outer_current_clk) begin
    outer_current <= job_start ? next_job.outer_base : outer_next.index;
  end

  always_ff @(posedge inner_current_clk) begin
    inner_current <= job_start ? next_job.inner_base : inner_next.index;
  end

  // job control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      outer_done <= 1'b1;
      inner_done <= 1'b1;
    end else begin
      active <= job_start || (active && !job_end);
      outer_done <= !job_start && (outer_done || (merge_emit && decide[3] && outer_next.last));
      inner_done <= job_start ? next_job.inner_empty : inner_done || (merge_emit && !decide[3] && inner_next.last);
    end
  end

  // Hold a job that ends in a single-point centre until that centre's beat has left the point port.
  // Centre beats and centre jobs come in the same order, so the two counts pair them up.
  logic next_clk;
  logic job_gate;
  logic next_gate;
  logic point_start;
  logic [4:0] points_taken;

  assign load_next = !next_valid || job_start;
  assign job_pop = load_next && job_count != 0;
  assign point_start = job_start && next_job.wait_point;
  assign job_gate = !job_head.wait_point || points_sent != points_taken + 5'(point_start);
  assign next_gate = !next_job.wait_point || points_sent != points_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_taken <= '0;
    end else begin
      points_taken <= points_taken + 5'(point_start);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (5'(points_sent - points_taken) <= 5'd9);
    end
  end

  tess_clock_gate next_job_gate (
    .clk         (clk),
    .enable      (job_pop),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_job <= job_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else if (load_next) begin
      next_valid <= job_count != 0;
      next_ready <= job_count != 0 && job_gate;
    end else begin
      next_ready <= next_valid && next_gate;
    end
  end

  // current job
  logic current_job_clk;

  tess_clock_gate current_job_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (test_enable),
    .gated_clk   (current_job_clk)
  );

  always_ff @(posedge current_job_clk) begin
    job_centre <= next_job.centre;
    job_last <= next_job.last;
    job_segments <= next_job.segments;
    job_patch_id <= next_job.patch_id;
  end

  // sample CW when a patch starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_cw <= 1'b0;
    end else if (job_start && next_job.first) begin
      patch_cw <= ctrl_cw;
    end
  end

  // centre strip and tri centre
  logic centre_clk;
  logic [15:0] centre_base;

  assign centre_base = next_job.outer_base;

  tess_clock_gate centre_gate (
    .clk         (clk),
    .enable      ((job_start && next_job.centre) || centre_emit),
    .test_enable (test_enable),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    if (job_start) begin
      centre_single <= next_job.steps == 0;
      centre_along <= next_job.along_side1;
      centre_steps <= next_job.steps;
      centre_phase <= 1'b0;
      centre_a <= next_job.along_side1 ? centre_base + 16'd1 : centre_base;
      centre_a1 <= next_job.along_side1 ? centre_base + 16'd2 : centre_base + 16'd1;
      if (next_job.steps == 0) begin
        centre_b <= next_job.inner_base;
      end else if (next_job.along_side1) begin
        centre_b <= centre_base;
      end else begin
        centre_b <= next_job.inner_base + 16'd1;
      end
      centre_b1 <= next_job.inner_base;
    end else if (centre_phase) begin
      centre_phase <= 1'b0;
      centre_steps <= centre_steps - 1'b1;
      centre_a <= centre_a1;
      centre_a1 <= centre_a1 + 16'd1;
      centre_b <= centre_b1;
      centre_b1 <= centre_b1 - 16'd1;
    end else begin
      centre_phase <= 1'b1;
    end
  end

  // triangle assembly
  logic [15:0] selected;
  logic [15:0] first_index;
  logic [15:0] second_index;
  logic [15:0] third_index;
  logic swap;
  logic push_clk;

  assign selected = decide[2] ? outer_next.index : inner_next.index;
  assign swap = patch_cw && !job_segments;

  always_comb begin
    if (job_segments) begin
      first_index = outer_next.key[15:0];
      second_index = selected;
      third_index = inner_current;
    end else if (!job_centre) begin
      first_index = outer_current;
      second_index = selected;
      third_index = inner_current;
    end else if (centre_phase) begin
      first_index = centre_b;
      second_index = centre_a1;
      third_index = centre_b1;
    end else if (centre_along) begin
      first_index = centre_b;
      second_index = centre_a;
      third_index = centre_a1;
    end else begin
      first_index = centre_a;
      second_index = centre_a1;
      third_index = centre_b;
    end
  end

  tess_clock_gate push_gate (
    .clk         (clk),
    .enable      (merge_emit || centre_emit),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    tri_push_data <= {job_patch_id, swap ? second_index : third_index, swap ? third_index : second_index, first_index};
    tri_push_last <= job_last && job_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_push <= 1'b0;
    end else begin
      tri_push <= merge_emit || centre_emit;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Index cache writes, two stages so that a read can yield to them

  logic cache_stage_clk;
  logic cache_write_clk;

  tess_clock_gate cache_stage_gate (
    .clk         (clk),
    .enable      (pop[1]),
    .test_enable (test_enable),
    .gated_clk   (cache_stage_clk)
  );

  tess_clock_gate cache_write_gate (
    .clk         (clk),
    .enable      (cache_stage_valid),
    .test_enable (test_enable),
    .gated_clk   (cache_write_clk)
  );

  always_ff @(posedge cache_stage_clk) begin
    cache_stage_macro <= head[1].macro;
    cache_stage_address <= head[1].last ? 8'd0 : cache_address_count;
    cache_stage_data <= {head[1].key[15:0], head[1].index};
    cache_stage_last <= head[1].last;
  end

  always_ff @(posedge cache_write_clk) begin
    cache_write_macro <= cache_stage_macro;
    cache_write_address <= cache_stage_address;
    cache_write_data <= cache_stage_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_stage_valid <= 1'b0;
      cache_write_valid <= 1'b0;
      cache_address_count <= 8'd1;
      cache_written_ring <= '0;
      cache_written_count <= '0;
    end else begin
      cache_stage_valid <= pop[1];
      cache_write_valid <= cache_stage_valid;
      if (pop[1]) begin
        cache_address_count <= head[1].last ? 8'd1 : cache_address_count + 1'b1;
      end
      // count a write as it enters the last stage, because a read that it unblocks reaches
      // the macro one cycle after the write
      if (cache_stage_valid) begin
        cache_written_ring <= cache_written_ring + 3'(cache_stage_last);
        cache_written_count <= cache_stage_last ? 9'd0 : cache_written_count + 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // Slot release in slot order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= task_end;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= task_end_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
      release_pointer <= '0;
      slot_release <= 1'b0;
      slots_in_use <= '0;
    end else begin
      for (int s = 0; s < RING_SLOTS; s++) begin
        if ((done_valid[0] && done_slot[0] == 3'(s)) || (done_valid[1] && done_slot[1] == 3'(s))) begin
          slot_done[s] <= 1'b1;
        end
      end
      if (slot_done[release_pointer]) begin
        slot_done[release_pointer] <= 1'b0;
        release_pointer <= release_pointer + 1'b1;
      end
      slot_release <= slot_done[release_pointer];
      slots_in_use <= slots_in_use + 4'(record_take) - 4'(slot_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= !record_valid && !held_valid && slots_in_use == 0 && !active && !next_valid
          && job_count == 0 && !centre_pending && !tri_push && tri_idle;
    end
  end

endmodule
