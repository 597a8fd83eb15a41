// Lavender-MXU testbench

`timescale 1ns / 1ps

module mxu_tb;

  localparam int LANES = 8;
  localparam int VECTOR_WORDS = 32768;
  localparam int MAX_COMMANDS = 2048;
  localparam real SAMPLE_LEAD = 0.02;

  // Decode the vector generator's steps
  localparam int STEP_END = 8'h00;
  localparam int STEP_FILL = 8'h01;
  localparam int STEP_COMPUTE = 8'h02;
  localparam int STEP_COMMAND = 8'h03;
  localparam int STEP_APB_WRITE = 8'h04;
  localparam int STEP_APB_READ = 8'h05;
  localparam int STEP_WAIT_COMMAND = 8'h06;
  localparam int STEP_WAIT_CYCLES = 8'h07;
  localparam int STEP_COUNTS = 8'h08;
  localparam int STEP_POLL = 8'h09;
  localparam int STEP_STALL = 8'h0A;
  localparam int STEP_STATUS = 8'h0B;
  localparam int STEP_NOTE = 8'h0C;
  localparam int STEP_PAUSE = 8'h0D;
  localparam int STEP_FILL_WITH_NEXT = 8'h0E;
  localparam int STEP_FILL_AT = 8'h0F;
  localparam int STEP_APB_WRITE_MID = 8'h10;
  localparam int STEP_WAIT_IDLE = 8'h11;
  localparam int STEP_FIGURE = 8'h12;

  // Address the registers
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h0C;
  localparam logic [7:0] REG_ACT_BASE = 8'h10;
  localparam logic [7:0] REG_WT_BASE = 8'h14;
  localparam logic [31:0] BASE_MASK = 32'h007F_01FF;
  localparam logic [31:0] BAD_COMMAND = 32'h4;

  localparam int KIND_COMPUTE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_BAD = 3;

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

  // Hold the run state
  string test_name;
  real period_ns;
  real core_high;
  real core_low;
  int columns;
  bit failed;
  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int pc;

  // Number edges and sample points
  event core_sample;
  event sample_done;
  event apb_sample;
  longint edge_count;
  longint apb_edges;

  // Track every command
  int command_kind [0:MAX_COMMANDS-1];
  longint command_accepted [0:MAX_COMMANDS-1];
  longint command_start [0:MAX_COMMANDS-1];
  longint command_done [0:MAX_COMMANDS-1];
  int command_pointer [0:MAX_COMMANDS-1];
  bit command_finished [0:MAX_COMMANDS-1];
  bit command_dropped [0:MAX_COMMANDS-1];
  bit command_expect_drop [0:MAX_COMMANDS-1];
  logic [63:0] command_word [0:MAX_COMMANDS-1];
  int command_beat [0:MAX_COMMANDS-1];
  int script_ids [0:MAX_COMMANDS-1];
  int commands_issued;
  int script_commands;
  int inflight [$];
  int driving_id;
  longint last_done;
  longint last_write_edge;
  int last_write_block;
  int last_compute_id;

  // Count credits
  longint credit_due [$];
  longint last_credit_slot;
  int credits;
  bit initial_pending;
  longint initial_first;
  longint initial_last;
  longint release_cycle;
  bit fill_ready_seen;

  // Follow the drain link
  int stall_percent;
  bit hold_pending;
  logic [127:0] held_data;
  logic held_last;

  // Mirror accumulators and result banks
  logic [63:0] result_rows [0:511];
  bit result_known [0:511];
  logic [31:0] accumulators [0:LANES*5-1];

  // Mirror the cycle-count FIFO
  int expected_counts [$];
  int last_popped;
  int max_popped;
  int popped_total;

  // Skip the core checks while test_mode takes the resets from the pins
  bit pin_resets;

  // Serialize APB accesses
  bit apb_busy;
  bit poll_on;
  bit poll_busy;
  int apb_count;
  realtime core_reset_fall;
  realtime core_reset_rise;
  realtime apb_start_time;

  // Report

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("[%0.1f ns] cycle %0d: %s", $realtime, edge_count, reason);
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  task automatic progress(input string text);
    $display("[%0.1f ns] cycle %0d: %s", $realtime, edge_count, text);
  endtask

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

  // Drive the APB clock out of phase with the core clock

  initial begin
    pclk = 1'b0;
    apb_edges = 0;
    #(3.3);
    forever begin
      #(5.0 - 0.1);
      ->apb_sample;
      #(0.1);
      pclk = 1'b1;
      apb_edges = apb_edges + 1;
      #(5.0);
      pclk = 1'b0;
    end
  end

  // Stop a hung run

  initial begin
    #(3000000.0);
    fail("watchdog: the run did not finish within 3 ms");
  end

  // Withhold drain_ready at random

  always @(negedge clk) begin
    drain_ready <= ($urandom_range(99) >= stall_percent);
  end

  // Schedule a credit

  function automatic void schedule_credit(input longint completion);
    longint slot;
    slot = completion + 1;
    if (slot <= last_credit_slot) slot = last_credit_slot + 1;
    credit_due.push_back(slot);
    last_credit_slot = slot;
  endfunction

  // Write the result rows of a COMPUTE marked last

  function automatic int result_row(input int block, input int column, input int index);
    return (4 * block + 4 * column + index) % 512;
  endfunction

  task automatic write_results(input int block, input bit known);
    for (int column = 0; column < columns; column++) begin
      for (int index = 0; index < 4; index++) begin
        result_rows[result_row(block, column, index)] = {accumulators[(2 * index + 1) * 5 + column],
                                                        accumulators[(2 * index) * 5 + column]};
        result_known[result_row(block, column, index)] = known;
      end
    end
    for (int i = 0; i < LANES * 5; i++) accumulators[i] = 32'd0;
  endtask

  // Retire a completed command

  task automatic complete_command(input int id, input longint completion, input bit credit_now);
    int pointer;
    int lanes_columns;
    logic [31:0] expected_cycles;
    command_done[id] = completion;
    command_finished[id] = 1;
    last_done = completion;
    void'(inflight.pop_front());
    if (!credit_now) schedule_credit(completion);
    if (command_kind[id] != KIND_COMPUTE) return;

    pointer = command_pointer[id];
    expected_cycles = vectors[pointer + 4];
    if (expected_counts.size() < 8) expected_counts.push_back(expected_cycles == 32'hFFFF_FFFF ? -1 : int'(expected_cycles));
    if (vectors[pointer + 3] == 32'hFFFF_FFFF) begin
      for (int i = 0; i < LANES * 5; i++) accumulators[i] = 32'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int column = 0; column < columns; column++) begin
          accumulators[lane * 5 + column] += vectors[pointer + 5 + lane * columns + column];
        end
      end
    end
    if (command_word[id][47]) begin
      write_results(int'(command_word[id][46:40]), vectors[pointer + 3] != 32'hFFFF_FFFF);
      last_write_edge = completion + 4 + columns;
      last_write_block = int'(command_word[id][46:40]);
    end
  endtask

  // Start and complete the head of the queue

  task automatic advance_commands(input longint cycle);
    int id;
    int pointer;
    while (inflight.size() > 0) begin
      id = inflight[0];
      if (command_start[id] < 0) begin
        command_start[id] = command_accepted[id] + 1;
        if (command_start[id] < last_done + 1) command_start[id] = last_done + 1;
      end
      if (command_kind[id] != KIND_COMPUTE) return;
      pointer = command_pointer[id];
      if (vectors[pointer + 3] == 32'hFFFF_FFFF) return;
      if (command_start[id] + longint'(vectors[pointer + 3]) > cycle + 1) return;
      if (command_start[id] + longint'(vectors[pointer + 3]) < cycle + 1) fail("tracker fell behind a COMPUTE");
      complete_command(id, cycle + 1, 0);
      progress($sformatf("COMPUTE %0d done at edge %0d (start %0d, %0d cycles expected)", id, cycle + 1,
                         command_start[id], vectors[pointer + 4]));
    end
  endtask

  // Check cmd_credit

  task automatic check_credit(input longint cycle);
    bit expected;
    int id;
    expected = credit_due.size() > 0 && credit_due[0] == cycle;
    if (credit_due.size() > 0 && credit_due[0] < cycle) fail("credit schedule fell behind");
    if (cmd_credit) begin
      if (expected) begin
        void'(credit_due.pop_front());
        credits++;
      end else if (initial_pending) begin
        if (cycle < initial_first)
          fail($sformatf("initial credit in cycle %0d, before cycle %0d (release in cycle %0d)", cycle,
                         initial_first, release_cycle));
        initial_pending = 0;
        credits++;
        for (int i = 1; i <= 3; i++) credit_due.push_back(cycle + i);
        last_credit_slot = cycle + 3;
        progress($sformatf("first initial credit %0d cycles after release", cycle - release_cycle));
      end else if (inflight.size() > 0 && command_start[inflight[0]] >= 0 && command_start[inflight[0]] <= cycle - 1
                   && (command_kind[inflight[0]] == KIND_BAD
                       || (command_kind[inflight[0]] == KIND_COMPUTE
                           && vectors[command_pointer[inflight[0]] + 3] == 32'hFFFF_FFFF))) begin
        id = inflight[0];
        if (command_kind[id] == KIND_BAD && cycle - 1 > command_start[id] + 1)
          fail($sformatf("unknown opcode completed at edge %0d, started at %0d", cycle - 1, command_start[id]));
        credits++;
        last_credit_slot = cycle;
        complete_command(id, cycle - 1, 1);
        progress($sformatf("command %0d (untimed) done at edge %0d, start %0d", id, cycle - 1, command_start[id]));
      end else begin
        fail($sformatf("cmd_credit high in cycle %0d with no credit due", cycle));
      end
    end else begin
      if (expected) fail($sformatf("credit due in cycle %0d is missing", cycle));
      if (initial_pending && cycle > initial_last)
        fail($sformatf("no initial credit by cycle %0d after release in cycle %0d", cycle, release_cycle));
    end
  endtask

  // Check the drain link

  task automatic check_drain(input longint cycle);
    int id;
    int beat;
    int beats;
    int row;
    logic [127:0] expected;
    if (!drain_valid) begin
      if (hold_pending) fail("drain_valid fell before its beat was accepted");
      return;
    end
    if (inflight.size() == 0 || command_kind[inflight[0]] != KIND_READ) fail("drain_valid high with no READ running");
    id = inflight[0];
    if (cycle <= last_done + 1) fail("drain_valid before the READ could start");
    if (cycle <= last_write_edge) fail("drain_valid before the results of an earlier COMPUTE were written");
    if (hold_pending && (drain_data !== held_data || drain_last !== held_last)) fail("drain beat changed before it was accepted");
    beat = command_beat[id];
    beats = int'(command_word[id][16:9]) + 1;
    row = int'(command_word[id][8:0]) + 2 * beat;
    for (int half = 0; half < 2; half++) begin
      if (result_known[(row + half) % 512] && drain_data[64 * half +: 64] !== result_rows[(row + half) % 512])
        fail($sformatf("READ %0d beat %0d row %0d: got %h, expected %h", id, beat, (row + half) % 512,
                       drain_data[64 * half +: 64], result_rows[(row + half) % 512]));
    end
    if (drain_last !== (beat == beats - 1)) fail($sformatf("drain_last wrong on beat %0d of %0d", beat, beats));
    if (drain_ready) begin
      hold_pending = 0;
      command_beat[id] = beat + 1;
      if (beat == beats - 1) begin
        complete_command(id, cycle + 1, 0);
        progress($sformatf("READ %0d of %0d beats done at edge %0d", id, beats, cycle + 1));
      end
    end else begin
      hold_pending = 1;
      held_data = drain_data;
      held_last = drain_last;
    end
  endtask

  // Take commands accepted at the next edge

  task automatic accept_command(input longint cycle);
    int id;
    if (cmd_valid !== 1'b1) return;
    id = driving_id;
    command_accepted[id] = cycle + 1;
    if (command_expect_drop[id]) begin
      command_dropped[id] = 1;
      progress($sformatf("command %0d sent past the credits", id));
      return;
    end
    inflight.push_back(id);
  endtask

  // Check fill_ready

  task automatic check_fill_ready(input longint cycle);
    if (fill_ready === 1'b1) begin
      if (cycle <= release_cycle + 1) fail("fill_ready rose before the reset synchronizer could release");
      fill_ready_seen = 1;
    end else begin
      if (fill_ready_seen) fail("fill_ready fell with the core out of reset");
      if (cycle >= release_cycle + 8) fail("fill_ready still low 8 cycles after rst_n was released");
    end
  endtask

  // Check the core outputs

  always @(core_sample) begin
    if (rst_n !== 1'b1) begin
      if (fill_ready !== 1'b0 || cmd_credit !== 1'b0 || drain_valid !== 1'b0)
        if (edge_count > 2) fail("fill_ready, cmd_credit or drain_valid high while rst_n is low");
    end else if (!pin_resets) begin
      check_fill_ready(edge_count);
      check_credit(edge_count);
      check_drain(edge_count);
      accept_command(edge_count);
      advance_commands(edge_count);
    end
    ->sample_done;
  end

  // Check the APB outputs

  always @(apb_sample) begin
    if (presetn !== 1'b1 && apb_edges > 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high while presetn is low");
    if (presetn === 1'b1 && apb_edges > 2) begin
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1) fail("apb_pslverr high without apb_pready");
      if (apb_pready !== 1'b0 && (apb_psel !== 1'b1 || apb_penable !== 1'b1))
        fail("apb_pready high outside the access phase of an access");
    end
  end

  // Reset the core

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    #(0.001);
    if (fill_ready !== 1'b0 || cmd_credit !== 1'b0 || drain_valid !== 1'b0)
      fail("fill_ready, cmd_credit or drain_valid did not fall at once with rst_n");
    if (last_write_edge >= edge_count) begin
      for (int column = 0; column < columns; column++)
        for (int index = 0; index < 4; index++) result_known[result_row(last_write_block, column, index)] = 0;
    end
    foreach (inflight[i]) command_dropped[inflight[i]] = 1;
    inflight.delete();
    credit_due.delete();
    expected_counts.delete();
    credits = 0;
    initial_pending = 0;
    hold_pending = 0;
    fill_ready_seen = 0;
    last_done = -1;
    last_credit_slot = -1;
    for (int i = 0; i < LANES * 5; i++) accumulators[i] = 32'd0;
    progress("rst_n asserted");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    release_cycle = edge_count;
    initial_pending = 1;
    initial_first = release_cycle + 20;
    initial_last = release_cycle + 22;
    progress("rst_n released");
  endtask

  // Run one APB access, driven at falling edges and sampled before rising ones

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            input bit immediate = 0);
    int waited;
    bit must_fail;
    bit must_pass;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1;
    if (!immediate) @(negedge pclk);
    must_fail = rst_n === 1'b0 && $realtime - core_reset_fall > 40.0;
    must_pass = rst_n === 1'b1 && $realtime - core_reset_rise > 80.0 && presetn === 1'b1;
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    aborted = 0;
    error = 0;
    read_data = 32'd0;
    forever begin
      @(apb_sample);
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 64) fail($sformatf("APB access to %h never ended", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 0;
    if (aborted) return;
    if (rst_n !== 1'b1 || core_reset_fall > apb_start_time) must_pass = 0;
    if (core_reset_rise > apb_start_time) must_fail = 0;
    if (must_fail && !(error && waited == 1))
      fail($sformatf("APB access to %h with the core in reset ended after %0d wait cycles, apb_pslverr %b", address,
                     waited, error));
    if (must_pass && error) fail($sformatf("APB access to %h refused with the core running", address));
    if (!error) apb_count++;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) fail($sformatf("APB write to %h failed", address));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (error || aborted) fail($sformatf("APB read of %h failed", address));
  endtask

  // Pop cycle counts

  task automatic check_count(input logic [31:0] value, output bit empty);
    int expected;
    empty = 0;
    if (value[31] !== 1'b1) begin
      if (value !== 32'd0) fail($sformatf("CYCLES reads %h with no valid entry", value));
      empty = 1;
      return;
    end
    if (expected_counts.size() == 0) fail($sformatf("CYCLES holds %0d with no finished COMPUTE", value[15:0]));
    expected = expected_counts.pop_front();
    if (expected >= 0 && int'(value[15:0]) != expected)
      fail($sformatf("cycle count %0d, model gives %0d", value[15:0], expected));
    if (expected >= 0) begin
      last_popped = int'(value[15:0]);
      if (last_popped > max_popped) max_popped = last_popped;
      popped_total++;
    end
  endtask

  task automatic pop_count(output bit empty);
    logic [31:0] value;
    apb_read(REG_CYCLES, value);
    check_count(value, empty);
  endtask

  task automatic drain_counts();
    bit empty;
    int popped;
    popped = 0;
    empty = 0;
    while (!empty) begin
      pop_count(empty);
      if (!empty) popped++;
      if (popped > 16) fail("CYCLES never reads empty");
    end
    if (expected_counts.size() != 0) fail($sformatf("%0d cycle counts missing from CYCLES", expected_counts.size()));
    progress($sformatf("%0d cycle counts match the model", popped));
  endtask

  initial begin
    poll_busy = 0;
    forever begin
      bit empty;
      wait (poll_on);
      poll_busy = 1;
      while (poll_on) pop_count(empty);
      poll_busy = 0;
    end
  end

  // Drive the fill and command links

  task automatic release_links();
    if (fill_valid || cmd_valid) begin
      @(negedge clk);
      fill_valid = 1'b0;
      cmd_valid = 1'b0;
    end
  endtask

  task automatic fill_beat(input logic [11:0] address, input logic [127:0] data);
    @(negedge clk);
    cmd_valid = 1'b0;
    fill_valid = 1'b1;
    fill_addr = address;
    fill_data = data;
    @(sample_done);
    while (fill_ready !== 1'b1) @(sample_done);
  endtask

  task automatic new_command(input logic [63:0] word, input int pointer, output int id);
    id = commands_issued;
    commands_issued++;
    if (commands_issued >= MAX_COMMANDS) fail("too many commands");
    command_word[id] = word;
    command_pointer[id] = pointer;
    command_kind[id] = word[63:62] == 2'b01 ? KIND_COMPUTE : word[63:62] == 2'b10 ? KIND_READ : KIND_BAD;
    command_start[id] = -1;
    command_done[id] = -1;
    command_finished[id] = 0;
    command_dropped[id] = 0;
    command_expect_drop[id] = 0;
    command_beat[id] = 0;
  endtask

  // Send one command, ignoring credits when forced
  task automatic send_command(input int id, input bit force_send, input bit with_fill, input logic [11:0] address,
                              input logic [127:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!force_send && credits <= 0) begin
      fill_valid = 1'b0;
      cmd_valid = 1'b0;
      @(negedge clk);
      waited++;
      if (waited > 20000) fail("no credit for 20000 cycles");
    end
    credits--;
    fill_valid = with_fill;
    fill_addr = address;
    fill_data = data;
    driving_id = id;
    cmd_valid = 1'b1;
    cmd_data = command_word[id];
    @(sample_done);
    if (with_fill && fill_ready !== 1'b1) fail("fill beat beside a command was not accepted");
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    release_links();
    while (inflight.size() > 0 || credit_due.size() > 0 || initial_pending || edge_count <= last_write_edge + 1) begin
      @(negedge clk);
      waited++;
      if (waited > 60000) fail("commands still running after 60000 cycles");
    end
  endtask

  task automatic wait_command(input int id);
    int waited;
    waited = 0;
    release_links();
    while (!command_finished[id] && !command_dropped[id]) begin
      @(negedge clk);
      waited++;
      if (waited > 60000) fail($sformatf("command %0d still running after 60000 cycles", id));
    end
  endtask

  // Compare the status flags and clear them

  task automatic check_status(input logic [4:0] flags);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (value[4:0] !== flags) fail($sformatf("STATUS flags %b, expected %b", value[4:0], flags));
    if (!poll_on && value[8] !== (expected_counts.size() > 0)) fail("STATUS.count_ready disagrees with the FIFO");
    if (flags != 0) begin
      apb_write(REG_STATUS, {27'd0, flags});
      apb_read(REG_STATUS, value);
      if ((value[4:0] & flags) != 0) fail($sformatf("STATUS flags %b not cleared by writing 1", value[4:0]));
    end
  endtask

  // Interpret steps up to a pause (its code) or the end (-1)

  task automatic run_script(output int code);
    logic [31:0] word;
    int step;
    int argument;
    int id;
    logic [31:0] value;
    logic [11:0] pending_address;
    logic [127:0] pending_data;
    bit pending_fill;
    bit empty;
    string text;
    longint target;
    pending_fill = 0;
    pending_address = 12'd0;
    pending_data = 128'd0;
    forever begin
      word = vectors[pc];
      if ($isunknown(word)) fail($sformatf("vector word %0d is unknown", pc));
      step = int'(word[31:24]);
      argument = int'(word[23:0]);
      if (step != STEP_FILL && step != STEP_COMPUTE && step != STEP_COMMAND && step != STEP_FILL_WITH_NEXT
          && step != STEP_FILL_AT)
        release_links();
      case (step)
        STEP_END: begin
          code = -1;
          return;
        end
        STEP_FILL: begin
          fill_beat(vectors[pc + 1][11:0], {vectors[pc + 5], vectors[pc + 4], vectors[pc + 3], vectors[pc + 2]});
          pc += 6;
        end
        STEP_FILL_WITH_NEXT: begin
          pending_fill = 1;
          pending_address = vectors[pc + 1][11:0];
          pending_data = {vectors[pc + 5], vectors[pc + 4], vectors[pc + 3], vectors[pc + 2]};
          pc += 6;
        end
        STEP_COMPUTE, STEP_COMMAND: begin
          new_command({vectors[pc + 2], vectors[pc + 1]}, pc, id);
          script_ids[script_commands] = id;
          script_commands++;
          if (step == STEP_COMPUTE) begin
            last_compute_id = id;
            command_expect_drop[id] = argument[1];
          end
          send_command(id, step == STEP_COMPUTE && argument[0], pending_fill, pending_address, pending_data);
          pending_fill = 0;
          pc += step == STEP_COMPUTE ? 5 + LANES * columns : 3;
        end
        STEP_FILL_AT: begin
          target = command_accepted[last_compute_id] + 1 + argument;
          if (command_start[last_compute_id] != command_accepted[last_compute_id] + 1)
            fail("timed fill needs a COMPUTE that starts right after acceptance");
          @(negedge clk);
          cmd_valid = 1'b0;
          fill_valid = 1'b0;
          while (edge_count < target - 1) @(negedge clk);
          if (edge_count != target - 1) fail("timed fill came too late");
          fill_valid = 1'b1;
          fill_addr = vectors[pc + 1][11:0];
          fill_data = {vectors[pc + 5], vectors[pc + 4], vectors[pc + 3], vectors[pc + 2]};
          @(sample_done);
          if (fill_ready !== 1'b1) fail("timed fill not accepted");
          progress($sformatf("fill accepted at edge %0d, COMPUTE start %0d", target, command_start[last_compute_id]));
          pc += 6;
        end
        STEP_APB_WRITE: begin
          apb_write(argument[7:0], vectors[pc + 1]);
          pc += 2;
        end
        STEP_APB_WRITE_MID: begin
          id = last_compute_id;
          while (command_start[id] < 0 || edge_count < command_start[id]) @(negedge clk);
          apb_write(argument[7:0], vectors[pc + 1]);
          if (command_finished[id]) fail("register write did not land while its COMPUTE ran");
          progress("register written while a COMPUTE runs");
          pc += 2;
        end
        STEP_APB_READ: begin
          apb_read(argument[7:0], value);
          if (((value ^ vectors[pc + 1]) & vectors[pc + 2]) != 0)
            fail($sformatf("register %h reads %h, expected %h under mask %h", argument[7:0], value, vectors[pc + 1],
                           vectors[pc + 2]));
          if (argument[7:0] == REG_CYCLES) check_count(value, empty);
          pc += 3;
        end
        STEP_WAIT_COMMAND: begin
          wait_command(script_ids[argument]);
          pc += 1;
        end
        STEP_WAIT_IDLE: begin
          wait_idle();
          pc += 1;
        end
        STEP_WAIT_CYCLES: begin
          repeat (argument) @(negedge clk);
          pc += 1;
        end
        STEP_COUNTS: begin
          drain_counts();
          pc += 1;
        end
        STEP_POLL: begin
          poll_on = argument[0];
          if (!poll_on) wait (!poll_busy);
          pc += 1;
        end
        STEP_STALL: begin
          stall_percent = argument;
          pc += 1;
        end
        STEP_STATUS: begin
          check_status(argument[4:0]);
          pc += 1;
        end
        STEP_NOTE: begin
          text = "";
          for (int i = 0; i < argument; i++)
            for (int b = 0; b < 4; b++)
              if (vectors[pc + 1 + i][8 * b +: 8] != 8'd0) text = {text, $sformatf("%c", vectors[pc + 1 + i][8 * b +: 8])};
          progress(text);
          pc += 1 + argument;
        end
        STEP_FIGURE: begin
          if (argument == 1) $display("FIGURE dense_cycles %0d", last_popped);
          else $display("FIGURE sparse_cycles %0d", max_popped);
          pc += 1;
        end
        STEP_PAUSE: begin
          code = argument;
          pc += 1;
          return;
        end
        default: fail($sformatf("unknown step %h at word %0d", step, pc));
      endcase
    end
  endtask

  // Set the parity of completed APB accesses

  task automatic set_parity(input bit odd_after_next);
    logic [31:0] value;
    if ((apb_count % 2) != (odd_after_next ? 0 : 1)) apb_read(REG_CONFIG, value);
  endtask

  function automatic logic [31:0] config_value();
    return {8'd0, 8'd4, 8'(columns), 8'd8};
  endfunction

  // Reset the core alone while a long tile runs with three commands queued

  task automatic core_reset_in_traffic(input bit odd);
    string outcome;
    logic [31:0] value;
    bit error;
    bit aborted;
    int id;
    set_parity(odd);
    apb_write(REG_ACT_BASE, 32'h0035_0123);
    progress($sformatf("last access before rst_n: ACT_BASE write, %0d accesses", apb_count));
    if (inflight.size() != 4 || command_start[inflight[0]] < 0) fail("reset test: expected one running and three queued");

    @(negedge clk);
    #(0.1);
    assert_core_reset();

    // Drive every input port while the core is in reset
    new_command(64'h4000_00fc_0000_0000, 0, id);
    command_expect_drop[id] = 1;
    @(negedge clk);
    driving_id = id;
    cmd_valid = 1'b1;
    cmd_data = command_word[id];
    fill_valid = 1'b1;
    fill_addr = 12'hC00;
    fill_data = {4{32'hDEAD_BEEF}};
    repeat (5) @(negedge pclk);
    apb_access(1'b1, REG_WT_BASE, 32'h0011_0022, value, error, aborted);
    if (!error) fail("APB write during rst_n was not refused");
    apb_access(1'b0, REG_CONFIG, 32'd0, value, error, aborted);
    if (!error) fail("APB read during rst_n was not refused");
    @(negedge clk);
    fill_valid = 1'b0;
    cmd_valid = 1'b0;
    command_dropped[id] = 1;

    // Access each port in the first cycle after release
    release_core_reset();
    fork
      begin
        apb_access(1'b0, REG_CONFIG, 32'd0, value, error, aborted);
        if (!error && value !== config_value()) fail("first APB read after rst_n returned wrong CONFIG");
        outcome = error ? "refused" : "performed";
        progress($sformatf("first APB access after rst_n: %s", outcome));
      end
    join_none
  endtask

  // Pulse rst_n for one cycle just before the completion edge of a COMPUTE marked last

  task automatic core_reset_at_completion();
    int id;
    int pointer;
    longint completion;
    id = last_compute_id;
    pointer = command_pointer[id];
    release_links();
    while (command_start[id] < 0) @(negedge clk);
    completion = command_start[id] + longint'(vectors[pointer + 3]);
    if (edge_count >= completion - 2) fail("reset test: the COMPUTE completed too early to be cut");
    while (edge_count < completion - 2) @(negedge clk);
    assert_core_reset();
    @(negedge clk);
    release_core_reset();
    progress($sformatf("rst_n low from cycle %0d to cycle %0d, the completion edge %0d", completion - 2,
                       completion - 1, completion));
  endtask

  // Reset the APB side alone after an odd or even access count

  task automatic apb_reset_in_traffic(input int variant);
    string last_access;
    logic [31:0] value;
    bit empty;
    bit error;
    bit aborted;
    int id;
    set_parity(variant % 2 == 0);
    if (variant < 2) begin
      pop_count(empty);
      if (empty) fail("reset test: CYCLES was empty before presetn");
    end else begin
      apb_write(REG_STATUS, BAD_COMMAND);
      new_command(64'h0, 0, id);
      send_command(id, 0, 0, 12'd0, 128'd0);
      release_links();
      wait_command(id);
    end
    last_access = variant < 2 ? "CYCLES read" : "STATUS clear";
    progress($sformatf("last access before presetn: %s, %0d accesses", last_access, apb_count));

    @(negedge pclk);
    #(1.0);
    presetn = 1'b0;
    #(0.001);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) fail("apb_pready or apb_pslverr did not fall at once with presetn");

    // Attempt an access that the reset must not take
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_ACT_BASE;
    apb_pwdata = 32'h007F_01FF;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (3) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (2) @(negedge pclk);

    // Access in the first pclk cycle after release
    presetn = 1'b1;
    progress("presetn released");
    if (variant < 2) begin
      apb_access(1'b0, REG_CYCLES, 32'd0, value, error, aborted, 1);
      if (error || aborted) fail("first APB access after presetn failed");
      check_count(value, empty);
      if (empty) fail("CYCLES lost an entry across presetn");
    end else begin
      apb_access(1'b0, REG_STATUS, 32'd0, value, error, aborted, 1);
      if (error || aborted) fail("first APB access after presetn failed");
    end
    apb_read(REG_STATUS, value);
    if (value[2] !== 1'b1) fail("STATUS.bad_command lost across presetn");
    apb_write(REG_STATUS, BAD_COMMAND);
    apb_read(REG_ACT_BASE, value);
    if ((value & BASE_MASK) != 0) fail("an access driven during presetn was taken");
  endtask

  // Reset the APB side during a write

  task automatic apb_reset_during_access();
    string outcome;
    logic [31:0] value;
    logic [31:0] pattern;
    bit error;
    bit aborted;
    for (int delay = 0; delay < 6; delay++) begin
      pattern = delay % 2 ? 32'h002A_00AA : 32'h0055_0155;
      fork
        apb_access(1'b1, REG_ACT_BASE, pattern, value, error, aborted);
        begin
          @(negedge pclk);
          repeat (delay + 1) @(negedge pclk);
          #(2.0);
          presetn = 1'b0;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_read(REG_ACT_BASE, value);
      value &= BASE_MASK;
      if (value != 0 && value != pattern) fail($sformatf("write cut by presetn left ACT_BASE at %h", value));
      outcome = value == 0 ? "not performed" : "performed";
      progress($sformatf("presetn %0d cycles into a write: %s", delay + 1, outcome));
      apb_write(REG_ACT_BASE, 32'd0);
    end
  endtask

  // Assert each reset next to the pclk edges of a register write

  task automatic reset_race_sweep();
    string outcome;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] pattern;
    bit error;
    bit aborted;
    real offsets [4];
    offsets[0] = -0.002;
    offsets[1] = -0.001;
    offsets[2] = 0.0;
    offsets[3] = 0.001;
    old_value = 32'd0;
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      for (int o = 0; o < 4; o++) begin
        pattern = (o + edge_index) % 2 ? 32'h002A_00AA : 32'h0055_0155;
        fork
          apb_access(1'b1, REG_ACT_BASE, pattern, value, error, aborted);
          begin
            wait (apb_psel === 1'b1);
            #(5.0 + 10.0 * edge_index + offsets[o]);
            presetn = 1'b0;
            repeat (3) @(negedge pclk);
            presetn = 1'b1;
          end
        join
        apb_read(REG_ACT_BASE, value);
        value &= BASE_MASK;
        if (value != old_value && value != pattern)
          fail($sformatf("presetn at pclk edge %0d %0.3f ns left ACT_BASE at %h", edge_index + 1, offsets[o], value));
        outcome = value == pattern && pattern != old_value ? "performed" : "not performed";
        progress($sformatf("presetn at pclk edge %0d %0.3f ns: write %s", edge_index + 1, offsets[o], outcome));
        old_value = value;
      end
    end

    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      for (int o = 0; o < 4; o++) begin
        pattern = 32'h0055_0155;
        fork
          apb_access(1'b1, REG_ACT_BASE, pattern, value, error, aborted);
          begin
            wait (apb_psel === 1'b1);
            #(5.0 + 10.0 * edge_index + offsets[o]);
            assert_core_reset();
            repeat (5) @(negedge pclk);
            @(negedge clk);
            release_core_reset();
          end
        join
        wait_idle();
        repeat (100) @(negedge clk);
        apb_read(REG_ACT_BASE, value);
        if ((value & BASE_MASK) != 0)
          fail($sformatf("rst_n at pclk edge %0d %0.3f ns: ACT_BASE reads %h after reset", edge_index + 1, offsets[o],
                         value));
        outcome = error ? "refused" : "completed";
        progress($sformatf("rst_n at pclk edge %0d %0.3f ns: access %s, ACT_BASE at reset value", edge_index + 1,
                           offsets[o], outcome));
      end
    end
    old_value = 32'd0;
  endtask

  // Assert presetn around the end of a short core reset

  task automatic short_reset_sweep();
    logic [31:0] value;
    logic [31:0] pattern;
    real offset;
    for (int step = 0; step < 17; step++) begin
      offset = -30.0 + 2.5 * step;
      pattern = step % 2 ? 32'h002A_00AA : 32'h0055_0155;

      // Clear both toggles with a full reset, then leave the request toggle at 1 and its held write nonzero
      @(negedge clk);
      assert_core_reset();
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      @(negedge clk);
      release_core_reset();
      wait_idle();
      repeat (4) @(negedge pclk);
      apb_write(REG_ACT_BASE, pattern);

      // Pulse rst_n just long enough for pclk to see the core in reset
      @(negedge clk);
      assert_core_reset();
      repeat (3) @(negedge pclk);
      @(negedge clk);
      fork
        begin
          #(30.0);
          @(negedge clk);
          release_core_reset();
        end
        begin
          #(30.0 + offset);
          presetn = 1'b0;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      wait_idle();
      repeat (4) @(negedge pclk);

      // Expect reset values and a bridge that still answers
      apb_read(REG_ACT_BASE, value);
      if ((value & BASE_MASK) != 0)
        fail($sformatf("presetn %0.1f ns from the end of a short rst_n: ACT_BASE reads %h", offset, value));
      apb_read(REG_WT_BASE, value);
      if ((value & BASE_MASK) != 0)
        fail($sformatf("presetn %0.1f ns from the end of a short rst_n: WT_BASE reads %h", offset, value));
      apb_read(REG_CTRL, value);
      if (value[0] !== 1'b1)
        fail($sformatf("presetn %0.1f ns from the end of a short rst_n: CTRL reads %h", offset, value));
      apb_read(REG_STATUS, value);
      if (value[4:0] !== 5'd0)
        fail($sformatf("presetn %0.1f ns from the end of a short rst_n: STATUS reads %h", offset, value));
    end
    progress("presetn from 30 ns before to 10 ns after the end of a short rst_n: no effect");
  endtask

  // Release both resets with test_mode high, where they bypass the synchronizers

  task automatic pin_reset_check();
    logic [31:0] value;
    bit error;
    bit aborted;
    @(negedge clk);
    assert_core_reset();
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    test_mode = 1'b1;
    pin_resets = 1;

    // Expect a refusal with the core still in reset
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, REG_CONFIG, 32'd0, value, error, aborted);
    if (!error) fail("test mode: APB access with rst_n low was not refused");

    // Expect fill_ready without the synchronizer's delay
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (fill_ready !== 1'b1) fail("test mode: fill_ready not high two cycles after rst_n rose");
    repeat (4) @(negedge pclk);
    apb_access(1'b0, REG_CONFIG, 32'd0, value, error, aborted);
    if (error || aborted || value !== config_value()) fail("test mode: CONFIG read failed after rst_n rose");
    progress("test mode: resets taken from the pins");

    // Return to mission mode through both resets
    @(negedge clk);
    assert_core_reset();
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    test_mode = 1'b0;
    pin_resets = 0;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    release_core_reset();
    wait_idle();
  endtask

  // Run the core clock at another period, slower than pclk at the end, so that the bridge's latency varies
  task automatic set_core_period(input int setting);
    real periods [5];
    periods[0] = period_ns;
    periods[1] = 3.3;
    periods[2] = 7.7;
    periods[3] = 12.9;
    periods[4] = 31.1;
    wait_idle();
    @(negedge clk);
    core_high = $floor(periods[setting] * 500.0) / 1000.0;
    core_low = periods[setting] - core_high;
    progress($sformatf("core clock period %0.3f ns", periods[setting]));
  endtask

  task automatic handle_pause(input int code);
    case (code)
      40, 41, 42, 43, 44: set_core_period(code - 40);
      45: set_core_period(0);
      10, 11: core_reset_in_traffic(code == 10);
      12: core_reset_at_completion();
      20, 21, 22, 23: apb_reset_in_traffic(code - 20);
      25: apb_reset_during_access();
      30: reset_race_sweep();
      31: short_reset_sweep();
      32: pin_reset_check();
      default: fail($sformatf("no handler for pause %0d", code));
    endcase
  endtask

  // Power on

  task automatic power_on();
    logic [31:0] value;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    core_reset_fall = 0.0;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    release_core_reset();
    wait_idle();
    repeat (60) @(negedge clk);
    apb_read(REG_CONFIG, value);
    columns = int'(value[15:8]);
    if (value[7:0] != 8'd8 || value[23:16] != 8'd4 || columns < 3 || columns > 5)
      fail($sformatf("CONFIG reads %h", value));
    progress($sformatf("CONFIG: 8 lanes, %0d columns, 4 window slots", columns));
  endtask

  initial begin
    int code;
    string path;
    failed = 0;
    fill_valid = 1'b0;
    fill_addr = 12'd0;
    fill_data = 128'd0;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'd0;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 11'd0;
    rst_n = 1'b0;
    presetn = 1'b0;
    columns = 4;
    pc = 0;
    commands_issued = 0;
    script_commands = 0;
    driving_id = 0;
    last_done = -1;
    last_write_edge = -100;
    last_write_block = 0;
    last_compute_id = 0;
    last_credit_slot = -1;
    credits = 0;
    initial_pending = 0;
    initial_first = 0;
    initial_last = 0;
    release_cycle = 1 << 30;
    fill_ready_seen = 0;
    stall_percent = 0;
    hold_pending = 0;
    held_data = 128'd0;
    held_last = 1'b0;
    last_popped = 0;
    max_popped = 0;
    popped_total = 0;
    apb_busy = 0;
    poll_on = 0;
    apb_count = 0;
    pin_resets = 0;
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    for (int i = 0; i < 512; i++) begin
      result_rows[i] = 64'd0;
      result_known[i] = 0;
    end
    for (int i = 0; i < LANES * 5; i++) accumulators[i] = 32'd0;
    for (int i = 0; i < VECTOR_WORDS; i++) vectors[i] = 32'hFFFF_FFFF;

    period_ns = 0.937;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    progress($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    power_on();
    path = $sformatf("tests/cases/c%0d/%s.hex", columns, test_name);
    $readmemh(path, vectors);
    if (vectors[0] === 32'hFFFF_FFFF || $isunknown(vectors[0])) fail($sformatf("no vectors in %s", path));
    progress($sformatf("vectors from %s", path));

    forever begin
      run_script(code);
      if (code < 0) break;
      handle_pause(code);
    end

    wait_idle();
    if (inflight.size() != 0 || credit_due.size() != 0) fail("commands left at the end");
    progress($sformatf("%0d commands, %0d cycle counts checked", commands_issued, popped_total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
