// Operand bank group

module mxu_opbuf #(
  parameter bit GROUP = 1'b0
) (
  input  logic         clk,

  // fill writes
  input  logic         write_first,
  input  logic         write_second,
  input  logic         write_bitmap,
  input  logic [8:0]   write_row,
  input  logic [127:0] write_data,

  // stream reads
  input  logic         act_value_read,
  input  logic [8:0]   act_value_read_row,
  input  logic         act_value_read_group,
  input  logic         act_bitmap_read,
  input  logic [6:0]   act_bitmap_read_row,
  input  logic         act_bitmap_read_group,
  input  logic         wt_value_read,
  input  logic [8:0]   wt_value_read_row,
  input  logic         wt_value_read_group,
  input  logic         wt_bitmap_read,
  input  logic [6:0]   wt_bitmap_read_row,
  input  logic         wt_bitmap_read_group,
  output logic [63:0]  value_data,
  output logic [63:0]  bitmap_data,
  output logic         read_conflict
);

  logic [8:0]  next_row;
  logic        act_value_select;
  logic        wt_value_select;
  logic        act_bitmap_select;
  logic        wt_bitmap_select;
  logic [8:0]  value_row;
  logic [6:0]  bitmap_row;
  logic [1:0]  value_bank;
  logic        bitmap_bank;
  logic [63:0] value_bank_data [4];
  logic [63:0] bitmap_bank_data [2];

  // Pick the reader of each kind, activation first
  assign act_value_select = act_value_read & (act_value_read_group == GROUP);
  assign wt_value_select = wt_value_read & (wt_value_read_group == GROUP);
  assign act_bitmap_select = act_bitmap_read & (act_bitmap_read_group == GROUP);
  assign wt_bitmap_select = wt_bitmap_read & (wt_bitmap_read_group == GROUP);
  assign value_row = act_value_select ? act_value_read_row : wt_value_read_row;
  assign bitmap_row = act_bitmap_select ? act_bitmap_read_row : wt_bitmap_read_row;
  assign read_conflict = (act_value_select & wt_value_select) | (act_bitmap_select & wt_bitmap_select);

  // Address the second row of a pair
  assign next_row = write_row + 9'd1;

  // Keep value row r in bank r mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : value_banks
    logic holds_first;
    logic holds_second;

    assign holds_first = write_row[1:0] == 2'(bank);
    assign holds_second = next_row[1:0] == 2'(bank);

    mxu_sram_1r1w_128x64 sram (
      .clk(clk),
      .read_enable((act_value_select | wt_value_select) & (value_row[1:0] == 2'(bank))),
      .read_address(value_row[8:2]),
      .read_data(value_bank_data[bank]),
      .write_enable(!write_bitmap & ((write_first & holds_first) | (write_second & holds_second))),
      .write_address(holds_first ? write_row[8:2] : next_row[8:2]),
      .write_data(holds_first ? write_data[63:0] : write_data[127:64])
    );
  end

  // Keep bitmap row r in bank r mod 2
  for (genvar bank = 0; bank < 2; bank++) begin : bitmap_banks
    logic holds_first;
    logic holds_second;

    assign holds_first = write_row[0] == 1'(bank);
    assign holds_second = next_row[0] == 1'(bank);

    mxu_sram_1r1w_64x64 sram (
      .clk(clk),
      .read_enable((act_bitmap_select | wt_bitmap_select) & (bitmap_row[0] == 1'(bank))),
      .read_address(bitmap_row[6:1]),
      .read_data(bitmap_bank_data[bank]),
      .write_enable(write_bitmap & ((write_first & holds_first) | (write_second & holds_second))),
      .write_address(holds_first ? write_row[6:1] : next_row[6:1]),
      .write_data(holds_first ? write_data[63:0] : write_data[127:64])
    );
  end

  // Select the bank that was read last cycle
  always_ff @(posedge clk) begin
    value_bank <= value_row[1:0];
    bitmap_bank <= bitmap_row[0];
  end

  assign value_data = value_bank_data[value_bank];
  assign bitmap_data = bitmap_bank_data[bitmap_bank];

endmodule
