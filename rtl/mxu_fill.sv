// Fill link

module mxu_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         output_enable,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_addr,
  input  logic [127:0] fill_data,
  output logic [1:0]   write_first,
  output logic [1:0]   write_second,
  output logic         write_bitmap,
  output logic [8:0]   write_row,
  output logic [127:0] write_data,
  output logic         row_range
);

  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_pair;
  logic         beat_group;
  logic         first_fits;
  logic         second_fits;

  // Accept only while the port shows ready, so that no beat is written after rst_n falls
  assign fill_ready = output_enable & !reset;
  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    beat_valid <= accept;
  end

  // Register the beat
  mxu_clock_gate beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_pair <= fill_addr[11];
    beat_group <= fill_addr[10];
    write_bitmap <= fill_addr[9];
    write_row <= fill_addr[8:0];
    write_data <= fill_data;
  end

  // Check both rows against the store size
  assign first_fits = !write_bitmap | (write_row[8:7] == 2'b00);
  assign second_fits = write_bitmap ? (write_row < 9'd127) : (write_row != 9'd511);
  assign row_range = beat_valid & (!first_fits | (beat_pair & !second_fits));

  // Steer the beat to its group
  assign write_first[0] = beat_valid & first_fits & !beat_group;
  assign write_first[1] = beat_valid & first_fits & beat_group;
  assign write_second[0] = beat_valid & beat_pair & second_fits & !beat_group;
  assign write_second[1] = beat_valid & beat_pair & second_fits & beat_group;

endmodule
