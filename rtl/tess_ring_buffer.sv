// Ring buffer

module tess_ring_buffer
  import tess_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_enable,

  input  logic                  ring_valid,
  input  logic [2:0]            ring_slot,
  input  ring_info_t            ring_info,

  input  logic                  wr_valid,
  input  logic [2:0]            wr_slot,
  input  logic [8:0]            wr_address,
  input  logic [127:0]          wr_data,

  output logic                  record_valid,
  output logic [2:0]            record_slot,
  output ring_info_t            record,
  input  logic                  record_take,

  input  logic                  sent_valid,
  input  logic [2:0]            sent_slot,
  input  logic                  sent_macro,
  input  logic                  sent_point,

  output logic [7:0][1:0][5:0]  available,
  output logic [4:0]            points_sent,

  input  logic [1:0]            read_valid,
  input  logic [1:0][7:0]       read_address,
  output logic [1:0][127:0]     read_data
);

  ring_info_t [RING_SLOTS-1:0] records;
  logic [RING_SLOTS-1:0] record_full;
  logic [RING_SLOTS-1:0] record_clk;
  logic [2:0] take_pointer;
  logic [1:0] macro_write;
  logic [1:0][2:0] macro_write_slot;

  // ring records, taken in slot order
  for (genvar s = 0; s < RING_SLOTS; s++) begin : slot
    tess_clock_gate gate (
      .clk         (clk),
      .enable      (ring_valid && ring_slot == 3'(s)),
      .test_enable (test_enable),
      .gated_clk   (record_clk[s])
    );

    ring_info_t stored;

    always_ff @(posedge record_clk[s]) begin
      stored <= ring_info;
    end

    assign records[s] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_full[s] <= 1'b0;
      end else if (ring_valid && ring_slot == 3'(s)) begin
        record_full[s] <= 1'b1;
      end else if (record_take && take_pointer == 3'(s)) begin
        record_full[s] <= 1'b0;
      end
    end

    // count words written in each macro and beats sent at the point port, restarted by a new ring
    for (genvar m = 0; m < 2; m++) begin : count
      logic restart;
      logic [5:0] written;
      logic [5:0] sent;
      logic [5:0] written_next;
      logic [5:0] sent_next;
      logic write_here;
      logic send_here;

      assign restart = ring_valid && ring_slot == 3'(s);
      assign write_here = macro_write[m] && macro_write_slot[m] == 3'(s);
      assign send_here = sent_valid && !sent_point && sent_slot == 3'(s) && sent_macro == 1'(m);
      assign written_next = (restart ? 6'd0 : written) + 6'(write_here);
      assign sent_next = (restart ? 6'd0 : sent) + 6'(send_here);

      // Clock the counts only when they clear, restart or count. Without an event both counts hold,
      // and available already holds the lower of them.
      logic count_clk;

      tess_clock_gate count_gate (
        .clk         (clk),
        .enable      (!rst_n || restart || write_here || send_here),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      // A word is available once it is in the macro and its beat has left the point port. The write
      // holding register can keep a word past the port, so either count can lead.
      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          written <= '0;
          sent <= '0;
          available[s][m] <= '0;
        end else begin
          written <= written_next;
          sent <= sent_next;
          available[s][m] <= written_next < sent_next ? written_next : sent_next;
        end
      end
    end
  end

  assign record_valid = record_full[take_pointer];
  assign record_slot = take_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= '0;
    end else if (record_take) begin
      take_pointer <= take_pointer + 1'b1;
    end
  end

  // The record's multiplexer takes its select from four clones of the take pointer, each for a
  // quarter of the bits, to keep the fanout of each down. Each clone counts from its own output,
  // which keeps synthesis from merging the copies.
  localparam int RECORD_BITS = $bits(ring_info_t);
  localparam int CLONES = 4;

  logic [CLONES-1:0][2:0] take_clone;
  logic [RECORD_BITS-1:0] record_bits;

  for (genvar c = 0; c < CLONES; c++) begin : clone
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_clone[c] <= '0;
      end else if (record_take) begin
        take_clone[c] <= take_clone[c] + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < RECORD_BITS; b++) begin : record_bit
    logic [RING_SLOTS-1:0] column;

    for (genvar s = 0; s < RING_SLOTS; s++) begin : column_bit
      assign column[s] = records[s][b];
    end

    assign record_bits[b] = column[take_clone[b * CLONES / RECORD_BITS]];
  end

  assign record = ring_info_t'(record_bits);

  // count the single-point centres that have left the point port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_sent <= '0;
    end else begin
      points_sent <= points_sent + 5'(sent_valid && sent_point);
    end
  end

  // Consecutive words alternate between the macros and the stitcher never reads one macro in two
  // consecutive cycles, so a word that meets a read waits one cycle in its macro's holding register
  // and is written in the next.
  for (genvar m = 0; m < 2; m++) begin : macro
    logic incoming;
    logic park;
    logic waiting;
    logic [7:0] parked_address;
    logic [2:0] parked_slot;
    logic [127:0] parked_data;
    logic [7:0] write_address;
    logic [127:0] write_data;
    logic [127:0] macro_data;
    logic read_taken;
    logic data_clk;

    assign incoming = wr_valid && wr_address[0] == 1'(m);

    // the stitcher's read wins, a write waits in the holding register
    assign park = incoming && read_valid[m];
    assign macro_write[m] = !read_valid[m] && (waiting || incoming);
    assign write_address = waiting ? parked_address : wr_address[8:1];
    assign write_data = waiting ? parked_data : wr_data;
    assign macro_write_slot[m] = waiting ? parked_slot : wr_slot;

    // The holding register's flops lie on both sides of the macro, so the clock-tree stage splits
    // this gate in two by side before the tree is built, to keep the slew at their clock pins down.
    logic park_clk;

    tess_clock_gate park_gate (
      .clk         (clk),
      .enable      (park),
      .test_enable (test_enable),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      parked_address <= wr_address[8:1];
      parked_slot <= wr_slot;
      parked_data <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
      end else begin
        waiting <= park;
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(waiting && (incoming || read_valid[m])));
      end
    end


    tess_sram_256x128 ram (
      .clk         (clk),
      .test_mode   (test_mode),
      .test_enable (test_enable),
      .ce          (read_valid[m] || macro_write[m]),
      .we          (!read_valid[m]),
      .addr        (read_valid[m] ? read_address[m] : write_address),
      .wdata       (write_data),
      .rdata       (macro_data)
    );

    // register the read data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_taken <= 1'b0;
      end else begin
        read_taken <= read_valid[m];
      end
    end

    tess_clock_gate data_gate (
      .clk         (clk),
      .enable      (read_taken),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    logic [127:0] held_data;

    always_ff @(posedge data_clk) begin
      held_data <= macro_data;
    end

    assign read_data[m] = held_data;

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_valid[m] && read_taken));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ring_valid && record_full[ring_slot]));
      for (int c = 0; c < CLONES; c++) begin
        assert (take_clone[c] == take_pointer);
      end
    end
  end

endmodule
