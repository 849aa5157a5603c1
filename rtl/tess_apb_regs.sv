// APB register port

module tess_apb_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  // Only CTRL bits 1:0 are writable.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [1:0]   ctrl_word,
  output logic         ctrl_toggle,
  output logic         snap_req,
  input  logic         core_wait,
  input  logic         core_idle,
  input  logic         snap_ack,
  input  logic [127:0] snap_word
);

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_SNAP    = 12'h008;
  localparam logic [11:0] ADDR_PATCHES = 12'h010;
  localparam logic [11:0] ADDR_CULLED  = 12'h014;
  localparam logic [11:0] ADDR_POINTS  = 12'h018;
  localparam logic [11:0] ADDR_TRIS    = 12'h01C;
  localparam logic [11:0] ADDR_ID      = 12'h020;

  localparam logic [31:0] ID_VALUE = {16'h7E55, 8'(LANES), 8'h01};

  logic        ready_register;
  logic        core_wait_sync;
  logic        core_idle_sync;
  logic        snap_ack_sync;
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_next;
  logic        started;
  logic [1:0]  repeat_count;
  logic        repeat_due;
  logic        toggle_event;
  logic        snap_busy;
  logic        snap_live;
  logic        snap_release;
  logic        snap_start;
  logic        snap_launch;
  logic        snap_capture;
  logic        snap_done;
  logic [31:0] patches;
  logic [31:0] culled;
  logic [31:0] points;
  logic [31:0] tris;
  logic [31:0] read_data;
  logic        mapped;
  logic        counter;
  logic        read_wait;
  logic        respond;
  logic        write_done;
  logic        ctrl_write;
  logic        snap_write;

  // synchronize the core flags
  tess_sync #(
    .WIDTH (3)
  ) status_sync (
    .clk      (clk),
    .data_in  ({core_wait, core_idle, snap_ack}),
    .data_out ({core_wait_sync, core_idle_sync, snap_ack_sync})
  );

  // decode the address
  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    counter   = 1'b0;
    case (apb_paddr)
      ADDR_CTRL: begin
        read_data = {30'd0, ctrl};
      end
      ADDR_STATUS: begin
        read_data = {29'd0, snap_busy, core_wait_sync, core_idle_sync};
      end
      ADDR_SNAP: begin
        read_data = '0;
      end
      ADDR_PATCHES: begin
        read_data = patches;
        counter   = 1'b1;
      end
      ADDR_CULLED: begin
        read_data = culled;
        counter   = 1'b1;
      end
      ADDR_POINTS: begin
        read_data = points;
        counter   = 1'b1;
      end
      ADDR_TRIS: begin
        read_data = tris;
        counter   = 1'b1;
      end
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Answer from registers. The setup phase loads pready, so an access completes without a
  // wait state unless it reads a counter during a snapshot.
  assign read_wait = counter & ~apb_pwrite & snap_busy;
  assign respond   = apb_psel & ~ready_register & ~read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      ready_register <= respond;
      apb_pslverr <= respond & ~mapped;
      if (respond) begin
        apb_prdata <= apb_pwrite ? '0 : read_data;
      end
    end
  end

  // Gate the ready with the synchronized reset. It is then low in the cycle before the edge at which
  // the reset takes effect and at every edge in reset, so no access completes at that edge. In
  // test_mode the reset bypasses the synchronizer, and apb_rst_n gates the port directly.
  assign apb_pready = ready_register & rst_n;

  // apply writes as the access completes
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign ctrl_write = write_done & (apb_paddr == ADDR_CTRL);
  assign snap_write = write_done & (apb_paddr == ADDR_SNAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b01;
    end else if (ctrl_write) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // count four cycles while the core waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_count <= '0;
    end else if (core_wait_sync) begin
      repeat_count <= repeat_count + 2'd1;
    end else begin
      repeat_count <= '0;
    end
  end

  assign repeat_due = core_wait_sync & (repeat_count == 2'd3);

  // mark the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Toggle on a CTRL write, at the end of reset and while the core waits. The word is reset with the
  // toggle, so an edge that the reset of the toggle makes sends CTRL's reset value.
  assign toggle_event = ctrl_write | ~started | repeat_due;
  assign ctrl_next    = ctrl_write ? apb_pwdata[1:0] : ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_toggle <= 1'b0;
    end else if (toggle_event) begin
      ctrl_toggle <= ~ctrl_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_word <= 2'b01;
    end else if (toggle_event) begin
      ctrl_word <= ctrl_next;
    end
  end

  // Run the snapshot handshake. An abandoned snapshot clears busy at once, and its handshake
  // still runs to the end without a capture before the next request is raised.
  assign snap_start   = snap_write & ~snap_busy & ~core_wait_sync;
  assign snap_launch  = snap_busy & ~snap_live & ~snap_req & ~snap_release & ~snap_ack_sync
                        & ~core_wait_sync;
  assign snap_capture = snap_req & snap_ack_sync & snap_live & ~core_wait_sync;
  assign snap_done    = snap_release & ~snap_ack_sync & snap_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req     <= 1'b0;
      snap_release <= 1'b0;
    end else if (snap_req) begin
      if (snap_ack_sync) begin
        snap_req     <= 1'b0;
        snap_release <= 1'b1;
      end
    end else if (snap_release) begin
      if (!snap_ack_sync) begin
        snap_release <= 1'b0;
      end
    end else if (snap_launch) begin
      snap_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_busy <= 1'b0;
      snap_live <= 1'b0;
    end else if (core_wait_sync || snap_done) begin
      snap_busy <= 1'b0;
      snap_live <= 1'b0;
    end else if (snap_start) begin
      snap_busy <= 1'b1;
    end else if (snap_launch) begin
      snap_live <= 1'b1;
    end
  end

  // capture the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patches <= '0;
      culled  <= '0;
      points  <= '0;
      tris    <= '0;
    end else if (snap_capture) begin
      patches <= snap_word[31:0];
      culled  <= snap_word[63:32];
      points  <= snap_word[95:64];
      tris    <= snap_word[127:96];
    end
  end

endmodule
