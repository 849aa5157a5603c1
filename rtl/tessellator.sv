// Tessellator slice top

module tessellator
  import tess_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                patch_valid,
  output logic                patch_ready,
  input  logic [255:0]        patch_data,

  output logic                point_valid,
  input  logic                point_ready,
  output logic [32*LANES-1:0] point_data,
  output logic [LANES-1:0]    point_mask,
  output logic                point_last,
  output logic [15:0]         point_patch_id,

  output logic                tri_valid,
  input  logic                tri_ready,
  output logic [63:0]         tri_data,
  output logic                tri_last,

  input  logic                apb_clk,
  input  logic                apb_rst_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  input  logic                scan_en,
  input  logic                test_mode,
  // Chains are stitched after placement; until then the inputs go nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  logic core_rst;
  logic apb_rst;
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // Resets
  tess_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst)
  );

  tess_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_rst)
  );

  // Registers and crossings
  logic [1:0] ctrl_word;
  logic ctrl_toggle;
  logic snap_req;
  logic snap_ack;
  logic [127:0] snap_word;
  logic core_wait;
  logic core_idle;
  logic ctrl_enable;
  logic ctrl_cw;
  logic ctrl_valid;
  logic patch_accepted;
  logic patch_culled;
  logic [2:0] point_count;
  logic tri_sent;
  logic front_idle;
  logic back_idle;

  tess_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .clk         (apb_clk),
    .rst_n       (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ctrl_word   (ctrl_word),
    .ctrl_toggle (ctrl_toggle),
    .snap_req    (snap_req),
    .core_wait   (core_wait),
    .core_idle   (core_idle),
    .snap_ack    (snap_ack),
    .snap_word   (snap_word)
  );

  tess_core_regs u_core_regs (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .apb_pin_rst_n  (apb_rst_n),
    .apb_side_rst_n (apb_rst),
    .test_enable    (test_enable),
    .ctrl_word      (ctrl_word),
    .ctrl_toggle    (ctrl_toggle),
    .snap_req       (snap_req),
    .idle           (front_idle & back_idle),
    .patch_accepted (patch_accepted),
    .patch_culled   (patch_culled),
    .point_count    (point_count),
    .tri_sent       (tri_sent),
    .ctrl_enable    (ctrl_enable),
    .ctrl_cw        (ctrl_cw),
    .ctrl_valid     (ctrl_valid),
    .core_wait      (core_wait),
    .core_idle      (core_idle),
    .snap_ack       (snap_ack),
    .snap_word      (snap_word)
  );

  // Patch input
  logic factor_valid;
  logic [2:0] factor_slot;
  logic [6:0] factor_count;
  logic slot_release;
  logic walker_held;
  logic buffer_held;
  logic port_held;
  logic patch_done;
  logic patch_live;
  logic patch_busy;
  logic slot_valid;
  logic [2:0] slot_index;
  logic [31:0] slot_bits;
  logic [1:0] slot_role;
  logic [1:0] patch_mode;
  logic [1:0] patch_domain;
  logic [15:0] patch_id;

  tess_patch_in u_patch_in (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .test_enable    (test_enable),
    .patch_valid    (patch_valid),
    .patch_ready    (patch_ready),
    .patch_data     (patch_data),
    .ctrl_valid     (ctrl_valid),
    .ctrl_enable    (ctrl_enable),
    .slot_release   (slot_release),
    .count_valid    (factor_valid),
    .count_slot     (factor_slot),
    .count_value    (factor_count),
    .walker_held    (walker_held),
    .buffer_held    (buffer_held),
    .port_held      (port_held),
    .patch_done     (patch_done),
    .patch_accepted (patch_accepted),
    .patch_culled   (patch_culled),
    .patch_live     (patch_live),
    .patch_busy     (patch_busy),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_bits      (slot_bits),
    .slot_role      (slot_role),
    .patch_mode     (patch_mode),
    .patch_domain   (patch_domain),
    .patch_id       (patch_id)
  );

  // Factor processing
  logic [22:0] factor_divisor;
  logic step_valid;
  logic [2:0] step_slot;
  logic [6:0] step_count;
  logic [23:0] step_value;

  tess_factor u_factor (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .test_enable (test_enable),
    .in_valid    (slot_valid),
    .in_slot     (slot_index),
    .in_bits     (slot_bits),
    .in_role     (slot_role),
    .in_mode     (patch_mode),
    .out_valid   (factor_valid),
    .out_slot    (factor_slot),
    .out_count   (factor_count),
    .out_divisor (factor_divisor)
  );

  tess_recip u_recip (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .test_enable (test_enable),
    .in_valid    (factor_valid),
    .in_slot     (factor_slot),
    .in_count    (factor_count),
    .in_divisor  (factor_divisor),
    .out_valid   (step_valid),
    .out_slot    (step_slot),
    .out_count   (step_count),
    .out_step    (step_value)
  );

  // Factor buffer
  logic factor_read_valid;
  logic [5:0][6:0] factor_read_count;
  logic [5:0][23:0] factor_read_step;
  logic [15:0] factor_read_patch_id;
  logic [1:0] factor_read_domain;
  logic setup_ready;
  logic factor_read_start;

  tess_factor_buffer u_factor_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .step_valid      (step_valid),
    .step_slot       (step_slot),
    .step_count      (step_count),
    .step_value      (step_value),
    .patch_id        (patch_id),
    .patch_domain    (patch_domain),
    .patch_mode      (patch_mode),
    .patch_accepted  (patch_accepted),
    .patch_live      (patch_live),
    .setup_ready     (setup_ready),
    .read_start      (factor_read_start),
    .read_held       (buffer_held),
    .read_valid      (factor_read_valid),
    .read_count      (factor_read_count),
    .read_step       (factor_read_step),
    .read_patch_id   (factor_read_patch_id),
    .read_domain     (factor_read_domain),
    // The partitioning mode is spent once the steps are computed.
    /* verilator lint_off PINCONNECTEMPTY */
    .read_mode       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );
  // Ring setup
  logic head_valid;
  logic head_pop;
  ring_info_t head_info;
  logic head_single;
  logic [5:0] head_beats_last;
  logic [8:0] head_points;
  logic [2:0][7:0] head_start;
  logic head_offset;
  logic [3:0][23:0] head_base_u;
  logic [3:0][23:0] head_base_v;
  logic [3:0][23:0] head_step;
  logic [3:0][1:0] head_step_u;
  logic [3:0][1:0] head_step_v;
  logic [3:0][1:0] head_corner_u;
  logic [3:0][1:0] head_corner_v;
  logic setup_busy;

  tess_ring_setup u_ring_setup (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_enable     (test_enable),
    .read_start      (factor_read_start),
    .setup_ready     (setup_ready),
    .read_valid      (factor_read_valid),
    .read_count      (factor_read_count),
    .read_step       (factor_read_step),
    .read_patch_id   (factor_read_patch_id),
    .read_domain     (factor_read_domain),
    .head_pop        (head_pop),
    .head_valid      (head_valid),
    .head_single     (head_single),
    .head_info       (head_info),
    .head_beats_last (head_beats_last),
    .head_points     (head_points),
    .head_start      (head_start),
    .head_offset     (head_offset),
    .head_base_u     (head_base_u),
    .head_base_v     (head_base_v),
    .head_step       (head_step),
    .head_step_u     (head_step_u),
    .head_step_v     (head_step_v),
    .head_corner_u   (head_corner_u),
    .head_corner_v   (head_corner_v),
    .setup_busy      (setup_busy)
  );

  // Walker
  logic ring_valid;
  logic [2:0] ring_slot;
  ring_info_t ring_info;
  logic wr_valid;
  logic [2:0] wr_slot;
  logic [8:0] wr_address;
  logic [32*LANES-1:0] wr_data;
  logic beat_valid;
  logic beat_ready;
  logic [32*LANES-1:0] beat_data;
  logic [LANES-1:0] beat_mask;
  logic beat_last;
  logic [15:0] beat_patch_id;
  logic beat_point;

  tess_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_enable     (test_enable),
    .head_valid      (head_valid),
    .head_single     (head_single),
    .head_info       (head_info),
    .head_beats_last (head_beats_last),
    .head_points     (head_points),
    .head_start      (head_start),
    .head_offset     (head_offset),
    .head_base_u     (head_base_u),
    .head_base_v     (head_base_v),
    .head_step       (head_step),
    .head_step_u     (head_step_u),
    .head_step_v     (head_step_v),
    .head_corner_u   (head_corner_u),
    .head_corner_v   (head_corner_v),
    .head_pop        (head_pop),
    .ring_valid      (ring_valid),
    .ring_slot       (ring_slot),
    .ring_info       (ring_info),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_address      (wr_address),
    .wr_data         (wr_data),
    .slot_release    (slot_release),
    .beat_ready      (beat_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_last       (beat_last),
    .beat_patch_id   (beat_patch_id),
    .beat_point      (beat_point),
    .held            (walker_held),
    .patch_done      (patch_done)
  );

  // Point port
  logic sent_valid;
  logic [4:0] sent_tag;

  tess_point_out #(
    .LANES (LANES),
    .DEPTH (4)
  ) u_point_out (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .test_enable    (test_enable),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .beat_last      (beat_last),
    .beat_patch_id  (beat_patch_id),
    .beat_tag       ({beat_point, wr_slot, wr_address[0]}),
    .upstream_busy  (patch_busy | setup_busy),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data),
    .point_mask     (point_mask),
    .point_last     (point_last),
    .point_patch_id (point_patch_id),
    .point_count    (point_count),
    .sent_valid     (sent_valid),
    .sent_tag       (sent_tag),
    .port_held      (port_held),
    .front_idle     (front_idle)
  );

  // Ring buffer
  logic record_ready_valid;
  logic [2:0] record_slot;
  ring_info_t stitch_record;
  logic record_take;
  logic [7:0][1:0][5:0] available;
  logic [4:0] points_sent;
  logic [1:0] rb_read_valid;
  logic [1:0][7:0] rb_read_address;
  logic [1:0][127:0] rb_read_data;

  tess_ring_buffer u_ring_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .test_enable  (test_enable),
    .ring_valid   (ring_valid),
    .ring_slot    (ring_slot),
    .ring_info    (ring_info),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_address   (wr_address),
    .wr_data      (wr_data),
    .record_valid (record_ready_valid),
    .record_slot  (record_slot),
    .record       (stitch_record),
    .record_take  (record_take),
    .sent_valid   (sent_valid),
    .sent_slot    (sent_tag[3:1]),
    .sent_macro   (sent_tag[0]),
    .sent_point   (sent_tag[4]),
    .available    (available),
    .points_sent  (points_sent),
    .read_valid   (rb_read_valid),
    .read_address (rb_read_address),
    .read_data    (rb_read_data)
  );

  // Stitcher
  logic cache_write_valid;
  logic cache_write_macro;
  logic [7:0] cache_write_address;
  logic [31:0] cache_write_data;
  logic cache_read_valid;
  logic cache_read_macro;
  logic [7:0] cache_read_address;
  logic [31:0] cache_read_data;
  logic tri_push;
  logic [63:0] tri_push_data;
  logic tri_push_last;
  logic [2:0] tri_free;
  logic tri_idle;

  tess_stitcher u_stitcher (
    .clk                 (core_clk),
    .rst_n               (core_rst),
    .test_enable         (test_enable),
    .ctrl_cw             (ctrl_cw),
    .record_valid        (record_ready_valid),
    .record_slot         (record_slot),
    .record              (stitch_record),
    .record_take         (record_take),
    .available           (available),
    .points_sent         (points_sent),
    .rb_read_valid       (rb_read_valid),
    .rb_read_address     (rb_read_address),
    .rb_read_data        (rb_read_data),
    .cache_write_valid   (cache_write_valid),
    .cache_write_macro   (cache_write_macro),
    .cache_write_address (cache_write_address),
    .cache_write_data    (cache_write_data),
    .cache_read_valid    (cache_read_valid),
    .cache_read_macro    (cache_read_macro),
    .cache_read_address  (cache_read_address),
    .cache_read_data     (cache_read_data),
    .slot_release        (slot_release),
    .tri_push            (tri_push),
    .tri_push_data       (tri_push_data),
    .tri_push_last       (tri_push_last),
    .tri_free            (tri_free),
    .tri_idle            (tri_idle),
    .back_idle           (back_idle)
  );

  // Index cache
  tess_index_cache u_index_cache (
    .clk           (core_clk),
    .rst_n         (core_rst),
    .test_mode     (test_mode),
    .test_enable   (test_enable),
    .write_valid   (cache_write_valid),
    .write_macro   (cache_write_macro),
    .write_address (cache_write_address),
    .write_data    (cache_write_data),
    .read_valid    (cache_read_valid),
    .read_macro    (cache_read_macro),
    .read_address  (cache_read_address),
    .read_data     (cache_read_data)
  );

  // Triangle port
  tess_tri_out u_tri_out (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .test_enable (test_enable),
    .push        (tri_push),
    .push_data   (tri_push_data),
    .push_last   (tri_push_last),
    .free        (tri_free),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_data    (tri_data),
    .tri_last    (tri_last),
    .tri_sent    (tri_sent),
    .idle        (tri_idle)
  );

endmodule
