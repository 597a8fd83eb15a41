// Result drain and READ

module mxu_drain #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         output_enable,

  // swap and shift
  input  logic         swap,
  input  logic [6:0]   swap_block,
  output logic         drain_shift,
  input  logic [255:0] shadow_column,
  output logic         drain_done,

  // READ
  input  logic         read_start,
  input  logic [8:0]   read_row,
  input  logic [7:0]   read_length,
  output logic         read_done,
  output logic         row_range,

  // drain link
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  logic [2:0]   shift_count;
  logic [7:0]   column_row;
  logic [7:0]   next_column_row;
  logic         read_active;
  logic [8:0]   row_low;
  logic [8:0]   row_high;
  logic [7:0]   beats_left;
  logic         issue;
  logic         landing;
  logic [1:0]   landing_bank;
  logic         landing_last;
  logic [127:0] landing_data;
  logic [63:0]  bank_data [4];
  logic         out_valid;
  logic         out_last;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         out_free;
  logic         load_out;
  logic         load_skid;
  logic         out_clk;
  logic         skid_clk;
  logic         read_wraps;

  // Shift one column per cycle for COLUMNS cycles after a swap
  assign drain_shift = swap | (shift_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset)
      shift_count <= 3'd0;
    else if (swap)
      shift_count <= 3'(COLUMNS - 1);
    else if (shift_count != 3'd0)
      shift_count <= shift_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      drain_done <= 1'b0;
    else
      drain_done <= shift_count == 3'd1;
  end

  // Track the bank row b + c of the eastmost column
  assign column_row = swap ? {1'b0, swap_block} + 8'(COLUMNS - 1) : next_column_row;

  always_ff @(posedge clk) begin
    if (drain_shift)
      next_column_row <= column_row - 8'd1;
  end

  // Start a READ
  always_ff @(posedge clk) begin
    if (reset)
      read_active <= 1'b0;
    else if (read_start)
      read_active <= 1'b1;
    else if (issue & (beats_left == 8'd0))
      read_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      row_low <= read_row;
      row_high <= read_row + 9'd1;
      beats_left <= read_length;
    end else if (issue) begin
      row_low <= row_low + 9'd2;
      row_high <= row_high + 9'd2;
      beats_left <= beats_left - 8'd1;
    end
  end

  // Issue a beat while the output and skid registers have room for it
  assign out_free = !out_valid | drain_ready;
  assign issue = read_active & (out_free | !(landing | skid_valid));

  // Write the eastmost column or read two rows
  for (genvar bank = 0; bank < 4; bank++) begin : result_banks
    logic reads_low;
    logic reads_high;

    assign reads_low = row_low[1:0] == 2'(bank);
    assign reads_high = row_high[1:0] == 2'(bank);

    mxu_sram_1rw_128x64 sram (
      .clk(clk),
      .enable(drain_shift | (issue & (reads_low | reads_high))),
      .write(drain_shift),
      .address(drain_shift ? column_row[6:0] : (reads_low ? row_low[8:2] : row_high[8:2])),
      .write_data(shadow_column[64 * bank +: 64]),
      .read_data(bank_data[bank])
    );
  end

  // Follow each beat to the bank outputs
  always_ff @(posedge clk) begin
    if (reset)
      landing <= 1'b0;
    else
      landing <= issue;
  end

  always_ff @(posedge clk) begin
    landing_bank <= row_low[1:0];
    landing_last <= beats_left == 8'd0;
  end

  assign landing_data = {bank_data[landing_bank + 2'd1], bank_data[landing_bank]};

  // Move beats into the output register, or park one in the skid register
  assign load_out = out_free & (skid_valid | landing);
  assign load_skid = !out_free & landing;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | landing;
      skid_valid <= 1'b0;
    end else if (landing) begin
      skid_valid <= 1'b1;
    end
  end

  mxu_clock_gate out_gate (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    drain_data <= skid_valid ? skid_data : landing_data;
    out_last <= skid_valid ? skid_last : landing_last;
  end

  mxu_clock_gate skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= landing_data;
    skid_last <= landing_last;
  end

  // Low from the reset's assertion until the logic behind the synchronizer is out of reset
  assign drain_valid = out_valid & output_enable & !reset;
  assign drain_last = out_valid & out_last;

  // Complete at the last accepted beat
  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= out_valid & drain_ready & out_last;
  end

  // Flag rows past 511 on a READ or a result write
  assign read_wraps = ({1'b0, read_row} + {1'b0, read_length, 1'b1}) > 10'd511;
  assign row_range = (read_start & read_wraps) | (drain_shift & column_row[7]);

endmodule
