// Factor buffer

module tess_factor_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_enable,
  input  logic             step_valid,
  input  logic [2:0]       step_slot,
  input  logic [6:0]       step_count,
  input  logic [23:0]      step_value,
  input  logic [15:0]      patch_id,
  input  logic [1:0]       patch_domain,
  input  logic [1:0]       patch_mode,
  input  logic             patch_accepted,
  input  logic             patch_live,
  input  logic             setup_ready,
  output logic             read_start,
  output logic             read_held,
  output logic             read_valid,
  output logic [5:0][6:0]  read_count,
  output logic [5:0][23:0] read_step,
  output logic [15:0]      read_patch_id,
  output logic [1:0]       read_domain,
  output logic [1:0]       read_mode
);

  logic              hold_clk;
  logic [31:0]       hold_half;
  logic [31:0]       step_half;
  logic [2:0]        write_word;
  logic              reading;
  logic              waiting;
  logic [2:0]        written;
  logic [6:0]        take_slot;
  logic [6:0]        write_slot;
  logic [6:0]        read_pointer;
  logic [6:0]        read_slot;
  logic [6:0]        address;
  logic [2:0]        macro_enable;
  logic [63:0]       write_data;
  logic [2:0][63:0]  read_data;
  logic [19:0]       patch_slots [128];
  logic [19:0]       slot_entry;

  assign step_half = {1'b0, step_value, step_count};

  // hold the even slot until its odd partner arrives
  tess_clock_gate hold_gate (
    .clk         (clk),
    .enable      (step_valid & ~step_slot[0]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_half <= step_half;
  end

  // Write word i with slots 2i and 2i + 1, words 2, 0 and 1 in that order. Read all three once ring
  // setup can take the patch, in the cycle after the last write unless the patch ahead is still
  // being set up. A write goes first, because the factor path can't wait.
  assign write_data = {step_half, hold_half};
  assign waiting = written != '0;
  assign reading = waiting & setup_ready & (write_word == '0);
  assign address = reading ? read_pointer : write_slot;
  assign read_start = reading;
  assign read_held = waiting & ~reading;

  for (genvar i = 0; i < 3; i++) begin : g_macro
    assign write_word[i] = step_valid & step_slot[0] & (step_slot[2:1] == i[1:0]);
    assign macro_enable[i] = write_word[i] | reading;

    tess_sram_128x64 macro (
      .clk         (clk),
      .test_mode   (test_mode),
      .test_enable (test_enable),
      .ce          (macro_enable[i]),
      .we          (write_word[i]),
      .addr        (address),
      .wdata       (write_data),
      .rdata       (read_data[i])
    );
  end

  // Slots are taken in the cycle after the accept, written and read in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      written <= '0;
      take_slot <= '0;
      write_slot <= '0;
      read_pointer <= '0;
    end else begin
      read_valid <= reading;
      written <= written + {2'd0, write_word[1]} - {2'd0, reading};
      if (patch_live) begin
        take_slot <= take_slot + 7'd1;
      end
      if (write_word[1]) begin
        write_slot <= write_slot + 7'd1;
      end
      if (reading) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_slot <= read_pointer;
    end
  end

  // Keep patch ID, domain and mode beside each slot. The row is written in the cycle after every
  // accept, and a culled patch leaves its row to the next patch.
  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic        slot_clk;
    logic [19:0] slot_row;

    tess_clock_gate slot_gate (
      .clk         (clk),
      .enable      (patch_accepted && take_slot == slot[6:0]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= {patch_id, patch_domain, patch_mode};
    end

    assign patch_slots[slot] = slot_row;
  end

  // Hand the read data over in the cycle after the read. Ring setup registers it together with
  // the first multiply, the macro leaving time for one.
  assign slot_entry = patch_slots[read_slot];

  for (genvar f = 0; f < 6; f++) begin : g_field
    assign read_count[f] = read_data[f / 2][32 * (f % 2) + 6 -: 7];
    assign read_step[f] = read_data[f / 2][32 * (f % 2) + 30 -: 24];
  end

  assign read_patch_id = slot_entry[19:4];
  assign read_domain = slot_entry[3:2];
  assign read_mode = slot_entry[1:0];

endmodule
