// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      length = LENGTH[chain] > length ? LENGTH[chain] : length;
    return length;
  endfunction

  // Shift twice the longest chain, so that every chain passes a full pattern of its own length
  localparam int SHIFTS = 2 * longest() + 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;

  mxu dut (.*);

  bit pattern [CHAINS][SHIFTS];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];

  // Compare each chain's output with the bit that entered LENGTH shifts earlier
  task automatic compare(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered;
      logic expected;

      entered = shift + 1 - LENGTH[chain];
      if (entered < 0)
        continue;
      expected = pattern[chain][entered] ^ INVERTED[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 3)
          $display("scan shift: chain %0d shift %0d: scan_out %b, expected %b (bit %0d)",
                   chain, shift, scan_out[chain], expected, entered);
        errors[chain]++;
      end
    end
  endtask

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++)
        pattern[chain][shift] = 1'($urandom);

    $display("scan shift: %0d chains, test_mode and scan_en high, clk and pclk at %0.1f ns, %0d shifts",
             CHAINS, PERIOD, SHIFTS);

    // Drive at the falling edge, shift at the rising edge, and compare at the next falling edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      #(PERIOD / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      compare(shift);
      if ((shift + 1) % 250 == 0)
        $display("scan shift: %0d of %0d shifts at %0.0f ns", shift + 1, SHIFTS, $realtime);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d on %s, %4d flops, %s, %4d bits compared, %0d wrong",
               chain, CLOCK[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain])
        failed++;
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
