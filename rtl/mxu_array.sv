// PE array
module mxu_array #(
  parameter int COLUMNS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [7:0][COLUMNS-1:0]              operand_valid,
  input  logic [7:0][COLUMNS-1:0]              operand_below,
  input  logic [7:0][COLUMNS-1:0]              operand_above,
  input  logic [7:0][COLUMNS-1:0][7:0]         act_operand,
  input  logic [7:0][COLUMNS-1:0][7:0]         wt_operand,
  input  logic                                 move,
  input  logic                                 drain_shift,
  output logic [255:0]                         shadow_column
);

  localparam int LANES = 8;

  logic [LANES-1:0][COLUMNS-1:0]               to_below;
  logic [LANES-1:0][COLUMNS-1:0]               to_above;
  logic [LANES-1:0][COLUMNS-1:0][15:0]         product;
  logic [LANES-1:0][COLUMNS-1:0][31:0]         shadow;

  // Edge lanes never send a product past the array's edge
  logic unused_edge;

  assign unused_edge = |{to_below[0], to_above[LANES-1]};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic        from_below;
      logic [15:0] below_product;
      logic        from_above;
      logic [15:0] above_product;
      logic [31:0] shadow_west;

      // Route neighbour products to this accumulator
      if (l > 0) begin : g_below
        assign from_below = to_above[l-1][c];
        assign below_product = product[l-1][c];
      end else begin : g_edge_below
        assign from_below = 1'b0;
        assign below_product = '0;
      end

      if (l < LANES - 1) begin : g_above
        assign from_above = to_below[l+1][c];
        assign above_product = product[l+1][c];
      end else begin : g_edge_above
        assign from_above = 1'b0;
        assign above_product = '0;
      end

      // Fill the west column with zeros while draining
      if (c > 0) begin : g_west
        assign shadow_west = shadow[l][c-1];
      end else begin : g_edge_west
        assign shadow_west = '0;
      end

      mxu_pe u_pe (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .operand_valid (operand_valid[l][c]),
        .operand_below (operand_below[l][c]),
        .operand_above (operand_above[l][c]),
        .act_operand   (act_operand[l][c]),
        .wt_operand    (wt_operand[l][c]),
        .to_below      (to_below[l][c]),
        .to_above      (to_above[l][c]),
        .product       (product[l][c]),
        .from_below    (from_below),
        .below_product (below_product),
        .from_above    (from_above),
        .above_product (above_product),
        .move          (move),
        .drain_shift   (drain_shift),
        .shadow_west   (shadow_west),
        .shadow        (shadow[l][c])
      );
    end

    assign shadow_column[32*l +: 32] = shadow[l][COLUMNS-1];
  end

endmodule
