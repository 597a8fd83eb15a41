// Operand steering
module mxu_steer #(
  parameter int COLUMNS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [7:0]                           queue_first,
  input  logic [7:0][7:0][7:0]                 act_queue_value,
  input  logic [7:0][COLUMNS-1:0][7:0]         wt_queue_value,
  input  logic [4:0]                           value_take,
  input  logic [1:0]                           pick_base,
  input  logic [7:0][COLUMNS-1:0]              pick_valid,
  input  logic [7:0][COLUMNS-1:0][1:0]         pick_slot,
  input  logic [7:0][COLUMNS-1:0]              pick_below,
  input  logic [7:0][COLUMNS-1:0]              pick_above,
  output logic [7:0][COLUMNS-1:0]              operand_valid,
  output logic [7:0][COLUMNS-1:0]              operand_below,
  output logic [7:0][COLUMNS-1:0]              operand_above,
  output logic [7:0][COLUMNS-1:0][7:0]         act_operand,
  output logic [7:0][COLUMNS-1:0][7:0]         wt_operand
);

  localparam int LANES = 8;
  localparam int SLOTS = 4;

  // Load the value window
  // Position n enters physical slot n mod 4 from queue entry n mod 8, one
  // cycle after its mask entered the window. The entries taken in the
  // previous cycle are still in the queues, because new positions only
  // overwrite them at the end of this cycle.
  logic [7:0]                                  value_first;
  logic [SLOTS-1:0][LANES-1:0][7:0]            act_window;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0]          wt_window;

  always_ff @(posedge clk) begin
    value_first <= queue_first;
  end

  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    logic                          slot_clk;
    logic                          slot_load;
    logic                          slot_upper;
    logic [LANES-1:0][7:0]         act_slot;
    logic [COLUMNS-1:0][7:0]       wt_slot;

    always_comb begin
      int offset;
      slot_load = 1'b0;
      slot_upper = 1'b0;
      for (int q = 0; q < 8; q++) begin
        offset = (p - q + 8) % SLOTS;
        for (int k = 1; k <= SLOTS; k++) begin
          if (offset < k) begin
            slot_load = slot_load | (value_first[q] & value_take[k]);
          end
        end
        if ((q + offset) % 8 >= SLOTS) begin
          slot_upper = slot_upper | value_first[q];
        end
      end
    end

    mxu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      act_slot <= slot_upper ? act_queue_value[p + SLOTS] : act_queue_value[p];
      wt_slot <= slot_upper ? wt_queue_value[p + SLOTS] : wt_queue_value[p];
    end

    assign act_window[p] = act_slot;
    assign wt_window[p] = wt_slot;
  end

  // Steer operands into every PE
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic       operand_clk;
      logic [7:0] act_select;
      logic [7:0] wt_select;
      logic [7:0] act_held;
      logic [7:0] wt_held;

      logic [1:0] place;

      assign place = pick_slot[l][c] + pick_base;

      always_comb begin
        act_select = act_window[place][l];
        if (pick_below[l][c]) begin
          act_select = act_window[place][(l + LANES - 1) % LANES];
        end
        if (pick_above[l][c]) begin
          act_select = act_window[place][(l + 1) % LANES];
        end
        wt_select = wt_window[place][c];
      end

      mxu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (pick_valid[l][c]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        act_held <= act_select;
        wt_held <= wt_select;
      end

      assign act_operand[l][c] = act_held;
      assign wt_operand[l][c] = wt_held;

      always_ff @(posedge clk) begin
        if (reset) begin
          operand_valid[l][c] <= 1'b0;
          operand_below[l][c] <= 1'b0;
          operand_above[l][c] <= 1'b0;
        end else begin
          operand_valid[l][c] <= pick_valid[l][c];
          operand_below[l][c] <= pick_below[l][c];
          operand_above[l][c] <= pick_above[l][c];
        end
      end
    end
  end

endmodule
