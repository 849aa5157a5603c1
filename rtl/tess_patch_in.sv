// Patch input

module tess_patch_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         patch_valid,
  output logic         patch_ready,
  // Bits 255:212 of the patch word carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] patch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ctrl_valid,
  input  logic         ctrl_enable,
  input  logic         slot_release,
  input  logic         count_valid,
  input  logic [2:0]   count_slot,
  input  logic [6:0]   count_value,
  input  logic         walker_held,
  input  logic         buffer_held,
  input  logic         port_held,
  input  logic         patch_done,
  output logic         patch_accepted,
  output logic         patch_culled,
  output logic         patch_live,
  output logic         patch_busy,
  output logic         slot_valid,
  output logic [2:0]   slot_index,
  output logic [31:0]  slot_bits,
  output logic [1:0]   slot_role,
  output logic [1:0]   patch_mode,
  output logic [1:0]   patch_domain,
  output logic [15:0]  patch_id
);

  localparam logic [1:0] ROLE_EDGE = 2'd0;
  localparam logic [1:0] ROLE_INSIDE = 2'd1;
  localparam logic [1:0] ROLE_DENSITY = 2'd2;
  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;

  logic             accept;
  logic             ready_register;
  logic [5:0]       used;
  logic [5:0][31:0] forced;
  logic             word_clk;
  logic             context_clk;
  logic [5:0][31:0] slots;
  logic [5:0]       bad;
  logic             cull;
  logic             sequencing;
  logic [2:0]       slot_count;

  // Gate the ready with the synchronized reset. It is then low in the cycle before the edge at which
  // the reset takes effect and at every edge in reset, so no patch transfers into logic that is being
  // reset. In test_mode the reset bypasses the synchronizer, and core_rst_n gates the port directly.
  assign patch_ready = ready_register & rst_n;
  assign accept = patch_valid & patch_ready;

  // Force unused slots to 1.0 before the input register, which leaves the cull test and the
  // slot sequence one word each. A slot that is 1.0 is never culled.
  always_comb begin
    case (patch_data[209:208])
      tess_pkg::DOMAIN_TRI:     used = 6'b01_0111;
      tess_pkg::DOMAIN_QUAD:    used = 6'b11_1111;
      tess_pkg::DOMAIN_ISOLINE: used = 6'b00_0011;
      default:                  used = 6'b00_0000;
    endcase
  end

  for (genvar f = 0; f < 6; f++) begin : g_force
    assign forced[f] = used[f] ? patch_data[32 * f +: 32] : FLOAT_ONE;
  end

  // Register the six slots, then shift one out a cycle, the inside slots 4 and 5 first. Their
  // counts then come out of factor processing in cycles 3 and 4, and slot 0's in cycle 5, early
  // enough for the acceptance rule.
  tess_clock_gate word_gate (
    .clk         (clk),
    .enable      (accept | sequencing),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (accept) begin
      slots <= {forced[3:0], forced[5:4]};
    end else begin
      slots <= {32'd0, slots[5:1]};
    end
  end

  tess_clock_gate context_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    patch_id <= patch_data[207:192];
    patch_domain <= patch_data[209:208];
    patch_mode <= patch_data[211:210];
  end

  // Test for NaN, zero and negative factors. All six slots are still in place in the cycle after
  // the accept, the only cycle in which the result is used.
  for (genvar f = 0; f < 6; f++) begin : g_cull
    logic [7:0]  exponent;
    logic [22:0] mantissa;

    assign exponent = slots[f][30:23];
    assign mantissa = slots[f][22:0];
    assign bad[f] = slots[f][31] | ((exponent == 8'hFF) & (mantissa != '0)) |
                    ((exponent == 8'h00) & (mantissa == '0));
  end

  assign cull = (patch_domain == 2'd3) | (bad != '0);

  // step through the six slots, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      slot_count <= '0;
    end else if (accept) begin
      sequencing <= 1'b1;
      slot_count <= '0;
    end else if (sequencing) begin
      if ((patch_accepted && cull) || slot_count == 3'd5) begin
        sequencing <= 1'b0;
      end
      slot_count <= slot_count + 3'd1;
    end
  end

  assign slot_valid = sequencing & ~(patch_accepted & cull);
  assign slot_index = (slot_count < 3'd2) ? slot_count + 3'd4 : slot_count - 3'd2;
  assign slot_bits = slots[0];

  always_comb begin
    if (patch_domain == tess_pkg::DOMAIN_ISOLINE && slot_index == 3'd0) begin
      slot_role = ROLE_DENSITY;
    end else if (patch_domain != tess_pkg::DOMAIN_ISOLINE && slot_index >= 3'd4) begin
      slot_role = ROLE_INSIDE;
    end else begin
      slot_role = ROLE_EDGE;
    end
  end

  // Power-of-two class of an edge: its count is at most 2^class, one more in fractional odd. A
  // factor that is exactly a power of two rounds to itself, so it takes the class below.
  function automatic logic [2:0] edge_class(input logic [7:0] exponent, input logic exact);
    if (exponent < 8'd128) begin
      return 3'd1;
    end else if (exponent > 8'd132) begin
      return 3'd6;
    end
    return 3'(exponent - 8'd126) - 3'(exact);
  endfunction

  // Smallest c with 2^c at least the value
  function automatic logic [2:0] ceiling_log(input logic [6:0] value);
    for (int c = 0; c < 7; c++) begin
      if (value <= 7'(1 << c)) begin
        return 3'(c);
      end
    end
    return 3'd7;
  endfunction

  // Patch bounds. The edges are bounded by their classes in cycle 1, and the exact counts of
  // slots 4, 5 and 0 come from factor processing in cycles 3, 4 and 5. From terms registered as
  // they come,
  //   W = (2^(log A + log B) + Z) / 4, with A = nu - 1, B = nv + 1 and Z = 4 E + 2 for a quad,
  //   A = n - 1, B = n + 1 and Z = 4 max(E, 3) + 3 for a tri,
  // where E, the largest edge bound, bounds the ring-0 beats, and W = 2^(log nd) times the beats
  // of a line for an isoline. W and the slot count are formed in cycle 4 for a tri or quad and in
  // cycle 5 for an isoline, and added to the counts a cycle later.
  logic            class_clk;
  logic            count_clk;
  logic            bound_clk;
  logic            is_quad;
  logic            is_tri;
  logic [3:0][2:0] classes;
  logic [2:0]      class_ab;
  logic [2:0]      class_cd;
  logic [4:0]      line_beats;
  logic [2:0]      edge_class_top;
  logic [4:0]      edge_line_beats;
  logic [6:0]      edge_top;
  logic [6:0]      beats_first;
  logic [8:0]      addend;
  logic            bound_quad;
  logic            bound_isoline;
  logic [2:0]      log_u_below;
  logic [2:0]      log_u_above;
  logic [2:0]      log_second;
  logic [6:0]      count_u;
  logic [5:0]      half_least;
  logic            point_centre;
  logic            bound_ready;
  logic            bound_small;
  logic [3:0]      product_log;
  logic [13:0]     product_sum;
  logic [11:0]     walk_bound;
  logic [6:0]      ring_bound;
  logic            counts_live;
  logic            bounds_live;
  logic            bounding;

  assign is_quad = patch_domain == tess_pkg::DOMAIN_QUAD;
  assign is_tri = patch_domain == tess_pkg::DOMAIN_TRI;

  // edge classes, slots 0 to 3 sitting in 2 to 5
  for (genvar f = 0; f < 4; f++) begin : g_class
    assign classes[f] = edge_class(slots[f + 2][30:23], slots[f + 2][22:0] == '0);
  end

  assign class_ab = (classes[1] > classes[0]) ? classes[1] : classes[0];
  assign class_cd = (classes[3] > classes[2] && is_quad) ? classes[3] : classes[2];

  // beats of an isoline line, at most (2^class + 5) / 4 for its detail
  always_comb begin
    case (classes[1])
      3'd1: edge_line_beats = 5'd1;
      3'd2: edge_line_beats = 5'd2;
      3'd3: edge_line_beats = 5'd3;
      3'd4: edge_line_beats = 5'd5;
      3'd5: edge_line_beats = 5'd9;
      default: edge_line_beats = 5'd17;
    endcase
  end

  assign edge_class_top = (class_cd > class_ab) ? class_cd : class_ab;
  assign edge_top = (edge_class_top == 3'd6) ? 7'd64 :
                    (7'd1 << edge_class_top) | {6'd0, patch_mode == tess_pkg::MODE_FRACTIONAL_ODD};
  assign beats_first = (is_tri && edge_top < 7'd3) ? 7'd3 : edge_top;

  tess_clock_gate class_gate (
    .clk         (clk),
    .enable      (patch_accepted),
    .test_enable (test_enable),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    addend <= {beats_first, 2'd0} + (is_tri ? 9'd3 : 9'd2);
    line_beats <= edge_line_beats;
    bound_quad <= is_quad;
    bound_isoline <= patch_domain == tess_pkg::DOMAIN_ISOLINE;
  end

  // inside counts as factor processing gives them, kept as halves and logarithms
  tess_clock_gate count_gate (
    .clk         (clk),
    .enable      (count_valid & count_slot[2]),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // slot 4's count, kept as its logarithms and itself
  always_ff @(posedge count_clk) begin
    if (!count_slot[0]) begin
      log_u_below <= ceiling_log(count_value - 7'd1);
      log_u_above <= ceiling_log(count_value + 7'd1);
      count_u <= count_value;
    end
  end

  // Bounds of a tri or quad as slot 5's count arrives in cycle 4, of an isoline with slot 0's in
  // cycle 5. A single-point centre (a quad with equal even counts, a tri with an even count) takes
  // no slot. A patch of at most two rings is small: ring setup queues its last descriptor by cycle 24.
  assign log_second = bound_quad ? ceiling_log(count_value + 7'd1) : log_u_above;
  assign half_least = (bound_quad && count_value[6:1] < count_u[6:1]) ? count_value[6:1] : count_u[6:1];
  assign point_centre = bound_quad ? count_value == count_u && !count_u[0] : !count_u[0];
  assign product_log = {1'b0, log_u_below} + {1'b0, log_second};
  assign product_sum = (14'd1 << product_log) + 14'(addend);
  assign bound_ready = counts_live & count_valid & (bound_isoline ? count_slot == 3'd0 : count_slot == 3'd5);

  tess_clock_gate bound_gate (
    .clk         (clk),
    .enable      (bound_ready),
    .test_enable (test_enable),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    if (bound_isoline) begin
      walk_bound <= 12'(line_beats) << ceiling_log(count_value);
      ring_bound <= count_value;
      bound_small <= count_value <= 7'd2;
    end else begin
      walk_bound <= 12'(product_sum >> 2);
      ring_bound <= {1'b0, half_least} + 7'(!point_centre);
      bound_small <= half_least <= 6'd1;
    end
  end

  // A live patch holds the rule closed from its accept until its bounds are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_live <= 1'b0;
      bounds_live <= 1'b0;
      bounding <= 1'b0;
    end else begin
      if (patch_accepted) begin
        counts_live <= ~cull;
      end else if (bounds_live) begin
        counts_live <= 1'b0;
      end
      bounds_live <= bound_ready;
      if (accept) begin
        bounding <= 1'b1;
      end else if ((patch_accepted && cull) || bounds_live) begin
        bounding <= 1'b0;
      end
    end
  end

  assign patch_live = patch_accepted & ~cull;

  // Owed walker cycles and counted slots. A held cycle delays the walker's work or the beats
  // behind it by one, so neither the owed count nor the lead of the newest patch counts down in it.
  // A beat waiting at the point port is seen a cycle late, from the register at the east edge,
  // which the port's three idle cycles before a new patch cover. A ring that takes a slot is
  // counted from its patch's bounds until the stitcher frees the slot, so the count is the
  // slot-taking rings not yet started and the slots in use together.
  logic        held;
  logic [4:0]  lead;
  logic [11:0] owed;
  logic [11:0] owed_next;
  logic [11:0] owed_added;
  logic [6:0]  counted;
  logic        lead_down;
  logic        owed_down;

  assign held = walker_held | buffer_held | port_held;
  assign lead_down = ~held & (lead != '0);
  assign owed_down = ~held & (owed != '0);

  // The new patch's count is the lead plus its walker cycles, taken before this cycle's count-down
  // so that the held signal, which arrives late, stays out of the sum.
  assign owed_added = 12'(lead) + walk_bound;

  always_comb begin
    if (bounds_live) begin
      owed_next = owed_added;
    end else if (owed_down) begin
      owed_next = owed - 12'd1;
    end else begin
      owed_next = owed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      owed <= '0;
      counted <= '0;
    end else begin
      if (accept) begin
        lead <= 5'd21;
      end else if (lead_down) begin
        lead <= lead - 5'd1;
      end
      owed <= owed_next;
      counted <= counted - {6'd0, slot_release} + (bounds_live ? ring_bound : 7'd0);
    end
  end

  // Raise ready under the acceptance rule: bounds of the last patch counted, the walker done by
  // cycle 20 of the new patch and ring setup done with the patches ahead by its cycle 17, and a
  // free ring slot for every unstarted ring that takes one, plus one. The counts are looked at
  // after this cycle's count-down and slot release, and in the cycle that adds a patch's bounds,
  // with them. Ring setup ends a small patch by its cycle 24, so its lead must be down to 16 at the
  // next accept, and any other patch no later than its walker starts the second-to-last ring.
  logic        owed_small;
  logic        setup_watch;
  logic        sequence_free;
  logic        owed_free;
  logic        slots_free;
  logic        setup_free;
  logic [11:0] owed_limit;

  assign owed_limit = owed_small ? 12'd21 : 12'd19;
  assign sequence_free = ~bounding | bounds_live;

  // After a small patch the limit is 21 only in a cycle that is not held. The walker can then be
  // held for one more cycle after the accept at most, which the two spare cycles before the new
  // patch's first issue cover.
  always_comb begin
    if (bounds_live) begin
      owed_free = (owed_added <= 12'd19) | (bound_small & ~held & (owed_added <= 12'd21));
      slots_free = counted + ring_bound <= 7'd7 + {6'd0, slot_release};
    end else begin
      owed_free = (owed <= 12'd19) | (~held & (owed <= owed_limit + 12'd1));
      slots_free = (counted <= 7'd7) | ((counted == 7'd8) & slot_release);
    end
  end

  assign setup_free = ~(bounds_live ? bound_small : setup_watch) | (lead <= 5'd16) | ((lead == 5'd17) & ~held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_small <= 1'b0;
      setup_watch <= 1'b0;
    end else begin
      if (bounds_live) begin
        owed_small <= bound_small;
      end
      if (accept) begin
        setup_watch <= 1'b0;
      end else if (bounds_live) begin
        setup_watch <= bound_small;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ctrl_valid & ctrl_enable & ~accept & sequence_free & owed_free & slots_free & setup_free;
    end
  end

  // pulse the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_accepted <= 1'b0;
      patch_culled <= 1'b0;
    end else begin
      patch_accepted <= accept;
      patch_culled <= patch_accepted & cull;
    end
  end

  // count the live patches until their last beat is in the point FIFO
  // The count takes the registered accept and cull, because patch_valid arrives late in the cycle.
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'd0, patch_accepted} - {3'd0, patch_culled} - {3'd0, patch_done};
    end
  end

  assign patch_busy = accept | patch_accepted | (in_flight != '0);

endmodule
