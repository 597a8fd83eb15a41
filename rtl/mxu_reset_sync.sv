// Reset synchronizer

module mxu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic output_enable,
  output logic reset
);

  logic stage_first;
  logic stage_second;
  logic hold_first;
  logic hold_second;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Retime both edges for the synchronous-reset logic
  always_ff @(posedge clk) begin
    hold_first <= !stage_second;
    hold_second <= hold_first;
  end

  // Take the reset from the pin in scan test
  assign output_enable = test_mode ? reset_n_in : stage_second;
  assign reset = test_mode ? !reset_n_in : hold_second;

endmodule
