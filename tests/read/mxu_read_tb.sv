// Result bank read testbench

`timescale 1ns/1ps

module mxu_read_tb;

  localparam int LANES = 8;
  localparam int DEPTH = 16;
  localparam int SETS = 4;
  localparam int RESULT_ROWS = 512;
  localparam int HIGH_BLOCK = 124;
  localparam int MAX_READS = 64;
  localparam real SAMPLE_LEAD = 0.02;
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h08;

  // Connect the tile
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic fill_valid;
  logic fill_ready;
  logic [11:0] fill_addr;
  logic [127:0] fill_data;
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic cmd_credit;
  logic drain_valid;
  logic drain_ready;
  logic [127:0] drain_data;
  logic drain_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [15:0] read;
    logic [15:0] beat;
    logic last;
    logic [127:0] data;
  } beat_t;

  // Hold the run state
  string test_name;
  real period_ns;
  real core_high;
  real core_low;
  int columns;
  longint edge_count;
  event core_sample;
  event apb_sample;

  // Mirror the operands and result banks
  int activations [0:SETS-1][0:LANES-1][0:DEPTH-1];
  int weights [0:SETS-1][0:DEPTH-1][0:7];
  logic [63:0] result_rows [0:RESULT_ROWS-1];
  bit result_known [0:RESULT_ROWS-1];

  // Count credits
  int credits;
  int credits_seen;
  longint credit_edges [$];

  // Follow the drain link
  beat_t expected_beats [$];
  int reads_sent;
  int reads_done;
  int read_first [0:MAX_READS-1];
  int read_beats [0:MAX_READS-1];
  longint read_accepted [0:MAX_READS-1];
  bit read_follows_read [0:MAX_READS-1];
  longint read_first_valid [0:MAX_READS-1];
  longint last_read_done;
  bit last_sent_read;
  bit holding;
  logic [127:0] held_data;
  logic held_last;
  int holds_seen;
  bit stall_enable;
  logic [31:0] stall_state;

  // Report progress and failures

  task automatic progress(input string text);
    $display("[cycle %0d] %s", edge_count, text);
  endtask

  task automatic fail(input string reason);
    $display("[cycle %0d] BENCH FAIL %s", edge_count, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    return state * 32'd1664525 + 32'd1013904223;
  endfunction

  // Drive the core clock and sample 20 ps before each rising edge

  initial begin
    clk = 1'b0;
    edge_count = 0;
    wait (core_low > 0.0);
    forever begin
      #(core_low - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      edge_count = edge_count + 1;
      #(core_high);
      clk = 1'b0;
    end
  end

  // Drive pclk at 10 ns

  initial begin
    pclk = 1'b0;
    #(3.3);
    forever begin
      #(4.9);
      ->apb_sample;
      #(0.1);
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
    end
  end

  // Stop a hung run

  initial begin
    #(200000.0);
    fail("watchdog: the run did not finish within 200 us");
  end

  // Withhold drain_ready at random when stalls are on

  initial begin
    drain_ready = 1'b1;
    forever begin
      @(negedge clk);
      stall_state = next_random(stall_state);
      drain_ready = !stall_enable || stall_state[31:29] >= 3'd3;
    end
  end

  // Check one drain beat

  task automatic check_drain();
    beat_t beat;
    int read;
    int row;
    longint start;
    if (drain_valid !== 1'b1) begin
      if (drain_valid !== 1'b0) fail("drain_valid is unknown");
      if (holding) fail("drain_valid fell before its beat was accepted");
      return;
    end
    if (expected_beats.size() == 0) fail("drain_valid high with no READ beat due");
    beat = expected_beats[0];
    read = int'(beat.read);
    row = read_first[read] + 2 * int'(beat.beat);

    // Check the first beat's timing behind another READ
    if (beat.beat == 0 && read_first_valid[read] < 0) begin
      read_first_valid[read] = edge_count;
      if (read_follows_read[read]) begin
        start = read_accepted[read] + 1;
        if (start < last_read_done + 1) start = last_read_done + 1;
        if (edge_count != start + 2)
          fail($sformatf("READ %0d: first beat valid after edge %0d, expected after edge %0d", read, edge_count,
                         start + 2));
      end
    end

    if (holding && (drain_data !== held_data || drain_last !== held_last))
      fail($sformatf("READ %0d beat %0d changed while drain_ready was low", read, beat.beat));
    for (int half = 0; half < 2; half++) begin
      if (drain_data[64 * half +: 64] !== beat.data[64 * half +: 64])
        fail($sformatf("READ %0d beat %0d row %0d: got %h, expected %h", read, beat.beat,
                       (row + half) % RESULT_ROWS, drain_data[64 * half +: 64], beat.data[64 * half +: 64]));
    end
    if (drain_last !== beat.last)
      fail($sformatf("READ %0d: drain_last is %b on beat %0d of %0d", read, drain_last, beat.beat, read_beats[read]));

    if (drain_ready) begin
      holding = 0;
      void'(expected_beats.pop_front());
      if (beat.last) begin
        reads_done++;
        last_read_done = edge_count + 1;
        progress($sformatf("READ %0d of %0d beats from row %0d done", read, read_beats[read], read_first[read]));
      end
    end else begin
      holding = 1;
      held_data = drain_data;
      held_last = drain_last;
      holds_seen++;
    end
  endtask

  // Count credits and follow the drain link

  initial begin
    forever begin
      @(core_sample);
      if (rst_n === 1'b1) begin
        if (cmd_credit === 1'b1) begin
          credits++;
          credits_seen++;
          credit_edges.push_back(edge_count);
          if (credits > 4) fail("more than four credits returned");
        end else if (cmd_credit !== 1'b0) begin
          fail("cmd_credit is unknown");
        end
        check_drain();
      end
    end
  end

  // Drive the links

  task automatic fill_beat(input logic [11:0] address, input logic [127:0] data);
    if (fill_ready !== 1'b1) fail("fill_ready low out of reset");
    fill_valid = 1'b1;
    fill_addr = address;
    fill_data = data;
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_command(input logic [63:0] word);
    int waited;
    waited = 0;
    while (credits == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) fail("no credit came back within 1000 cycles");
    end
    cmd_valid = 1'b1;
    cmd_data = word;
    credits--;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(apb_sample);
      waited++;
      if (waited > 50) fail($sformatf("APB read of %h got no apb_pready", address));
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) fail($sformatf("APB read of %h refused", address));
    value = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (credits != 4 || expected_beats.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("commands did not complete: %0d credits held, %0d of %0d READs done, %0d beats due", credits,
                       reads_done, reads_sent, expected_beats.size()));
    end
  endtask

  // Make operand sets with zeros in both operands

  task automatic make_operands();
    logic [31:0] state;
    state = 32'h5EED_0001;
    for (int set = 0; set < SETS; set++) begin
      for (int k = 0; k < DEPTH; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          state = next_random(state);
          activations[set][lane][k] = state[31:29] < 3'd3 ? 0 : int'($signed(state[23:16]));
          if (state[31:29] >= 3'd3 && state[23:16] == 8'd0) activations[set][lane][k] = 1;
        end
        for (int column = 0; column < 8; column++) begin
          state = next_random(state);
          weights[set][k][column] = column >= columns || state[31:30] == 2'd0 ? 0 : int'($signed(state[23:16]));
          if (column < columns && state[31:30] != 2'd0 && state[23:16] == 8'd0) weights[set][k][column] = -1;
        end
      end
    end
  endtask

  // Fill one operand as bitmap and value streams

  task automatic fill_stream(input int set, input bit group);
    logic [63:0] bitmaps [0:1];
    logic [63:0] values [0:15];
    int count;
    int value;
    bitmaps[0] = '0;
    bitmaps[1] = '0;
    for (int row = 0; row < 16; row++) values[row] = '0;
    count = 0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int index = 0; index < 8; index++) begin
        value = group ? weights[set][k][index] : activations[set][index][k];
        if (value != 0) begin
          bitmaps[k / 8][8 * (k % 8) + index] = 1'b1;
          values[count / 8][8 * (count % 8) +: 8] = value[7:0];
          count++;
        end
      end
    end
    for (int pair = 0; pair < 8; pair++)
      fill_beat({1'b1, group, 1'b0, 9'(16 * set + 2 * pair)}, {values[2 * pair + 1], values[2 * pair]});
    fill_beat({1'b1, group, 1'b1, 9'(2 * set)}, {bitmaps[1], bitmaps[0]});
  endtask

  task automatic fill_operands(input int sets);
    for (int set = 0; set < sets; set++) begin
      fill_stream(set, 1'b0);
      fill_stream(set, 1'b1);
    end
    repeat (4) @(negedge clk);
    progress($sformatf("filled %0d operand sets", sets));
  endtask

  // Mirror a COMPUTE marked last in the result banks

  task automatic write_tile(input int set, input int block);
    int row;
    logic [31:0] sums [0:LANES-1];
    logic [63:0] value;
    for (int column = 0; column < columns; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sums[lane] = '0;
        for (int k = 0; k < DEPTH; k++) sums[lane] += activations[set][lane][k] * weights[set][k][column];
      end
      for (int index = 0; index < 4; index++) begin
        row = (4 * block + 4 * column + index) % RESULT_ROWS;
        value = {sums[2 * index + 1], sums[2 * index]};
        if (result_known[row] && result_rows[row] == value) fail($sformatf("operands leave row %0d unchanged", row));
        result_rows[row] = value;
        result_known[row] = 1;
      end
    end

    // Keep every row of a bank distinct, so that a stale row cannot pass
    for (int first = 0; first < RESULT_ROWS; first++) begin
      if (!result_known[first]) continue;
      if (result_rows[first] == '0) fail($sformatf("result row %0d is zero", first));
      for (int second = first + 4; second < RESULT_ROWS; second += 4)
        if (result_known[second] && result_rows[first] == result_rows[second])
          fail($sformatf("result rows %0d and %0d are equal", first, second));
    end
  endtask

  // Send commands

  task automatic send_compute(input int set, input int block);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[8:0] = 9'(16 * set);
    word[15:9] = 7'(2 * set);
    word[16] = 1'b0;
    word[25:17] = 9'(16 * set);
    word[32:26] = 7'(2 * set);
    word[33] = 1'b1;
    word[39:34] = 6'(DEPTH / 8 - 1);
    word[46:40] = 7'(block);
    word[47] = 1'b1;
    write_tile(set, block);
    last_sent_read = 0;
    send_command(word);
    progress($sformatf("COMPUTE of set %0d into block %0d sent", set, block));
  endtask

  task automatic send_read(input int first, input int beats);
    logic [63:0] word;
    beat_t beat;
    int row;
    int read;
    read = reads_sent;
    if (read >= MAX_READS) fail("too many READs for the bench's tables");
    word = '0;
    word[63:62] = 2'b10;
    word[8:0] = 9'(first);
    word[16:9] = 8'(beats - 1);
    read_first[read] = first;
    read_beats[read] = beats;
    read_first_valid[read] = -1;
    read_follows_read[read] = last_sent_read;
    for (int index = 0; index < beats; index++) begin
      beat.read = 16'(read);
      beat.beat = 16'(index);
      beat.last = index == beats - 1;
      for (int half = 0; half < 2; half++) begin
        row = (first + 2 * index + half) % RESULT_ROWS;
        if (!result_known[row]) fail($sformatf("READ %0d covers row %0d, which holds no result", read, row));
        beat.data[64 * half +: 64] = result_rows[row];
      end
      expected_beats.push_back(beat);
    end
    reads_sent++;
    last_sent_read = 1;
    while (credits == 0) @(negedge clk);
    read_accepted[read] = edge_count + 1;
    send_command(word);
  endtask

  // Reset both domains and take the initial credits

  task automatic power_on();
    logic [31:0] value;
    int waited;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    progress("rst_n released");
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20) fail("fill_ready did not rise after reset");
    end
    wait_idle();
    progress("four initial credits taken");
    apb_read(REG_CONFIG, value);
    columns = int'(value[15:8]);
    if (value[7:0] != 8'd8 || columns < 3 || columns > 5) fail($sformatf("CONFIG reads %h", value));
    progress($sformatf("CONFIG: %0d columns", columns));
  endtask

  // Load the two resident tiles

  task automatic load_tiles();
    fill_operands(SETS);
    send_compute(0, 0);
    send_compute(1, HIGH_BLOCK);
  endtask

  // Start every bank, back to back and repeated

  task automatic run_banks();
    load_tiles();
    send_read(0, 8);
    send_read(2, 1);
    send_read(5, 3);
    send_read(4 * HIGH_BLOCK + 2, 1);
    send_read(4 * HIGH_BLOCK + 11, 4);
    send_read(1, 1);
    send_read(10, 3);
    send_read(10, 3);
    send_read(4 * HIGH_BLOCK, 8);
    send_read(3, 2);
    send_read(4 * HIGH_BLOCK + 14, 3);
    send_read(6, 1);
    send_read(6, 1);
    send_read(4 * HIGH_BLOCK + 7, 1);
    send_read(12, 2);
    send_read(4 * HIGH_BLOCK + 6, 5);
    wait_idle();
  endtask

  // Read under back-pressure, with the row_range flag on wrapping reads

  task automatic run_stall();
    logic [31:0] status;
    load_tiles();
    stall_enable = 1;
    send_read(0, 8);
    send_read(6, 5);
    send_read(4 * HIGH_BLOCK + 2, 4);
    send_read(13, 1);
    send_read(4 * HIGH_BLOCK + 9, 2);
    send_read(2, 7);
    send_read(2, 7);
    wait_idle();
    apb_read(REG_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS reads %h before any row wrapped", status));

    send_read(4 * HIGH_BLOCK + 11, 6);
    send_read(4 * HIGH_BLOCK + 14, 2);
    send_read(4 * HIGH_BLOCK + 1, 8);
    wait_idle();
    apb_read(REG_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS reads %h after wrapping reads", status));
    if (holds_seen == 0) fail("no beat was held by back-pressure");
    progress($sformatf("STATUS.row_range set by the wrapping reads, %0d held beats checked", holds_seen));
  endtask

  // Queue a READ right behind a COMPUTE marked last and check its start

  task automatic compute_then_read(input int set, input int block, input int first, input int beats,
                                   input bit stall);
    int credit_index;
    int read;
    longint finished;
    wait_idle();
    stall_enable = stall;
    credit_index = credits_seen;
    read = reads_sent;
    send_compute(set, block);
    send_read(first, beats);
    wait_idle();
    stall_enable = 0;

    // Date the COMPUTE by its credit, one cycle after it completes, and expect the first beat after edge T + C + 8
    finished = credit_edges[credit_index] - 1;
    if (read_first_valid[read] != finished + columns + 8)
      fail($sformatf("READ %0d behind COMPUTE done at edge %0d: first beat valid after edge %0d, expected %0d", read,
                     finished, read_first_valid[read], finished + columns + 8));
    progress($sformatf("READ %0d started at edge %0d, %0d edges after the COMPUTE", read, read_first_valid[read] - 2,
                       read_first_valid[read] - 2 - finished));
  endtask

  task automatic run_after_drain();
    load_tiles();
    send_read(0, 8);
    send_read(4 * HIGH_BLOCK, 8);
    compute_then_read(2, 0, 4 * (columns - 1), 2, 0);
    compute_then_read(3, HIGH_BLOCK, 4 * HIGH_BLOCK + 4 * (columns - 1) + 2, 3, 0);
    compute_then_read(0, 0, 2, 1, 1);
    compute_then_read(1, HIGH_BLOCK, 4 * HIGH_BLOCK + 1, 2, 1);
    compute_then_read(2, 0, 3, 1, 0);
    compute_then_read(3, 0, 4 * (columns - 1) + 1, 1, 0);
  endtask

  initial begin
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    columns = 4;
    credits = 0;
    credits_seen = 0;
    reads_sent = 0;
    reads_done = 0;
    last_read_done = -1;
    last_sent_read = 0;
    holding = 0;
    holds_seen = 0;
    stall_enable = 0;
    stall_state = 32'h0BAD_F00D;
    for (int row = 0; row < RESULT_ROWS; row++) begin
      result_rows[row] = '0;
      result_known[row] = 0;
    end

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    if (!$value$plusargs("test=%s", test_name)) test_name = "banks";
    progress($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    // Run the selected test
    power_on();
    make_operands();
    case (test_name)
      "banks": run_banks();
      "stall": run_stall();
      "after_drain": run_after_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (reads_done != reads_sent) fail($sformatf("%0d of %0d READs done", reads_done, reads_sent));
    progress($sformatf("%0d READs checked", reads_done));
    $display("BENCH PASS");
    $finish;
  end

endmodule
