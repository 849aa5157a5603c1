// Core side of the register port

module tess_core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pin_rst_n,
  input  logic         apb_side_rst_n,
  input  logic         test_enable,
  input  logic [1:0]   ctrl_word,
  input  logic         ctrl_toggle,
  input  logic         snap_req,
  input  logic         idle,
  input  logic         patch_accepted,
  input  logic         patch_culled,
  input  logic [2:0]   point_count,
  input  logic         tri_sent,
  output logic         ctrl_enable,
  output logic         ctrl_cw,
  output logic         ctrl_valid,
  output logic         core_wait,
  output logic         core_idle,
  output logic         snap_ack,
  output logic [127:0] snap_word
);

  logic        toggle_sync;
  logic        toggle_delayed;
  logic        pin_running;
  logic        apb_running;
  logic        take;
  logic        listening;
  logic        req_sync;
  logic [31:0] patches;
  logic [31:0] culled;
  logic [31:0] points;
  logic [31:0] tris;

  // synchronize the APB requests
  tess_sync #(
    .WIDTH (2)
  ) request_sync (
    .clk      (clk),
    .data_in  ({ctrl_toggle, snap_req}),
    .data_out ({toggle_sync, req_sync})
  );

  // Synchronize the APB reset, as the pin and as the APB side's own reset. The pin is low from
  // power-up, so its view is known while the core reset acts, while the APB side's view is unknown
  // until that side's reset has acted. The pin takes two more stages, so that after a release the pin
  // never reads high before the APB side's view has seen that side's reset.
  tess_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) pin_sync (
    .clk      (clk),
    .data_in  (apb_pin_rst_n),
    .data_out (pin_running)
  );

  tess_sync #(
    .WIDTH (1)
  ) side_sync (
    .clk      (clk),
    .data_in  (apb_side_rst_n),
    .data_out (apb_running)
  );

  // detect a toggle edge
  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_sync;
  end

  assign take = toggle_sync ^ toggle_delayed;

  // Listen to the APB side once the core has a word, or after a core reset once the pin reads high,
  // when that side's reset has acted. While the core waits the APB side repeats its toggle, so one
  // missed during a pulse of the pin is sent again.
  assign listening = ctrl_valid | pin_running;

  // Take the control word. While the APB side is in reset the core holds CTRL's reset value, so it
  // never takes a word that the APB side sent before its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid  <= 1'b0;
      core_wait   <= 1'b1;
      ctrl_enable <= 1'b0;
      ctrl_cw     <= 1'b0;
    end else if (listening && !apb_running) begin
      ctrl_valid  <= 1'b1;
      core_wait   <= 1'b0;
      ctrl_enable <= 1'b1;
      ctrl_cw     <= 1'b0;
    end else if (listening && take) begin
      ctrl_valid  <= 1'b1;
      core_wait   <= 1'b0;
      ctrl_enable <= ctrl_word[0];
      ctrl_cw     <= ctrl_word[1];
    end
  end

  // register the idle flag for the APB side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b1;
    end else begin
      core_idle <= idle;
    end
  end

  // Register the events before counting. The point count comes from point_ready at the east
  // port, and its input budget leaves no room for a 32-bit add behind it. The cull is counted
  // from patch_culled as it stands, since that register is already one edge behind
  // patch_accepted. A culled patch then reaches PATCHES and CULLED at the same edge, and every
  // snapshot holds it in both counters or in neither.
  logic       accepted_event;
  logic [2:0] point_event;
  logic       tri_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      point_event    <= '0;
      tri_event      <= 1'b0;
    end else begin
      accepted_event <= patch_accepted;
      point_event    <= point_count;
      tri_event      <= tri_sent;
    end
  end

  // Clock the patch and cull counters only when they clear or count
  logic count_clk;

  tess_clock_gate count_gate (
    .clk         (clk),
    .enable      (!rst_n || accepted_event || patch_culled),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      patches <= '0;
      culled  <= '0;
    end else begin
      if (accepted_event) begin
        patches <= patches + 32'd1;
      end
      if (patch_culled) begin
        culled <= culled + 32'd1;
      end
    end
  end

  // count points and triangles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points <= '0;
      tris   <= '0;
    end else begin
      points <= points + {29'd0, point_event};
      if (tri_event) begin
        tris <= tris + 32'd1;
      end
    end
  end

  // The acknowledge and the held word ignore the core reset. A reset then never cuts an
  // acknowledge short or reloads the word while the APB side may be capturing it, and a
  // request is answered even while the core is held in reset.
  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
  end

  // copy the counters on a new request
  logic snap_clk;

  tess_clock_gate snap_gate (
    .clk         (clk),
    .enable      (req_sync && !snap_ack),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_word <= {tris, points, culled, patches};
  end

endmodule
