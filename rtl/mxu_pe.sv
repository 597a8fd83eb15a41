// Processing element
module mxu_pe (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        operand_below,
  input  logic        operand_above,
  input  logic [7:0]  act_operand,
  input  logic [7:0]  wt_operand,
  output logic        to_below,
  output logic        to_above,
  output logic [15:0] product,
  input  logic        from_below,
  input  logic [15:0] below_product,
  input  logic        from_above,
  input  logic [15:0] above_product,
  input  logic        move,
  input  logic        drain_shift,
  input  logic [31:0] shadow_west,
  output logic [31:0] shadow
);

  // Multiply
  logic        to_own;
  logic        product_clk;
  logic [15:0] product_next;

  assign product_next = 16'($signed(act_operand) * $signed(wt_operand));

  mxu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      to_own <= 1'b0;
      to_below <= 1'b0;
      to_above <= 1'b0;
    end else begin
      to_own <= operand_valid & ~operand_below & ~operand_above;
      to_below <= operand_valid & operand_below;
      to_above <= operand_valid & operand_above;
    end
  end

  // Add up to three products
  logic signed [17:0] own_term;
  logic signed [17:0] below_term;
  logic signed [17:0] above_term;
  logic signed [17:0] incoming;

  assign own_term = to_own ? 18'($signed(product)) : 18'sd0;
  assign below_term = from_below ? 18'($signed(below_product)) : 18'sd0;
  assign above_term = from_above ? 18'($signed(above_product)) : 18'sd0;
  assign incoming = own_term + below_term + above_term;

  // Accumulate into the active set
  logic        active_clk;
  logic        active_enable;
  logic [31:0] active;

  assign active_enable = reset | move | to_own | from_below | from_above;

  mxu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset | move) begin
      active <= '0;
    end else begin
      active <= active + 32'(incoming);
    end
  end

  // Hold and shift the shadow set
  logic shadow_clk;
  logic shadow_enable;

  assign shadow_enable = reset | move | drain_shift;

  mxu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow <= '0;
    end else if (move) begin
      shadow <= active;
    end else begin
      shadow <= shadow_west;
    end
  end

endmodule
