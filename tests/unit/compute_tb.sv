// Compute core unit testbench
module compute_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int COLUMNS = 4;
  localparam int LANES = 8;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         compute_start = 1'b0;
  logic [9:0]   act_value_row = '0;
  logic [7:0]   act_bitmap_row = '0;
  logic         act_group = 1'b0;
  logic [9:0]   wt_value_row = '0;
  logic [7:0]   wt_bitmap_row = '0;
  logic         wt_group = 1'b1;
  logic [6:0]   blocks = 7'd1;
  logic [6:0]   result_block = '0;
  logic         last = 1'b0;
  logic         window_enable = 1'b1;
  logic         compute_done;
  logic [15:0]  cycle_count;
  logic         act_value_read;
  logic [8:0]   act_value_read_row;
  logic         act_value_read_group;
  logic         act_bitmap_read;
  logic [6:0]   act_bitmap_read_row;
  logic         act_bitmap_read_group;
  logic         wt_value_read;
  logic [8:0]   wt_value_read_row;
  logic         wt_value_read_group;
  logic         wt_bitmap_read;
  logic [6:0]   wt_bitmap_read_row;
  logic         wt_bitmap_read_group;
  logic [63:0]  act_value_data;
  logic [63:0]  act_bitmap_data;
  logic [63:0]  wt_value_data;
  logic [63:0]  wt_bitmap_data;
  logic         row_range;
  logic         swap;
  logic [6:0]   swap_block;
  logic         drain_shift;
  logic [255:0] shadow_column;

  always #0.5 clk = ~clk;

  mxu_compute #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .compute_start         (compute_start),
    .act_value_row         (act_value_row),
    .act_bitmap_row        (act_bitmap_row),
    .act_group             (act_group),
    .wt_value_row          (wt_value_row),
    .wt_bitmap_row         (wt_bitmap_row),
    .wt_group              (wt_group),
    .blocks                (blocks),
    .result_block          (result_block),
    .last                  (last),
    .window_enable         (window_enable),
    .compute_done          (compute_done),
    .cycle_count           (cycle_count),
    .act_value_read        (act_value_read),
    .act_value_read_row    (act_value_read_row),
    .act_value_read_group  (act_value_read_group),
    .act_bitmap_read       (act_bitmap_read),
    .act_bitmap_read_row   (act_bitmap_read_row),
    .act_bitmap_read_group (act_bitmap_read_group),
    .wt_value_read         (wt_value_read),
    .wt_value_read_row     (wt_value_read_row),
    .wt_value_read_group   (wt_value_read_group),
    .wt_bitmap_read        (wt_bitmap_read),
    .wt_bitmap_read_row    (wt_bitmap_read_row),
    .wt_bitmap_read_group  (wt_bitmap_read_group),
    .act_value_data        (act_value_data),
    .act_bitmap_data       (act_bitmap_data),
    .wt_value_data         (wt_value_data),
    .wt_bitmap_data        (wt_bitmap_data),
    .row_range             (row_range),
    .swap                  (swap),
    .swap_block            (swap_block),
    .drain_shift           (drain_shift),
    .shadow_column         (shadow_column)
  );

  // Operand buffers: read data follows one cycle after the read
  logic [63:0] value_store [2][512];
  logic [63:0] bitmap_store [2][128];

  always @(posedge clk) begin
    if (act_value_read) act_value_data <= value_store[act_value_read_group][act_value_read_row];
    if (act_bitmap_read) act_bitmap_data <= bitmap_store[act_bitmap_read_group][act_bitmap_read_row];
    if (wt_value_read) wt_value_data <= value_store[wt_value_read_group][wt_value_read_row];
    if (wt_bitmap_read) wt_bitmap_data <= bitmap_store[wt_bitmap_read_group][wt_bitmap_read_row];
  end

  // Cycle counter and event log
  int cycle = 0;
  int done_cycle = -1;
  int swap_cycle = -1;
  int first_value_read = -1;
  int range_pulses = 0;
  int count_seen = 0;
  int swap_blocks [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (compute_done) begin
      done_cycle <= cycle;
      count_seen <= int'(cycle_count);
    end
    if (swap) begin
      swap_cycle <= cycle;
      swap_blocks.push_back(int'(swap_block));
    end
    if (act_value_read && first_value_read < 0) first_value_read <= cycle;
    if (row_range) range_pulses <= range_pulses + 1;
  end

  // Drain: shift for COLUMNS cycles from the swap cycle on
  int drain_left = 0;
  int drained = 0;
  longint result [LANES][COLUMNS];

  assign drain_shift = swap || (drain_left != 0);

  always @(posedge clk) begin
    if (swap) drain_left <= COLUMNS - 1;
    else if (drain_left != 0) drain_left <= drain_left - 1;
    if (drain_shift) begin
      for (int l = 0; l < LANES; l++) begin
        result[l][COLUMNS-1-drained] = longint'($signed(shadow_column[32*l +: 32]));
      end
      drained = (drained + 1) % COLUMNS;
    end
  end

  // Operand matrices of one tile and expected sums
  int a_matrix [LANES][512];
  int w_matrix [512][COLUMNS];
  longint expected [LANES][COLUMNS];
  int failures = 0;

  function automatic int random_value(int density);
    int v;
    if (int'($urandom_range(99)) >= density) return 0;
    v = int'($urandom_range(255)) - 128;
    if (v == 0) v = 1;
    return v;
  endfunction

  task automatic fill_operands(int k, int act_density, int wt_density);
    for (int p = 0; p < k; p++) begin
      for (int l = 0; l < LANES; l++) a_matrix[l][p] = random_value(act_density);
      for (int c = 0; c < COLUMNS; c++) w_matrix[p][c] = random_value(wt_density);
    end
  endtask

  // Pack one operand into bitmap and value rows
  task automatic pack(int group, int value_base, int bitmap_base, int k, bit weight);
    int bytes;
    int width;
    int v;
    logic [63:0] row;
    width = weight ? COLUMNS : LANES;
    bytes = 0;
    row = '0;
    for (int p = 0; p < k; p++) begin
      logic [7:0] mask;
      mask = '0;
      for (int l = 0; l < width; l++) begin
        v = weight ? w_matrix[p][l] : a_matrix[l][p];
        if (v != 0) begin
          mask[l] = 1'b1;
          row[8*(bytes%8) +: 8] = 8'(v);
          bytes++;
          if (bytes % 8 == 0) begin
            value_store[group][(value_base + bytes/8 - 1) % 512] = row;
            row = '0;
          end
        end
      end
      bitmap_store[group][(bitmap_base + p/8) % 128][8*(p%8) +: 8] = mask;
    end
    if (bytes % 8 != 0) value_store[group][(value_base + bytes/8) % 512] = row;
  endtask

  task automatic accumulate_expected(int k);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int p = 0; p < k; p++) expected[l][c] += longint'(a_matrix[l][p] * w_matrix[p][c]);
      end
    end
  endtask

  // Run one COMPUTE and wait for its completion
  task automatic run_tile(int k, bit wide, bit is_last, int act_base, int wt_base);
    pack(0, act_base, act_base / 4, k, 1'b0);
    pack(1, wt_base, wt_base / 4, k, 1'b1);
    accumulate_expected(k);
    @(posedge clk);
    compute_start <= 1'b1;
    act_value_row <= 10'(act_base);
    act_bitmap_row <= 8'(act_base / 4);
    wt_value_row <= 10'(wt_base);
    wt_bitmap_row <= 8'(wt_base / 4);
    blocks <= 7'(k / 8);
    window_enable <= wide;
    last <= is_last;
    result_block <= 7'd5;
    @(posedge clk);
    compute_start <= 1'b0;
    done_cycle = -1;
    while (done_cycle < 0) @(posedge clk);
    if (is_last) begin
      repeat (COLUMNS + 8) @(posedge clk);
    end
  endtask

  task automatic check(string name, bit condition, string detail);
    if (condition) begin
      $display("PASS %s %s", name, detail);
    end else begin
      $display("FAIL %s %s", name, detail);
      failures++;
    end
  endtask

  function automatic int count_wrong(string name);
    int wrong;
    wrong = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (result[l][c] != longint'(int'(expected[l][c]))) begin
          if (wrong < 4) $display("  %s lane %0d column %0d: got %0d, expected %0d", name, l, c, result[l][c], expected[l][c]);
          wrong++;
        end
      end
    end
    return wrong;
  endfunction

  task automatic check_results(string name);
    int wrong;
    wrong = count_wrong(name);
    check({name, " results"}, wrong == 0, $sformatf("(%0d wrong)", wrong));
    check({name, " swap timing"}, swap_cycle == done_cycle + 4, $sformatf("(done %0d, swap %0d)", done_cycle, swap_cycle));
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) expected[l][c] = 0;
    end
  endtask

  // Start a K=8 last tile from a falling edge
  task automatic start_short_tile(int act_base, int wt_base, int block);
    compute_start = 1'b1;
    act_value_row = 10'(act_base);
    act_bitmap_row = 8'(act_base / 4);
    wt_value_row = 10'(wt_base);
    wt_bitmap_row = 8'(wt_base / 4);
    blocks = 7'd1;
    window_enable = 1'b1;
    last = 1'b1;
    result_block = 7'(block);
    @(negedge clk);
    compute_start = 1'b0;
  endtask

  // Run two last tiles, the second started in the completion cycle of the first
  // Each tile must drain its own sums into its own result block. The second
  // tile is packed first, so that expected holds the first tile's sums.
  longint second_expected [LANES][COLUMNS];

  task automatic run_back_to_back();
    int wrong;
    fill_operands(8, 70, 70);
    pack(0, 120, 30, 8, 1'b0);
    pack(1, 120, 30, 8, 1'b1);
    accumulate_expected(8);
    second_expected = expected;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) expected[l][c] = 0;
    end
    fill_operands(8, 70, 70);
    pack(0, 40, 10, 8, 1'b0);
    pack(1, 40, 10, 8, 1'b1);
    accumulate_expected(8);
    swap_blocks.delete();

    @(negedge clk);
    start_short_tile(40, 40, 3);
    while (!compute_done) @(negedge clk);
    start_short_tile(120, 120, 9);

    while (swap_blocks.size() < 1) @(negedge clk);
    repeat (COLUMNS) @(negedge clk);
    wrong = count_wrong("first of two");
    check("first of two results", wrong == 0, $sformatf("(%0d wrong)", wrong));
    check("first of two block", swap_blocks[0] == 3, $sformatf("(block %0d)", swap_blocks[0]));
    expected = second_expected;

    while (swap_blocks.size() < 2) @(negedge clk);
    repeat (COLUMNS) @(negedge clk);
    wrong = count_wrong("second of two");
    check("second of two results", wrong == 0, $sformatf("(%0d wrong)", wrong));
    check("second of two block", swap_blocks[1] == 9, $sformatf("(block %0d)", swap_blocks[1]));
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) expected[l][c] = 0;
    end
  endtask

  // Watch the tie case picks
  bit tie_watch = 0;
  bit tie_seen = 0;
  bit tie_good = 0;

  always @(posedge clk) begin
    if (tie_watch && !tie_seen && |dut.pick_valid) begin
      tie_seen <= 1;
      tie_good <= dut.pick_valid[0][0] && dut.pick_above[0][0] && dut.pick_slot[0][0] == 2'd0
                  && dut.pick_valid[2][0] && !dut.pick_below[2][0] && !dut.pick_above[2][0] && dut.pick_slot[2][0] == 2'd1
                  && !dut.pick_valid[1][0];
    end
  end

  // Watch the uncontended latency
  int accumulate_cycle = -1;

  always @(posedge clk) begin
    if (accumulate_cycle < 0 && dut.u_array.g_lane[0].g_column[0].u_pe.active != 0) accumulate_cycle <= cycle;
  end

  initial begin
    for (int g = 0; g < 2; g++) begin
      for (int r = 0; r < 512; r++) value_store[g][r] = '0;
      for (int r = 0; r < 128; r++) bitmap_store[g][r] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) expected[l][c] = 0;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    $display("Running uncontended latency");
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) a_matrix[l][p] = 0;
      for (int c = 0; c < COLUMNS; c++) w_matrix[p][c] = 0;
    end
    a_matrix[0][0] = 3;
    w_matrix[0][0] = -5;
    first_value_read = -1;
    accumulate_cycle = -1;
    run_tile(8, 1'b1, 1'b1, 0, 0);
    check_results("latency");
    check("latency E0 to E7", accumulate_cycle == first_value_read + 8, $sformatf("(read in cycle %0d, accumulated at edge %0d)", first_value_read, accumulate_cycle));

    $display("Running dense tile, window on");
    fill_operands(256, 100, 100);
    run_tile(256, 1'b1, 1'b1, 0, 0);
    check_results("dense");
    check("dense cycle count", count_seen == 256, $sformatf("(%0d)", count_seen));

    $display("Running dense tile, window off");
    fill_operands(256, 100, 100);
    run_tile(256, 1'b0, 1'b1, 0, 0);
    check_results("dense narrow");
    check("dense narrow cycle count", count_seen == 256, $sformatf("(%0d)", count_seen));

    $display("Running sparse tile, window on");
    fill_operands(256, 50, 50);
    run_tile(256, 1'b1, 1'b1, 8, 16);
    check_results("sparse");
    check("sparse cycle count", count_seen <= 160, $sformatf("(%0d)", count_seen));

    $display("Running sparse tile, window off");
    fill_operands(256, 50, 50);
    run_tile(256, 1'b0, 1'b1, 8, 16);
    check_results("sparse narrow");
    check("sparse narrow cycle count", count_seen >= 256, $sformatf("(%0d)", count_seen));

    $display("Running tie case");
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < LANES; l++) a_matrix[l][p] = 0;
      for (int c = 0; c < COLUMNS; c++) w_matrix[p][c] = 0;
    end
    a_matrix[1][0] = 7;
    a_matrix[2][1] = -9;
    w_matrix[0][0] = 11;
    w_matrix[1][0] = 13;
    tie_watch = 1;
    run_tile(8, 1'b1, 1'b1, 0, 0);
    tie_watch = 0;
    check_results("tie");
    check("tie picks", tie_seen && tie_good, "(PE 0 keeps lane 1, PE 2 takes its own lane in slot 1)");

    $display("Running zero tiles");
    fill_operands(64, 100, 0);
    run_tile(64, 1'b1, 1'b1, 0, 0);
    check_results("zero weights");
    check("zero weights cycle count", count_seen >= 64, $sformatf("(%0d)", count_seen));
    fill_operands(64, 0, 0);
    run_tile(64, 1'b1, 1'b1, 0, 0);
    check_results("all zero");
    check("all zero cycle count", count_seen >= 16, $sformatf("(%0d)", count_seen));

    $display("Running open tile followed by a last tile");
    fill_operands(128, 60, 70);
    run_tile(128, 1'b1, 1'b0, 100, 200);
    fill_operands(64, 40, 30);
    run_tile(64, 1'b1, 1'b1, 300, 400);
    check_results("chained");

    $display("Running two last tiles back to back");
    run_back_to_back();

    $display("Running wrapped rows");
    range_pulses = 0;
    fill_operands(64, 80, 80);
    run_tile(64, 1'b1, 1'b1, 500, 508);
    check_results("wrapped");
    check("wrapped row range", range_pulses > 0, $sformatf("(%0d pulses)", range_pulses));

    if (failures == 0) $display("PASS compute_tb COLUMNS=%0d", COLUMNS);
    else $display("FAIL compute_tb COLUMNS=%0d (%0d failures)", COLUMNS, failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL compute_tb watchdog");
    $finish;
  end

endmodule
