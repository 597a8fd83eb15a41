// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.937;
  localparam real PCLK_PERIOD = 10.0;

  // Start checking after five pclk cycles of reset, the shortest power-up reset allowed
  localparam int HELD_PCLK_CYCLES = 5;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RUN_PCLK_CYCLES = 40;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [11:0]  fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_credit;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;

  mxu dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // Sample the control outputs mid-cycle on both clocks
  string names [6] = '{"fill_ready", "cmd_credit", "drain_valid", "drain_last", "apb_pready", "apb_pslverr"};
  logic [5:0] controls;
  int unsigned unknown_samples [6];
  realtime first_unknown [6];
  int unsigned samples = 0;
  int unsigned credits = 0;
  bit checking = 1'b0;

  assign controls = {fill_ready, cmd_credit, drain_valid, drain_last, apb_pready, apb_pslverr};

  task automatic sample(string domain);
    if (!checking)
      return;
    samples++;
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(controls[5 - i])) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("xcheck: %s is %b at %0.3f ns (%s sample)", names[i], controls[5 - i], $realtime, domain);
        end
        unknown_samples[i]++;
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge clk) credits += (cmd_credit === 1'b1);
  always @(negedge pclk) sample("pclk");

  // Assert both resets from the start, release them, and run on idle inputs
  initial begin
    int failures;

    $display("xcheck: both resets asserted, inputs idle, test_mode and scan_en low");
    repeat (HELD_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b1;
    $display("xcheck: resets held %0d pclk cycles, checking from %0.3f ns", HELD_PCLK_CYCLES, $realtime);

    repeat (RESET_PCLK_CYCLES - HELD_PCLK_CYCLES) @(posedge pclk);
    #(0.3) rst_n = 1'b1;
    #(2.1) presetn = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns, presetn at %0.3f ns", $realtime - 2.1, $realtime);

    repeat (RUN_PCLK_CYCLES) @(posedge pclk);
    $display("xcheck: %0d samples, %0d credits, fill_ready %b, cmd_credit %b, drain_valid %b, drain_last %b, apb_pready %b, apb_pslverr %b",
             samples, credits, fill_ready, cmd_credit, drain_valid, drain_last, apb_pready, apb_pslverr);

    // Fail a run that never left reset, since it would show no unknowns either
    failures = 0;
    if (fill_ready !== 1'b1) begin
      $display("xcheck: the core is still in reset at the end (fill_ready %b)", fill_ready);
      failures++;
    end
    for (int i = 0; i < 6; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("xcheck: %s unknown in %0d samples, first at %0.3f ns", names[i], unknown_samples[i], first_unknown[i]);
        failures++;
      end
    end
    if (samples == 0 || failures != 0)
      $display("XCHECK FAIL: %0d problems", failures);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
