// Operand stream
module mxu_stream #(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 start,
  input  logic [9:0]                           start_value_row,
  input  logic [7:0]                           start_bitmap_row,
  input  logic                                 start_group,
  input  logic [6:0]                           blocks,
  output logic                                 value_read,
  output logic [8:0]                           value_read_row,
  output logic                                 value_read_group,
  output logic                                 bitmap_read,
  output logic [6:0]                           bitmap_read_row,
  output logic                                 bitmap_read_group,
  output logic                                 row_range,
  input  logic [63:0]                          value_data,
  input  logic [63:0]                          bitmap_data,
  output logic [3:0]                           offer_ready,
  output logic [3:0][LANES-1:0]                offer_mask,
  output logic [3:0][LANES-1:0][7:0]           offer_value,
  input  logic [2:0]                           take
);

  localparam int MASK_DEPTH = 24;
  localparam int BUFFER_BYTES = 32;
  localparam int QUEUE_DEPTH = 8;
  localparam int UNPACK = 4;
  localparam int BUFFER_BITS = 8 * BUFFER_BYTES;
  localparam int WINDOW_BITS = 8 * LANES;

  // Tile registers
  logic                                        group;
  logic [6:0]                                  bitmap_left;
  logic [8:0]                                  bitmap_address;
  logic [10:0]                                 value_address;
  logic signed [13:0]                          value_ahead;

  assign value_read_group = group;
  assign bitmap_read_group = group;
  assign value_read_row = value_address[8:0];
  assign bitmap_read_row = bitmap_address[6:0];

  // Issue bitmap reads
  logic [1:0]                                  bitmap_issued;
  logic [4:0]                                  mask_count;
  logic [4:0]                                  mask_limit;

  always_comb begin
    case (bitmap_issued)
      2'b00:   mask_limit = 5'd16;
      2'b11:   mask_limit = 5'd0;
      default: mask_limit = 5'd8;
    endcase
  end

  assign bitmap_read = (bitmap_left != 7'd0) && (mask_count <= mask_limit);

  // Issue value reads
  logic [1:0]                                  value_issued;
  logic [5:0]                                  buffer_count;
  logic [5:0]                                  buffer_limit;

  always_comb begin
    case (value_issued)
      2'b00:   buffer_limit = 6'd24;
      2'b11:   buffer_limit = 6'd8;
      default: buffer_limit = 6'd16;
    endcase
  end

  assign value_read = (value_ahead > 14'sd0) && (buffer_count <= buffer_limit);

  assign row_range = (bitmap_read && (bitmap_address[8:7] != 2'd0)) || (value_read && (value_address[10:9] != 2'd0));

  // Register read data
  logic [63:0]                                 bitmap_row;
  logic [63:0]                                 value_row;
  logic                                        bitmap_arrived;
  logic                                        row_arrived;

  assign bitmap_arrived = bitmap_issued[1];
  assign row_arrived = value_issued[1];

  always_ff @(posedge clk) begin
    if (bitmap_issued[0]) begin
      bitmap_row <= bitmap_data;
    end
    if (value_issued[0]) begin
      value_row <= value_data;
    end
  end

  // Split the bitmap row into masks
  logic [7:0][LANES-1:0]                       row_mask;
  logic [7:0][3:0]                             row_weight;
  logic [6:0]                                  row_total;

  always_comb begin
    row_total = '0;
    for (int k = 0; k < 8; k++) begin
      row_mask[k] = bitmap_row[8*k +: LANES];
      row_weight[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        row_weight[k] = row_weight[k] + 4'(row_mask[k][l]);
      end
      row_total = row_total + 7'(row_weight[k]);
    end
  end

  // Keep masks in a circular FIFO of three banks
  // A bitmap row always brings eight masks, so the tail stays on a bank
  // boundary and a row is written into one whole bank.
  logic [MASK_DEPTH-1:0][LANES-1:0]            mask_store;
  logic [MASK_DEPTH-1:0][3:0]                  weight_store;
  logic [MASK_DEPTH-1:0]                       mask_head;
  logic [2:0]                                  mask_bank;
  logic [2:0]                                  unpack;

  for (genvar b = 0; b < 3; b++) begin : g_mask_bank
    logic                  bank_clk;
    logic [7:0][LANES-1:0] bank_mask;
    logic [7:0][3:0]       bank_weight;

    mxu_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bitmap_arrived & mask_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_mask <= row_mask;
      bank_weight <= row_weight;
    end

    assign mask_store[8*b +: 8] = bank_mask;
    assign weight_store[8*b +: 8] = bank_weight;
  end

  // Read the four head masks
  logic [UNPACK-1:0][LANES-1:0]                head_mask;
  logic [UNPACK-1:0][3:0]                      head_weight;

  always_comb begin
    for (int j = 0; j < UNPACK; j++) begin
      head_mask[j] = '0;
      head_weight[j] = '0;
      for (int e = 0; e < MASK_DEPTH; e++) begin
        if (mask_head[(e + MASK_DEPTH - j) % MASK_DEPTH]) begin
          head_mask[j] = head_mask[j] | mask_store[e];
          head_weight[j] = head_weight[j] | weight_store[e];
        end
      end
    end
  end

  // Count what can be unpacked
  logic [3:0]                                  queue_count;
  logic [2:0]                                  queue_head;
  logic [5:0]                                  available;
  logic [UNPACK:0][5:0]                        reach;
  logic [UNPACK:1]                             fits;
  logic [5:0]                                  used;

  assign available = buffer_count + (row_arrived ? 6'd8 : 6'd0);
  assign reach[0] = '0;
  assign reach[1] = 6'(head_weight[0]);
  assign reach[2] = 6'(head_weight[0]) + 6'(head_weight[1]);
  assign reach[3] = reach[2] + 6'(head_weight[2]);
  assign reach[4] = reach[2] + 6'(head_weight[2]) + 6'(head_weight[3]);

  always_comb begin
    for (int k = 1; k <= UNPACK; k++) begin
      fits[k] = (reach[k] <= available) && (5'(k) <= mask_count) && (4'(k) + queue_count <= 4'(QUEUE_DEPTH));
    end
    unpack = 3'(fits[1]) + 3'(fits[2]) + 3'(fits[3]) + 3'(fits[4]);
    used = reach[0];
    for (int k = 1; k <= UNPACK; k++) begin
      if (fits[k]) begin
        used = reach[k];
      end
    end
  end

  // Line up the available bytes: the buffer, then the arriving row
  // The buffer is kept aligned to its oldest byte, so the unpack reads it
  // without a rotator and the shift by the bytes used is done on update.
  logic [BUFFER_BYTES-1:0][7:0]                buffer;
  logic [7:0][7:0]                             row_bytes;
  logic [7:0][7:0]                             row_rotated;
  logic [BUFFER_BYTES-1:0][7:0]                aligned;

  assign row_bytes = value_row;

  always_comb begin
    logic [2:0] rotate;
    for (int q = 0; q < 8; q++) begin
      rotate = 3'(q) - buffer_count[2:0];
      row_rotated[q] = row_bytes[rotate];
    end
    for (int k = 0; k < BUFFER_BYTES; k++) begin
      aligned[k] = (6'(k) < buffer_count) ? buffer[k] : row_rotated[k % 8];
    end
  end

  // Unpack the head positions
  logic [UNPACK-1:0][LANES-1:0]                unpack_mask;
  logic [UNPACK-1:0][LANES-1:0][7:0]           unpack_value;

  logic [BUFFER_BITS-1:0]                      aligned_bits;

  assign aligned_bits = aligned;

  always_comb begin
    logic [LANES-1:0][7:0]  window;
    logic [2:0]             index;
    for (int j = 0; j < UNPACK; j++) begin
      unpack_mask[j] = head_mask[j];
      window = WINDOW_BITS'(aligned_bits >> {reach[j][4:0], 3'b000});
      index = '0;
      for (int l = 0; l < LANES; l++) begin
        unpack_value[j][l] = head_mask[j][l] ? window[index] : 8'd0;
        index = index + 3'(head_mask[j][l]);
      end
    end
  end

  // Drop the used bytes from the byte buffer
  logic                                        buffer_clk;
  logic [BUFFER_BITS-1:0]                      buffer_next;

  assign buffer_next = aligned_bits >> {used, 3'b000};

  mxu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (row_arrived | (unpack != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= buffer_next;
  end

  // Move the FIFO head
  logic [MASK_DEPTH-1:0]                       mask_head_next;

  always_comb begin
    for (int e = 0; e < MASK_DEPTH; e++) begin
      mask_head_next[e] = 1'b0;
      for (int u = 0; u <= UNPACK; u++) begin
        if (int'(unpack) == u) begin
          mask_head_next[e] = mask_head[(e + MASK_DEPTH - u) % MASK_DEPTH];
        end
      end
    end
  end

  // Write unpacked positions behind the queue
  // Every unpacked position is written, including those that the window
  // takes at once; taking only moves the head past them.
  logic [QUEUE_DEPTH-1:0][LANES-1:0]           queue_mask;
  logic [QUEUE_DEPTH-1:0][LANES-1:0][7:0]      queue_value;
  logic [2:0]                                  queue_tail;

  assign queue_tail = queue_head + queue_count[2:0];

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                  entry_clk;
    logic [2:0]            position;
    logic [LANES-1:0]      entry_mask;
    logic [LANES-1:0][7:0] entry_value;

    assign position = 3'(q) - queue_tail;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (position < unpack),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_mask <= unpack_mask[position[1:0]];
      entry_value <= unpack_value[position[1:0]];
    end

    assign queue_mask[q] = entry_mask;
    assign queue_value[q] = entry_value;
  end

  // Offer queue entries, then this cycle's positions
  always_comb begin
    logic [2:0] entry;
    int         fresh;
    for (int i = 0; i < UNPACK; i++) begin
      entry = queue_head + 3'(i);
      fresh = i - int'(queue_count);
      offer_mask[i] = queue_mask[entry];
      offer_value[i] = queue_value[entry];
      for (int j = 0; j < UNPACK; j++) begin
        if (fresh == j) begin
          offer_mask[i] = unpack_mask[j];
          offer_value[i] = unpack_value[j];
        end
      end
    end
    for (int i = 0; i < UNPACK; i++) begin
      offer_ready[i] = int'(queue_count) > i;
      for (int k = 1; k <= UNPACK; k++) begin
        if (int'(queue_count) + k > i) begin
          offer_ready[i] = offer_ready[i] | fits[k];
        end
      end
    end
  end

  // Update the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      group <= 1'b0;
      bitmap_left <= '0;
      bitmap_address <= '0;
      value_address <= '0;
      value_ahead <= '0;
      bitmap_issued <= '0;
      value_issued <= '0;
      mask_count <= '0;
      mask_head <= MASK_DEPTH'(1);
      mask_bank <= 3'b001;
      buffer_count <= '0;
      queue_count <= '0;
      queue_head <= '0;
    end else if (start) begin
      group <= start_group;
      bitmap_left <= blocks;
      bitmap_address <= {1'b0, start_bitmap_row};
      value_address <= {1'b0, start_value_row};
      value_ahead <= '0;
      bitmap_issued <= '0;
      value_issued <= '0;
      mask_count <= '0;
      mask_head <= MASK_DEPTH'(1);
      mask_bank <= 3'b001;
      buffer_count <= '0;
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      bitmap_issued <= {bitmap_issued[0], bitmap_read};
      value_issued <= {value_issued[0], value_read};
      if (bitmap_read) begin
        bitmap_left <= bitmap_left - 7'd1;
        bitmap_address <= bitmap_address + 9'd1;
      end
      if (value_read) begin
        value_address <= value_address + 11'd1;
      end
      value_ahead <= value_ahead + (bitmap_arrived ? 14'(row_total) : 14'sd0) - (value_read ? 14'sd8 : 14'sd0);
      mask_count <= mask_count - 5'(unpack) + (bitmap_arrived ? 5'd8 : 5'd0);
      mask_head <= mask_head_next;
      if (bitmap_arrived) begin
        mask_bank <= {mask_bank[1:0], mask_bank[2]};
      end
      buffer_count <= available - used;
      queue_count <= queue_count + 4'(unpack) - 4'(take);
      queue_head <= queue_head + take;
    end
  end

endmodule
