// Operand steering
module mxu_steer #(
  parameter int COLUMNS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 stage_enable,
  input  logic [3:0][7:0][7:0]                 act_offer_value,
  input  logic [3:0][COLUMNS-1:0][7:0]         wt_offer_value,
  input  logic                                 value_update,
  input  logic [2:0]                           value_retire,
  input  logic [2:0]                           value_held,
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

  // Stage the offered values
  logic                                        stage_clk;
  logic [SLOTS-1:0][LANES-1:0][7:0]            act_stage;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0]          wt_stage;

  mxu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    act_stage <= act_offer_value;
    wt_stage <= wt_offer_value;
  end

  // Shift the value window
  // The value window follows the mask window one cycle later, using the
  // retire count and the staged offers of the previous cycle.
  logic                                        window_clk;
  logic [SLOTS-1:0][LANES-1:0][7:0]            act_window;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0]          wt_window;
  logic [SLOTS-1:0][LANES-1:0][7:0]            act_window_next;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0]          wt_window_next;

  always_comb begin
    int source;
    for (int j = 0; j < SLOTS; j++) begin
      act_window_next[j] = act_stage[0];
      wt_window_next[j] = wt_stage[0];
      if (j < int'(value_held)) begin
        source = j + int'(value_retire);
        for (int s = 0; s < SLOTS; s++) begin
          if (source == s) begin
            act_window_next[j] = act_window[s];
            wt_window_next[j] = wt_window[s];
          end
        end
      end else begin
        source = j - int'(value_held);
        for (int s = 0; s < SLOTS; s++) begin
          if (source == s) begin
            act_window_next[j] = act_stage[s];
            wt_window_next[j] = wt_stage[s];
          end
        end
      end
    end
  end

  mxu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (value_update),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    act_window <= act_window_next;
    wt_window <= wt_window_next;
  end

  // Steer operands into every PE
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic       operand_clk;
      logic [7:0] act_select;
      logic [7:0] wt_select;
      logic [7:0] act_held;
      logic [7:0] wt_held;

      always_comb begin
        act_select = act_window[pick_slot[l][c]][l];
        if (pick_below[l][c]) begin
          act_select = act_window[pick_slot[l][c]][(l + LANES - 1) % LANES];
        end
        if (pick_above[l][c]) begin
          act_select = act_window[pick_slot[l][c]][(l + 1) % LANES];
        end
        wt_select = wt_window[pick_slot[l][c]][c];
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
