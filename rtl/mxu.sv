// Lavender-MXU tile

module mxu #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // fill link
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_addr,
  input  logic [127:0] fill_data,

  // command link
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_credit,

  // drain link
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  logic         core_output_enable;
  logic         core_reset;
  logic         apb_output_enable;
  logic         apb_reset;

  logic [1:0]   write_first;
  logic [1:0]   write_second;
  logic         write_bitmap;
  logic [8:0]   write_row;
  logic [127:0] write_data;
  logic         fill_row_range;

  logic         act_value_read;
  logic [8:0]   act_value_read_row;
  logic         act_value_read_group;
  logic         act_bitmap_read;
  logic [6:0]   act_bitmap_read_row;
  logic         act_bitmap_read_group;
  logic         wt_value_read;
  logic [8:0]   wt_value_read_row;
  logic         wt_value_read_group;
  logic         wt_bitmap_read;
  logic [6:0]   wt_bitmap_read_row;
  logic         wt_bitmap_read_group;
  logic [63:0]  value_data [2];
  logic [63:0]  bitmap_data [2];
  logic [1:0]   read_conflict;
  logic         act_value_group;
  logic         act_bitmap_group;
  logic         wt_value_group;
  logic         wt_bitmap_group;
  logic [63:0]  act_value_data;
  logic [63:0]  act_bitmap_data;
  logic [63:0]  wt_value_data;
  logic [63:0]  wt_bitmap_data;

  logic         compute_start;
  logic [9:0]   act_value_row;
  logic [7:0]   act_bitmap_row;
  logic         act_group;
  logic [9:0]   wt_value_row;
  logic [7:0]   wt_bitmap_row;
  logic         wt_group;
  logic [6:0]   blocks;
  logic [6:0]   result_block;
  logic         last;
  logic         compute_done;
  logic [15:0]  cycle_count;
  logic         stream_row_range;
  logic         swap;
  logic [6:0]   swap_block;
  logic         drain_shift;
  logic [255:0] shadow_column;
  logic         drain_done;

  logic         read_start;
  logic [8:0]   read_row;
  logic [7:0]   read_length;
  logic         read_done;
  logic         drain_row_range;
  logic         bad_command;
  logic         overflow;

  logic         window_enable;
  logic [8:0]   act_value_base;
  logic [6:0]   act_bitmap_base;
  logic [8:0]   wt_value_base;
  logic [6:0]   wt_bitmap_base;

  logic         request_toggle;
  logic [5:0]   request_address;
  logic         request_write;
  logic [8:0]   request_low;
  logic [6:0]   request_high;
  logic         acknowledge_toggle;
  logic [23:0]  response_data;
  logic         response_refused;
  logic         core_ready;

  // Synchronize the resets
  mxu_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .output_enable(core_output_enable),
    .reset(core_reset)
  );

  mxu_reset_sync apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .output_enable(apb_output_enable),
    .reset(apb_reset)
  );

  // Take fills into the operand banks
  mxu_fill fill (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .output_enable(core_output_enable),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .write_first(write_first),
    .write_second(write_second),
    .write_bitmap(write_bitmap),
    .write_row(write_row),
    .write_data(write_data),
    .row_range(fill_row_range)
  );

  for (genvar group = 0; group < 2; group++) begin : groups
    mxu_opbuf #(
      .GROUP(1'(group))
    ) opbuf (
      .clk(clk),
      .write_first(write_first[group]),
      .write_second(write_second[group]),
      .write_bitmap(write_bitmap),
      .write_row(write_row),
      .write_data(write_data),
      .act_value_read(act_value_read),
      .act_value_read_row(act_value_read_row),
      .act_value_read_group(act_value_read_group),
      .act_bitmap_read(act_bitmap_read),
      .act_bitmap_read_row(act_bitmap_read_row),
      .act_bitmap_read_group(act_bitmap_read_group),
      .wt_value_read(wt_value_read),
      .wt_value_read_row(wt_value_read_row),
      .wt_value_read_group(wt_value_read_group),
      .wt_bitmap_read(wt_bitmap_read),
      .wt_bitmap_read_row(wt_bitmap_read_row),
      .wt_bitmap_read_group(wt_bitmap_read_group),
      .value_data(value_data[group]),
      .bitmap_data(bitmap_data[group]),
      .read_conflict(read_conflict[group])
    );
  end

  // Return each stream the group that it read last cycle
  always_ff @(posedge clk) begin
    act_value_group <= act_value_read_group;
    act_bitmap_group <= act_bitmap_read_group;
    wt_value_group <= wt_value_read_group;
    wt_bitmap_group <= wt_bitmap_read_group;
  end

  assign act_value_data = value_data[act_value_group];
  assign act_bitmap_data = bitmap_data[act_bitmap_group];
  assign wt_value_data = value_data[wt_value_group];
  assign wt_bitmap_data = bitmap_data[wt_bitmap_group];

  // Compute the tile
  mxu_compute #(
    .COLUMNS(COLUMNS)
  ) compute (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .compute_start(compute_start),
    .act_value_row(act_value_row),
    .act_bitmap_row(act_bitmap_row),
    .act_group(act_group),
    .wt_value_row(wt_value_row),
    .wt_bitmap_row(wt_bitmap_row),
    .wt_group(wt_group),
    .blocks(blocks),
    .result_block(result_block),
    .last(last),
    .window_enable(window_enable),
    .compute_done(compute_done),
    .cycle_count(cycle_count),
    .act_value_read(act_value_read),
    .act_value_read_row(act_value_read_row),
    .act_value_read_group(act_value_read_group),
    .act_bitmap_read(act_bitmap_read),
    .act_bitmap_read_row(act_bitmap_read_row),
    .act_bitmap_read_group(act_bitmap_read_group),
    .wt_value_read(wt_value_read),
    .wt_value_read_row(wt_value_read_row),
    .wt_value_read_group(wt_value_read_group),
    .wt_bitmap_read(wt_bitmap_read),
    .wt_bitmap_read_row(wt_bitmap_read_row),
    .wt_bitmap_read_group(wt_bitmap_read_group),
    .act_value_data(act_value_data),
    .act_bitmap_data(act_bitmap_data),
    .wt_value_data(wt_value_data),
    .wt_bitmap_data(wt_bitmap_data),
    .row_range(stream_row_range),
    .swap(swap),
    .swap_block(swap_block),
    .drain_shift(drain_shift),
    .shadow_column(shadow_column)
  );

  // Drain the results
  mxu_drain #(
    .COLUMNS(COLUMNS)
  ) drain (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .output_enable(core_output_enable),
    .swap(swap),
    .swap_block(swap_block),
    .drain_shift(drain_shift),
    .shadow_column(shadow_column),
    .drain_done(drain_done),
    .read_start(read_start),
    .read_row(read_row),
    .read_length(read_length),
    .read_done(read_done),
    .row_range(drain_row_range),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last)
  );

  // Queue and run commands
  mxu_cmd cmd (
    .clk(clk),
    .reset(core_reset),
    .output_enable(core_output_enable),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .act_value_base(act_value_base),
    .act_bitmap_base(act_bitmap_base),
    .wt_value_base(wt_value_base),
    .wt_bitmap_base(wt_bitmap_base),
    .compute_start(compute_start),
    .act_value_row(act_value_row),
    .act_bitmap_row(act_bitmap_row),
    .act_group(act_group),
    .wt_value_row(wt_value_row),
    .wt_bitmap_row(wt_bitmap_row),
    .wt_group(wt_group),
    .blocks(blocks),
    .result_block(result_block),
    .last(last),
    .compute_done(compute_done),
    .drain_done(drain_done),
    .read_start(read_start),
    .read_row(read_row),
    .read_length(read_length),
    .read_done(read_done),
    .bad_command(bad_command),
    .overflow(overflow)
  );

  // Bridge the registers to APB
  mxu_regs #(
    .COLUMNS(COLUMNS)
  ) regs (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_low(request_low),
    .request_high(request_high),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_refused(response_refused),
    .core_ready(core_ready),
    .window_enable(window_enable),
    .act_value_base(act_value_base),
    .act_bitmap_base(act_bitmap_base),
    .wt_value_base(wt_value_base),
    .wt_bitmap_base(wt_bitmap_base),
    .compute_done(compute_done),
    .cycle_count(cycle_count),
    .read_conflict(read_conflict),
    .fill_row_range(fill_row_range),
    .stream_row_range(stream_row_range),
    .drain_row_range(drain_row_range),
    .bad_command(bad_command),
    .overflow(overflow)
  );

  mxu_apb apb (
    .pclk(pclk),
    .reset(apb_reset),
    .scan_en(scan_en),
    .output_enable(apb_output_enable),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_low(request_low),
    .request_high(request_high),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_refused(response_refused),
    .core_ready(core_ready)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 11'd0;

endmodule
