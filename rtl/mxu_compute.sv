// Compute core
module mxu_compute #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         compute_start,
  input  logic [9:0]   act_value_row,
  input  logic [7:0]   act_bitmap_row,
  input  logic         act_group,
  input  logic [9:0]   wt_value_row,
  input  logic [7:0]   wt_bitmap_row,
  input  logic         wt_group,
  input  logic [6:0]   blocks,
  input  logic [6:0]   result_block,
  input  logic         last,
  input  logic         window_enable,
  output logic         compute_done,
  output logic [15:0]  cycle_count,
  output logic         act_value_read,
  output logic [8:0]   act_value_read_row,
  output logic         act_value_read_group,
  output logic         act_bitmap_read,
  output logic [6:0]   act_bitmap_read_row,
  output logic         act_bitmap_read_group,
  output logic         wt_value_read,
  output logic [8:0]   wt_value_read_row,
  output logic         wt_value_read_group,
  output logic         wt_bitmap_read,
  output logic [6:0]   wt_bitmap_read_row,
  output logic         wt_bitmap_read_group,
  input  logic [63:0]  act_value_data,
  input  logic [63:0]  act_bitmap_data,
  input  logic [63:0]  wt_value_data,
  input  logic [63:0]  wt_bitmap_data,
  output logic         row_range,
  output logic         swap,
  output logic [6:0]   swap_block,
  input  logic         drain_shift,
  output logic [255:0] shadow_column
);

  // Activation and weight streams
  logic                                        act_row_range;
  logic                                        wt_row_range;
  logic [3:0]                                  act_offer_ready;
  logic [3:0][7:0]                             act_offer_mask;
  logic [7:0]                                  queue_first;
  logic [7:0][7:0][7:0]                        act_queue_value;
  logic [3:0]                                  wt_offer_ready;
  logic [3:0][COLUMNS-1:0]                     wt_offer_mask;
  logic [7:0]                                  wt_queue_first;
  logic [7:0][COLUMNS-1:0][7:0]                wt_queue_value;
  logic [4:0]                                  take;

  mxu_stream #(
    .LANES (8)
  ) u_act_stream (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (compute_start),
    .start_value_row   (act_value_row),
    .start_bitmap_row  (act_bitmap_row),
    .start_group       (act_group),
    .blocks            (blocks),
    .value_read        (act_value_read),
    .value_read_row    (act_value_read_row),
    .value_read_group  (act_value_read_group),
    .bitmap_read       (act_bitmap_read),
    .bitmap_read_row   (act_bitmap_read_row),
    .bitmap_read_group (act_bitmap_read_group),
    .row_range         (act_row_range),
    .value_data        (act_value_data),
    .bitmap_data       (act_bitmap_data),
    .offer_ready       (act_offer_ready),
    .offer_mask        (act_offer_mask),
    .queue_first       (queue_first),
    .queue_value       (act_queue_value),
    .take              (take)
  );

  mxu_stream #(
    .LANES (COLUMNS)
  ) u_wt_stream (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (compute_start),
    .start_value_row   (wt_value_row),
    .start_bitmap_row  (wt_bitmap_row),
    .start_group       (wt_group),
    .blocks            (blocks),
    .value_read        (wt_value_read),
    .value_read_row    (wt_value_read_row),
    .value_read_group  (wt_value_read_group),
    .bitmap_read       (wt_bitmap_read),
    .bitmap_read_row   (wt_bitmap_read_row),
    .bitmap_read_group (wt_bitmap_read_group),
    .row_range         (wt_row_range),
    .value_data        (wt_value_data),
    .bitmap_data       (wt_bitmap_data),
    .offer_ready       (wt_offer_ready),
    .offer_mask        (wt_offer_mask),
    .queue_first       (wt_queue_first),
    .queue_value       (wt_queue_value),
    .take              (take)
  );

  assign row_range = act_row_range | wt_row_range;

  // Both queues hold position n in entry n mod 8, so one head pointer serves
  logic unused_first;

  assign unused_first = ^wt_queue_first;

  // Scheduler
  logic [4:0]                                  value_take;
  logic [1:0]                                  pick_base;
  logic [7:0][COLUMNS-1:0]                     pick_valid;
  logic [7:0][COLUMNS-1:0][1:0]                pick_slot;
  logic [7:0][COLUMNS-1:0]                     pick_below;
  logic [7:0][COLUMNS-1:0]                     pick_above;
  logic                                        move;

  mxu_sched #(
    .COLUMNS (COLUMNS)
  ) u_sched (
    .clk             (clk),
    .reset           (reset),
    .start           (compute_start),
    .blocks          (blocks),
    .window_enable   (window_enable),
    .last            (last),
    .result_block    (result_block),
    .act_offer_ready (act_offer_ready),
    .act_offer_mask  (act_offer_mask),
    .wt_offer_ready  (wt_offer_ready),
    .wt_offer_mask   (wt_offer_mask),
    .take            (take),
    .value_take      (value_take),
    .pick_base       (pick_base),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_below      (pick_below),
    .pick_above      (pick_above),
    .compute_done    (compute_done),
    .cycle_count     (cycle_count),
    .move            (move),
    .swap            (swap),
    .swap_block      (swap_block)
  );

  // Steering
  logic [7:0][COLUMNS-1:0]                     operand_valid;
  logic [7:0][COLUMNS-1:0]                     operand_below;
  logic [7:0][COLUMNS-1:0]                     operand_above;
  logic [7:0][COLUMNS-1:0][7:0]                act_operand;
  logic [7:0][COLUMNS-1:0][7:0]                wt_operand;

  mxu_steer #(
    .COLUMNS (COLUMNS)
  ) u_steer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .queue_first     (queue_first),
    .act_queue_value (act_queue_value),
    .wt_queue_value  (wt_queue_value),
    .value_take      (value_take),
    .pick_base       (pick_base),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_below      (pick_below),
    .pick_above      (pick_above),
    .operand_valid   (operand_valid),
    .operand_below   (operand_below),
    .operand_above   (operand_above),
    .act_operand     (act_operand),
    .wt_operand      (wt_operand)
  );

  // PE array
  mxu_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .operand_valid (operand_valid),
    .operand_below (operand_below),
    .operand_above (operand_above),
    .act_operand   (act_operand),
    .wt_operand    (wt_operand),
    .move          (move),
    .drain_shift   (drain_shift),
    .shadow_column (shadow_column)
  );

endmodule
