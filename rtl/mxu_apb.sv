// APB3 slave

module mxu_apb (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        output_enable,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // bridge to the core clock
  output logic        request_toggle,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [8:0]  request_low,
  output logic [6:0]  request_high,
  input  logic        acknowledge_toggle,
  input  logic [23:0] response_data,
  input  logic        response_refused,
  input  logic        core_ready
);

  logic acknowledge_seen;
  logic ready_seen;
  logic settled;
  logic idle;
  logic busy;
  logic ready;
  logic error;
  logic refuse;
  logic start;
  logic finish;
  logic clear_request;
  logic request_clk;
  logic response_clk;
  logic [23:0] read_data;

  // Bring the acknowledge and core-ready into the APB clock
  mxu_sync acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_seen)
  );

  mxu_sync ready_sync (
    .clk(pclk),
    .async_in(core_ready),
    .sync_out(ready_seen)
  );

  // Refuse while the core is in reset, start when the last access has settled
  assign settled = acknowledge_seen == request_toggle;
  assign idle = !reset & !busy & !ready;
  assign refuse = idle & apb_psel & apb_penable & !ready_seen;
  assign start = idle & apb_psel & apb_penable & ready_seen & settled;
  assign finish = busy & settled;

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      busy <= start | (busy & !settled);
      ready <= refuse | finish;
      error <= refuse | (finish & response_refused);
    end
  end

  // Low from the reset's assertion until the logic behind the synchronizer is out of reset
  assign apb_pready = ready & output_enable & !reset;
  assign apb_pslverr = error & output_enable & !reset;

  // Clear the request only while both sides are in reset, so that the core sees no false toggle
  assign clear_request = reset & !ready_seen;

  always_ff @(posedge pclk) begin
    if (clear_request)
      request_toggle <= 1'b0;
    else if (start)
      request_toggle <= !request_toggle;
  end

  // Hold address, direction and the data bits that registers use
  mxu_clock_gate request_gate (
    .clk(pclk),
    .enable(start | clear_request),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (clear_request) begin
      request_address <= 6'd0;
      request_write <= 1'b0;
      request_low <= 9'd0;
      request_high <= 7'd0;
    end else begin
      request_address <= apb_paddr[7:2];
      request_write <= apb_pwrite;
      request_low <= apb_pwdata[8:0];
      request_high <= apb_pwdata[22:16];
    end
  end

  // Capture the read data when the core answers
  mxu_clock_gate response_gate (
    .clk(pclk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= response_data;
  end

  // Read bits 30:23 of every register as zero
  assign apb_prdata = {read_data[23], 8'd0, read_data[22:0]};

endmodule
