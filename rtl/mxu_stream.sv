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
  output logic [7:0]                           queue_first,
  output logic [7:0][LANES-1:0][7:0]           queue_value,
  input  logic [4:0]                           take
);

  localparam int MASK_DEPTH = 24;
  localparam int QUEUE_DEPTH = 8;
  localparam int UNPACK = 4;
  localparam int RING_ROWS = 4;

  // Tile registers
  logic                                        group;
  logic [6:0]                                  bitmap_left;
  logic [8:0]                                  bitmap_address;
  logic [10:0]                                 value_address;
  logic signed [13:0]                          value_ahead;
  logic [9:0]                                  positions_left;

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
  // Byte counts are kept modulo 128, which is safe because the ring never
  // holds more than 32 bytes.
  logic [1:0]                                  value_issued;
  logic [6:0]                                  ring_end;
  logic [6:0]                                  consumed;
  logic [6:0]                                  buffered;
  logic [6:0]                                  buffer_limit;

  assign buffered = ring_end - consumed - (value_issued[1] ? 7'd8 : 7'd0);

  always_comb begin
    case (value_issued)
      2'b00:   buffer_limit = 7'd24;
      2'b11:   buffer_limit = 7'd8;
      default: buffer_limit = 7'd16;
    endcase
  end

  assign value_read = (value_ahead > 14'sd0) && (buffered <= buffer_limit);

  assign row_range = (bitmap_read && (bitmap_address[8:7] != 2'd0)) || (value_read && (value_address[10:9] != 2'd0));

  // Register bitmap rows
  logic [63:0]                                 bitmap_row;
  logic                                        bitmap_arrived;

  assign bitmap_arrived = bitmap_issued[1];

  always_ff @(posedge clk) begin
    if (bitmap_issued[0]) begin
      bitmap_row <= bitmap_data;
    end
  end

  // Write value rows into the byte ring
  // The ring row written at the arrival edge serves as the read data
  // register, so the row is never copied.
  logic [RING_ROWS-1:0]                        ring_write;
  logic [RING_ROWS-1:0][7:0][7:0]              ring;

  for (genvar r = 0; r < RING_ROWS; r++) begin : g_ring
    logic            ring_clk;
    logic [7:0][7:0] ring_row;

    mxu_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (value_issued[0] & ring_write[r]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_row <= value_data;
    end

    assign ring[r] = ring_row;
  end

  // Split the bitmap row into masks and byte ends
  // Each mask is stored with the byte count of the stream up to and
  // including its position.
  logic [7:0][LANES-1:0]                       row_mask;
  logic [7:0][3:0]                             row_weight;
  logic [7:0][6:0]                             row_prefix;
  logic [7:0][6:0]                             row_end;
  logic [6:0]                                  known_end;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_mask[k] = bitmap_row[8*k +: LANES];
      row_weight[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        row_weight[k] = row_weight[k] + 4'(row_mask[k][l]);
      end
    end
    row_prefix[0] = 7'(row_weight[0]);
    row_prefix[1] = 7'(row_weight[0]) + 7'(row_weight[1]);
    row_prefix[2] = row_prefix[1] + 7'(row_weight[2]);
    row_prefix[3] = row_prefix[1] + (7'(row_weight[2]) + 7'(row_weight[3]));
    row_prefix[4] = row_prefix[3] + 7'(row_weight[4]);
    row_prefix[5] = row_prefix[3] + (7'(row_weight[4]) + 7'(row_weight[5]));
    row_prefix[6] = row_prefix[3] + (7'(row_weight[4]) + 7'(row_weight[5]) + 7'(row_weight[6]));
    row_prefix[7] = row_prefix[3] + (7'(row_weight[4]) + 7'(row_weight[5]) + (7'(row_weight[6]) + 7'(row_weight[7])));
    for (int k = 0; k < 8; k++) begin
      row_end[k] = known_end + row_prefix[k];
    end
  end

  // Keep masks in a circular FIFO of three banks
  logic [MASK_DEPTH-1:0][LANES-1:0]            mask_store;
  logic [MASK_DEPTH-1:0][6:0]                  end_store;
  logic [2:0]                                  mask_bank;

  for (genvar b = 0; b < 3; b++) begin : g_mask_bank
    logic                  bank_clk;
    logic [7:0][LANES-1:0] bank_mask;
    logic [7:0][6:0]       bank_end;

    mxu_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bitmap_arrived & mask_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_mask <= row_mask;
      bank_end <= row_end;
    end

    assign mask_store[8*b +: 8] = bank_mask;
    assign end_store[8*b +: 8] = bank_end;
  end

  // Read the head positions, one per way
  // Position n sits in FIFO entry n mod 24 and queue entry n mod 8, so the
  // head position of way n mod 4 only ever reads six FIFO entries and
  // writes two queue entries.
  logic [MASK_DEPTH-1:0]                       head_window;
  logic [UNPACK-1:0]                           head_way;
  logic [UNPACK-1:0][LANES-1:0]                way_mask;
  logic [UNPACK-1:0][6:0]                      way_end;
  logic [UNPACK-1:0]                           way_upper;

  always_comb begin
    for (int b = 0; b < UNPACK; b++) begin
      way_mask[b] = '0;
      way_end[b] = '0;
      way_upper[b] = 1'b0;
      for (int e = b; e < MASK_DEPTH; e += UNPACK) begin
        if (head_window[e]) begin
          way_mask[b] = way_mask[b] | mask_store[e];
          way_end[b] = way_end[b] | end_store[e];
          way_upper[b] = way_upper[b] | ((e % 8) >= 4);
        end
      end
    end
  end

  // Count what can be unpacked
  // Head position k belongs to way (first + k) mod 4. A position fits when
  // its byte end is not past the end of the ring.
  logic [UNPACK-1:0]                           way_fits;
  logic [UNPACK-1:0]                           fits;
  logic [UNPACK-1:0]                           way_unpack;
  logic [UNPACK:0]                             unpack;
  logic [3:0]                                  queue_count;

  always_comb begin
    for (int b = 0; b < UNPACK; b++) begin
      way_fits[b] = 7'(ring_end - way_end[b]) < 7'd64;
    end
    fits = '0;
    for (int k = 0; k < UNPACK; k++) begin
      for (int b = 0; b < UNPACK; b++) begin
        if (head_way[b]) begin
          fits[k] = way_fits[(b + k) % UNPACK];
        end
      end
      fits[k] = fits[k] && (5'(k) < mask_count) && (10'(k) < positions_left) && (4'(k) + queue_count < 4'(QUEUE_DEPTH));
      if (k > 0) begin
        fits[k] = fits[k] & fits[k-1];
      end
    end
    unpack[0] = ~fits[0];
    for (int k = 1; k < UNPACK; k++) begin
      unpack[k] = fits[k-1] & ~fits[k];
    end
    unpack[UNPACK] = fits[UNPACK-1];
    way_unpack = '0;
    for (int b = 0; b < UNPACK; b++) begin
      for (int k = 0; k < UNPACK; k++) begin
        if (head_way[(b + UNPACK - k) % UNPACK]) begin
          way_unpack[b] = fits[k];
        end
      end
    end
  end

  // Unpack the head positions
  // A position's bytes start where the previous position's end, and the
  // oldest position's at the consumed count.
  logic [UNPACK-1:0][LANES-1:0][7:0]           way_value;

  always_comb begin
    logic [4:0]        first_byte;
    logic [1:0]        row;
    logic [15:0][7:0]  pair;
    logic [3:0]        index;
    for (int b = 0; b < UNPACK; b++) begin
      first_byte = head_way[b] ? consumed[4:0] : way_end[(b + UNPACK - 1) % UNPACK][4:0];
      row = first_byte[4:3];
      pair = {ring[row + 2'd1], ring[row]};
      index = {1'b0, first_byte[2:0]};
      for (int l = 0; l < LANES; l++) begin
        way_value[b][l] = way_mask[b][l] ? pair[index] : 8'd0;
        index = index + 4'(way_mask[b][l]);
      end
    end
  end

  // Write unpacked positions into the queue
  logic [QUEUE_DEPTH-1:0][LANES-1:0]           queue_mask;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                  entry_clk;
    logic [LANES-1:0]      entry_mask;
    logic [LANES-1:0][7:0] entry_value;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (way_unpack[q % UNPACK] & (way_upper[q % UNPACK] == (q >= UNPACK))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_mask <= way_mask[q % UNPACK];
      entry_value <= way_value[q % UNPACK];
    end

    assign queue_mask[q] = entry_mask;
    assign queue_value[q] = entry_value;
  end

  // Offer the queue head
  always_comb begin
    for (int i = 0; i < UNPACK; i++) begin
      offer_mask[i] = '0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_first[q]) begin
          offer_mask[i] = offer_mask[i] | queue_mask[(q + i) % QUEUE_DEPTH];
        end
      end
    end
  end

  // Prepare the queue for every take
  logic [3:0]                                  queue_grown;
  logic [UNPACK:0][3:0]                        count_by;
  logic [UNPACK:0][3:0]                        ready_by;
  logic [UNPACK:0][7:0]                        first_by;

  always_comb begin
    queue_grown = queue_count;
    for (int k = 1; k <= UNPACK; k++) begin
      if (unpack[k]) begin
        queue_grown = queue_count + 4'(k);
      end
    end
    for (int t = 0; t <= UNPACK; t++) begin
      count_by[t] = queue_grown - 4'(t);
      for (int i = 0; i < UNPACK; i++) begin
        ready_by[t][i] = count_by[t] > 4'(i);
      end
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        first_by[t][(q + t) % QUEUE_DEPTH] = queue_first[q];
      end
    end
  end

  // Select by the take, which arrives late
  logic [3:0]                                  queue_count_next;
  logic [3:0]                                  ready_next;
  logic [7:0]                                  first_next;

  always_comb begin
    queue_count_next = '0;
    ready_next = '0;
    first_next = '0;
    for (int t = 0; t <= UNPACK; t++) begin
      queue_count_next = queue_count_next | ({4{take[t]}} & count_by[t]);
      ready_next = ready_next | ({4{take[t]}} & ready_by[t]);
      first_next = first_next | ({8{take[t]}} & first_by[t]);
    end
  end

  // Move the FIFO head
  logic [MASK_DEPTH-1:0]                       window_next;
  logic [UNPACK-1:0]                           way_next;
  logic [6:0]                                  consumed_next;

  always_comb begin
    window_next = head_window;
    way_next = head_way;
    consumed_next = consumed;
    for (int k = 1; k <= UNPACK; k++) begin
      if (unpack[k]) begin
        for (int e = 0; e < MASK_DEPTH; e++) begin
          window_next[(e + k) % MASK_DEPTH] = head_window[e];
        end
        for (int b = 0; b < UNPACK; b++) begin
          way_next[(b + k) % UNPACK] = head_way[b];
        end
      end
    end
    for (int k = 1; k <= UNPACK; k++) begin
      for (int b = 0; b < UNPACK; b++) begin
        if (unpack[k] && head_way[b]) begin
          consumed_next = way_end[(b + k - 1) % UNPACK];
        end
      end
    end
  end

  // Update the counters
  always_ff @(posedge clk) begin
    if (reset || start) begin
      group <= start_group;
      bitmap_left <= reset ? 7'd0 : blocks;
      bitmap_address <= {1'b0, start_bitmap_row};
      value_address <= {1'b0, start_value_row};
      value_ahead <= '0;
      positions_left <= reset ? 10'd0 : {blocks, 3'b000};
      bitmap_issued <= '0;
      value_issued <= '0;
      mask_count <= '0;
      mask_bank <= 3'b001;
      known_end <= '0;
      ring_write <= 4'b0001;
      ring_end <= '0;
      consumed <= '0;
      head_window <= MASK_DEPTH'(4'b1111);
      head_way <= 4'b0001;
      queue_count <= '0;
      queue_first <= 8'b0000_0001;
      offer_ready <= '0;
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
      if (value_issued[0]) begin
        ring_write <= {ring_write[RING_ROWS-2:0], ring_write[RING_ROWS-1]};
        ring_end <= ring_end + 7'd8;
      end
      value_ahead <= value_ahead + (bitmap_arrived ? 14'(row_prefix[7]) : 14'sd0) - (value_read ? 14'sd8 : 14'sd0);
      if (bitmap_arrived) begin
        mask_bank <= {mask_bank[1:0], mask_bank[2]};
        known_end <= row_end[7];
      end
      mask_count <= mask_count - 5'(fits[0]) - 5'(fits[1]) - 5'(fits[2]) - 5'(fits[3]) + (bitmap_arrived ? 5'd8 : 5'd0);
      positions_left <= positions_left - 10'(fits[0]) - 10'(fits[1]) - 10'(fits[2]) - 10'(fits[3]);
      head_window <= window_next;
      head_way <= way_next;
      consumed <= consumed_next;
      queue_count <= queue_count_next;
      offer_ready <= ready_next;
      queue_first <= first_next;
    end
  end

endmodule
