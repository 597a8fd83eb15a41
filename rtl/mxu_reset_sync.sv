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
  logic mission_mode;
  logic pin_reset;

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
  // The bypass muxes are kit cells because synthesis otherwise writes them with a consensus term that keeps the
  // pin's path open under test_mode = 0, and the crossing and timing analysis then see the raw reset everywhere.
  INVx1_ASAP7_75t_R mode_inverter (
    .Y(mission_mode),
    .A(test_mode)
  );

  INVx1_ASAP7_75t_R pin_inverter (
    .Y(pin_reset),
    .A(reset_n_in)
  );

  AO22x1_ASAP7_75t_R enable_mux (
    .Y(output_enable),
    .A1(test_mode),
    .A2(reset_n_in),
    .B1(mission_mode),
    .B2(stage_second)
  );

  AO22x1_ASAP7_75t_R reset_mux (
    .Y(reset),
    .A1(test_mode),
    .A2(pin_reset),
    .B1(mission_mode),
    .B2(hold_second)
  );

endmodule
