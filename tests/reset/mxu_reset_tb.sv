// Reset pulse testbench

`timescale 1ns/1ps

module mxu_reset_tb;

  localparam int LANES = 8;
  localparam int DEPTH = 16;
  localparam real SAMPLE_LEAD = 0.02;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SETTLE = 0.001;
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CYCLES = 8'h0C;
  localparam logic [7:0] REG_ACT_BASE = 8'h10;
  localparam logic [31:0] PULSE_BASE = 32'h002A_00A8;
  localparam logic [31:0] CUT_BASE = 32'h002A_00B9;
  localparam logic [31:0] BAD_COMMAND = 32'h0000_0004;
  localparam logic [63:0] UNKNOWN_COMMAND = {2'b11, 62'd0};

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
    logic last;
    logic [127:0] data;
  } beat_t;

  // Hold the run state
  string test_name;
  string pulse_name;
  real period_ns;
  real core_high;
  real core_low;
  int columns;
  longint edge_count;
  longint pclk_count;
  event core_sample;
  event apb_sample;

  // Follow the credits and the drain link
  int credits;
  longint credit_edges [$];
  beat_t expected_beats [$];
  bit holding;
  logic [127:0] held_data;
  logic [63:0] result_rows [0:31];

  // Control the reset pulses
  bit watch_core;
  bit watch_apb;
  bit core_pulse_active;
  longint release_edge;
  longint pulse_edges;
  bit cut_armed;
  real cut_offset;
  real cut_width;

  // Report progress and failures

  task automatic progress(input string text);
    $display("[cycle %0d] %s", edge_count, text);
  endtask

  task automatic fail(input string reason);
    $display("[cycle %0d] BENCH FAIL %s: %s", edge_count, test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic string context_name();
    return pulse_name.len() > 0 ? pulse_name : "before any pulse";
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
    pclk_count = 0;
    #(3.3);
    forever begin
      #(4.9);
      ->apb_sample;
      #(0.1);
      pclk = 1'b1;
      pclk_count = pclk_count + 1;
      #(5.0);
      pclk = 1'b0;
    end
  end

  // Stop a hung run

  initial begin
    #(60000.0);
    fail("watchdog: the run did not finish within 60 us");
  end

  // Check the core outputs in reset, 1 ps after each change to pass over zero-time steps

  initial begin
    forever begin
      @(negedge rst_n);
      if (watch_core) begin
        #(SETTLE);
        while (rst_n === 1'b0) begin
          if (cmd_credit !== 1'b0 || drain_valid !== 1'b0 || fill_ready !== 1'b0)
            fail($sformatf("%s: while rst_n is low, cmd_credit %b, drain_valid %b, fill_ready %b, expected all 0",
                           pulse_name, cmd_credit, drain_valid, fill_ready));
          @(rst_n or cmd_credit or drain_valid or fill_ready);
          #(SETTLE);
        end
      end
    end
  end

  // Check the APB responses in reset

  initial begin
    forever begin
      @(negedge presetn);
      if (watch_apb) begin
        #(SETTLE);
        while (presetn === 1'b0) begin
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
            fail($sformatf("%s: while presetn is low, apb_pready %b, apb_pslverr %b, expected both 0", pulse_name,
                           apb_pready, apb_pslverr));
          @(presetn or apb_pready or apb_pslverr);
          #(SETTLE);
        end
      end
    end
  end

  // Forget dropped commands and beats when the core is reset

  initial begin
    forever begin
      @(negedge rst_n);
      credits = 0;
      credit_edges.delete();
      expected_beats.delete();
      holding = 0;
    end
  end

  // Check one drain beat

  task automatic check_drain();
    beat_t beat;
    if (drain_valid !== 1'b1) begin
      if (drain_valid !== 1'b0) fail($sformatf("%s: drain_valid is unknown", context_name()));
      if (holding) fail($sformatf("%s: drain_valid fell before its beat was accepted", context_name()));
      return;
    end
    if (expected_beats.size() == 0)
      fail($sformatf("%s: drain_valid high with no READ beat due, data %h", context_name(), drain_data));
    beat = expected_beats[0];
    if (holding && drain_data !== held_data)
      fail($sformatf("%s: beat changed while drain_ready was low, got %h, expected %h", context_name(), drain_data,
                     held_data));
    if (drain_data !== beat.data || drain_last !== beat.last)
      fail($sformatf("%s: beat %h last %b, expected %h last %b", context_name(), drain_data, drain_last, beat.data,
                     beat.last));
    if (drain_ready) begin
      holding = 0;
      void'(expected_beats.pop_front());
    end else begin
      holding = 1;
      held_data = drain_data;
    end
  endtask

  // Count credits and follow the drain link

  initial begin
    forever begin
      @(core_sample);
      if (rst_n === 1'b1) begin
        if (cmd_credit === 1'b1) begin
          credits++;
          credit_edges.push_back(edge_count);
          if (credits > 4)
            fail($sformatf("%s: %0d credits in hand, expected four at most, the last %0d cycles after the release",
                           context_name(), credits, edge_count - release_edge));
        end else if (cmd_credit !== 1'b0) begin
          fail($sformatf("%s: cmd_credit is unknown", context_name()));
        end
        check_drain();
      end
    end
  end

  // Drive the links

  task automatic fill_beat(input logic [11:0] address, input logic [127:0] data);
    if (fill_ready !== 1'b1) fail("fill_ready low out of reset");
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = address;
    fill_data = data;
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_command(input logic [63:0] word);
    if (credits == 0) fail($sformatf("%s: no credit in hand for a command", context_name()));
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    credits--;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_credits(input int limit);
    int waited;
    waited = 0;
    while (credits != 4) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of 4 credits back after %0d cycles", context_name(), credits, limit));
    end
  endtask

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    if (cut_armed) begin
      cut_armed = 0;
      fork
        cut_pulse();
      join_none
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(apb_sample);
      waited++;
      if (waited > 60) fail($sformatf("%s: APB access to %h got no apb_pready", context_name(), address));
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("%s: apb_pslverr unknown on access to %h", context_name(), address));
    error = apb_pslverr;
    value = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("%s: APB read of %h refused", context_name(), address));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    apb_access(1'b1, address, data, value, error);
    if (error) fail($sformatf("%s: APB write of %h to %h refused", context_name(), data, address));
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: %s reads %h, expected %h", context_name(), name, value, expected));
  endtask

  // Pulse rst_n and note whether the pulse held a clk edge

  task automatic core_pulse(input real width);
    longint first;
    first = edge_count;
    core_pulse_active = 1;
    watch_core = 1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    release_edge = edge_count;
    pulse_edges = edge_count - first;
    core_pulse_active = 0;
  endtask

  // Time the pulse from the pclk edge that samples the access phase

  task automatic cut_pulse();
    @(posedge pclk);
    #(PCLK_PERIOD + cut_offset);
    core_pulse(cut_width);
  endtask

  // Wait for the core and the APB bridge to leave reset

  task automatic recover();
    int waited;
    wait (core_pulse_active == 0);
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20) fail($sformatf("%s: fill_ready did not rise within 20 cycles of the release", pulse_name));
    end
    wait_credits(60);
    repeat (5) @(posedge pclk);
  endtask

  // Reset both domains and take the initial credits

  task automatic power_on();
    logic [31:0] value;
    int waited;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    if (cmd_credit !== 1'b0 || drain_valid !== 1'b0 || fill_ready !== 1'b0)
      fail("core outputs not low in the power-on reset");
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20) fail("fill_ready did not rise after the power-on reset");
    end
    wait_credits(60);
    repeat (5) @(posedge pclk);
    apb_read(REG_CONFIG, value);
    columns = int'(value[15:8]);
    if (value[7:0] != 8'd8 || columns < 3 || columns > 5) fail($sformatf("CONFIG reads %h", value));
    progress($sformatf("out of reset, %0d columns", columns));
  endtask

  // Fill dense operands, A[r][k] = r + 1 and W[k][c] = c + 1

  task automatic fill_operands();
    logic [63:0] rows [0:15];
    logic [7:0] mask;
    int count;
    for (int k = 0; k < DEPTH; k++)
      for (int lane = 0; lane < LANES; lane++) rows[k][8 * lane +: 8] = 8'(lane + 1);
    for (int pair = 0; pair < DEPTH / 2; pair++)
      fill_beat({3'b100, 9'(2 * pair)}, {rows[2 * pair + 1], rows[2 * pair]});
    fill_beat({3'b101, 9'd0}, {128{1'b1}});

    for (int row = 0; row < 16; row++) rows[row] = '0;
    count = 0;
    for (int k = 0; k < DEPTH; k++)
      for (int column = 0; column < columns; column++) begin
        rows[count / 8][8 * (count % 8) +: 8] = 8'(column + 1);
        count++;
      end
    for (int pair = 0; pair < columns; pair++)
      fill_beat({3'b110, 9'(2 * pair)}, {rows[2 * pair + 1], rows[2 * pair]});
    mask = 8'((1 << columns) - 1);
    fill_beat({3'b111, 9'd0}, {16{mask}});
    repeat (4) @(negedge clk);

    for (int column = 0; column < columns; column++)
      for (int index = 0; index < 4; index++)
        result_rows[4 * column + index] = {32'(DEPTH * (2 * index + 2) * (column + 1)),
                                           32'(DEPTH * (2 * index + 1) * (column + 1))};
    progress("operands filled");
  endtask

  task automatic send_compute(input int depth, input int block);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[33] = 1'b1;
    word[39:34] = 6'(depth / 8 - 1);
    word[46:40] = 7'(block);
    word[47] = 1'b1;
    send_command(word);
  endtask

  task automatic send_read(input int first, input int beats);
    logic [63:0] word;
    beat_t beat;
    word = '0;
    word[63:62] = 2'b10;
    word[8:0] = 9'(first);
    word[16:9] = 8'(beats - 1);
    for (int index = 0; index < beats; index++) begin
      beat.last = index == beats - 1;
      beat.data = {result_rows[first + 2 * index + 1], result_rows[first + 2 * index]};
      expected_beats.push_back(beat);
    end
    send_command(word);
  endtask

  // Pulse rst_n inside one cycle against a credit that is due

  task automatic run_credit_pulse();
    real starts [7] = '{0.576, 0.05, 0.1, 0.3, 0.5, 0.7, 0.88};
    real widths [7] = '{0.384, 0.1, 0.8, 0.3, 0.04, 0.25, 0.08};
    real start;
    real width;
    longint first;
    for (int cycle = 0; cycle < 3; cycle++) begin
      for (int index = 0; index < 7; index++) begin
        start = starts[index] * period_ns;
        width = widths[index] * period_ns;
        pulse_name = $sformatf("rst_n %0.2f ns at +%0.2f ns after edge +%0d of the command", width, start, cycle);
        wait_credits(100);

        // Send an unknown command, which completes one edge after it is accepted
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data = UNKNOWN_COMMAND;
        credits--;
        @(posedge clk);
        if (cycle > 0) begin
          @(negedge clk);
          cmd_valid = 1'b0;
          repeat (cycle) @(posedge clk);
        end
        #(start);
        cmd_valid = 1'b0;
        if (cycle == 2 && cmd_credit !== 1'b1)
          fail($sformatf("%s: cmd_credit %b between edges +2 and +3 of the command, expected 1", pulse_name,
                         cmd_credit));
        core_pulse(width);
        if (pulse_edges != 0) fail($sformatf("%s: the pulse held %0d clk edges", pulse_name, pulse_edges));

        // Expect the four initial credits and no credit for the dropped command
        recover();
        repeat (20) @(negedge clk);
        if (credit_edges.size() != 4)
          fail($sformatf("%s: %0d credits after the pulse, expected 4", pulse_name, credit_edges.size()));
        first = credit_edges[0] - release_edge;
        for (int credit = 1; credit < 4; credit++)
          if (credit_edges[credit] != credit_edges[0] + credit)
            fail($sformatf("%s: initial credits at +%0d, +%0d, +%0d, +%0d cycles, expected consecutive", pulse_name,
                           first, credit_edges[1] - release_edge, credit_edges[2] - release_edge,
                           credit_edges[3] - release_edge));
        if (first < 20 || first > 22)
          fail($sformatf("%s: first initial credit %0d cycles after the release, expected 20 to 22", pulse_name,
                         first));
        progress($sformatf("%s: four credits from +%0d cycles", pulse_name, first));
      end
    end
  endtask

  // Pulse rst_n inside one cycle while a READ beat waits for drain_ready

  task automatic run_drain_pulse();
    real starts [6] = '{0.085, 0.085, 0.2, 0.4, 0.6, 0.75};
    real widths [6] = '{0.1, 0.72, 0.3, 0.4, 0.2, 0.06};
    real start;
    real width;
    int first_row;
    int waited;
    fill_operands();
    send_compute(DEPTH, 0);
    wait_credits(400);
    progress("result tile written");

    for (int hold = 0; hold < 4; hold += 3) begin
      for (int index = 0; index < 6; index++) begin
        start = starts[index] * period_ns;
        width = widths[index] * period_ns;
        pulse_name = $sformatf("rst_n %0.2f ns at +%0.2f ns, %0d cycles into the first beat", width, start, hold);

        // Hold back the first beat of a READ from the edge at which it is valid
        drain_ready = 1'b0;
        send_read(0, 2);
        waited = 0;
        do begin
          @(posedge clk);
          #(SETTLE);
          waited++;
          if (waited > 30) fail($sformatf("%s: the READ's first beat not valid within 30 cycles", pulse_name));
        end while (drain_valid !== 1'b1);
        repeat (hold) @(posedge clk);
        #(start - (hold == 0 ? SETTLE : 0.0));
        core_pulse(width);
        if (pulse_edges != 0) fail($sformatf("%s: the pulse held %0d clk edges", pulse_name, pulse_edges));

        // Expect no beat until a new READ sends one
        repeat (3) @(negedge clk);
        drain_ready = 1'b1;
        recover();
        repeat (10) @(negedge clk);
        first_row = 2 * (index % 4);
        send_read(first_row, 1);
        repeat (30) @(negedge clk);
        if (expected_beats.size() != 0)
          fail($sformatf("%s: the READ from row %0d after the pulse sent no beat", pulse_name, first_row));
        wait_credits(20);
        progress($sformatf("%s: no beat after the pulse, READ from row %0d correct", pulse_name, first_row));
      end
    end
  endtask

  // Pulse presetn between pclk edges in a read, then read ACT_BASE at once

  task automatic run_apb_pulse();
    int waits [3] = '{1, 2, 4};
    real starts [2] = '{0.3, 5.2};
    real widths [4] = '{0.1, 0.7, 2.0, 4.0};
    longint first;
    int waited;
    watch_apb = 1;
    apb_write(REG_ACT_BASE, PULSE_BASE);
    expect_register("ACT_BASE", REG_ACT_BASE, PULSE_BASE);

    foreach (waits[wait_index]) begin
      foreach (starts[start_index]) begin
        foreach (widths[width_index]) begin
          pulse_name = $sformatf("read CTRL cut by presetn %0.2f ns at +%0.2f ns after wait state %0d",
                                 widths[width_index], starts[start_index], waits[wait_index]);

          // Start a CTRL read and let it reach its wait state
          @(negedge pclk);
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
          apb_paddr = REG_CTRL;
          @(negedge pclk);
          apb_penable = 1'b1;
          for (int state = 1; state <= waits[wait_index]; state++) begin
            @(apb_sample);
            if (apb_pready !== 1'b0)
              fail($sformatf("%s: apb_pready %b in wait state %0d, expected 0", pulse_name, apb_pready, state));
          end
          @(posedge pclk);

          // Reset the slave and the master between two edges
          #(starts[start_index]);
          first = pclk_count;
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #(widths[width_index]);
          presetn = 1'b1;
          if (pclk_count != first) fail($sformatf("%s: the pulse held a pclk edge", pulse_name));

          // Read ACT_BASE from the first cycle after the release
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_paddr = REG_ACT_BASE;
          @(posedge pclk);
          @(negedge pclk);
          apb_penable = 1'b1;
          waited = 0;
          do begin
            @(apb_sample);
            waited++;
            if (waited > 60) fail($sformatf("%s: the ACT_BASE read got no apb_pready", pulse_name));
          end while (apb_pready !== 1'b1);
          if (apb_pslverr !== 1'b0 || apb_prdata !== PULSE_BASE)
            fail($sformatf("%s: ACT_BASE read ends with pslverr %b, got %h, expected pslverr 0 and %h", pulse_name,
                           apb_pslverr, apb_prdata, PULSE_BASE));
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;

          expect_register("CTRL", REG_CTRL, 32'h1);
          progress($sformatf("%s: ACT_BASE read after %0d wait states", pulse_name, waited - 1));
        end
      end
    end
  endtask

  // Cut one read with rst_n and check its outcome and the reset's effect

  task automatic cut_read(input string name, input logic [7:0] address, input logic [31:0] earlier,
                          input logic [31:0] cleared, input real offset, input real width);
    logic [31:0] value;
    logic error;
    pulse_name = $sformatf("read %s cut by rst_n %0.2f ns at %s%0.2f ns", name, width, offset < 0.0 ? "" : "+",
                           offset);
    cut_offset = offset;
    cut_width = width;
    cut_armed = 1;
    core_pulse_active = 1;
    apb_access(1'b0, address, '0, value, error);

    // Accept either side of the reset, because the core may perform the read before it or after it
    if (!error && value !== earlier && value !== cleared)
      fail($sformatf("%s: pslverr 0, got %h, expected %h or %h or pslverr", pulse_name, value, earlier, cleared));
    recover();
    progress($sformatf("%s: %s", pulse_name, error ? "pslverr" : $sformatf("got %h", value)));
  endtask

  task automatic run_apb_cut();
    string names [3] = '{"CTRL", "STATUS", "ACT_BASE"};
    logic [7:0] addresses [3] = '{REG_CTRL, REG_STATUS, REG_ACT_BASE};
    logic [31:0] resets [3] = '{32'h1, 32'h0, 32'h0};
    real widths [4] = '{0.2, 2.3, 22.5, 30.0};
    real offsets [3] = '{0.15, 0.6, 1.7};
    logic [31:0] earlier;
    foreach (names[register]) begin
      foreach (widths[width_index]) begin
        foreach (offsets[offset_index]) begin
          pulse_name = "";

          // Give the register a value apart from its reset value and from the read before it
          apb_write(REG_ACT_BASE, CUT_BASE);
          case (register)
            0: begin
              apb_write(REG_CTRL, 32'h0);
              earlier = 32'h0;
              expect_register("ACT_BASE", REG_ACT_BASE, CUT_BASE);
            end
            1: begin
              send_command(UNKNOWN_COMMAND);
              wait_credits(20);
              earlier = BAD_COMMAND;
              expect_register("STATUS", REG_STATUS, BAD_COMMAND);
              expect_register("ACT_BASE", REG_ACT_BASE, CUT_BASE);
            end
            default: begin
              earlier = CUT_BASE;
              expect_register("CTRL", REG_CTRL, 32'h1);
            end
          endcase

          cut_read(names[register], addresses[register], earlier, resets[register], offsets[offset_index],
                   widths[width_index]);
          expect_register("ACT_BASE", REG_ACT_BASE, 32'h0);
          if (register != 2) expect_register(names[register], addresses[register], resets[register]);
        end
      end
    end
  endtask

  // Cut a CYCLES read that follows one that popped an entry

  task automatic run_cycles_cut();
    real widths [4] = '{0.2, 2.3, 22.5, 30.0};
    real offsets [4] = '{-9.4, 0.15, 0.6, 1.7};
    logic [31:0] long_count;
    logic [31:0] short_count;
    fill_operands();

    // Learn the counts of a K=16 and a K=8 tile
    send_compute(DEPTH, 0);
    send_compute(8, 8);
    wait_credits(400);
    apb_read(REG_CYCLES, long_count);
    apb_read(REG_CYCLES, short_count);
    expect_register("CYCLES", REG_CYCLES, 32'h0);
    if (long_count[31] !== 1'b1 || short_count[31] !== 1'b1 || long_count == short_count)
      fail($sformatf("CYCLES reads %h and %h for tiles of K=16 and K=8, expected two distinct valid counts",
                     long_count, short_count));
    progress($sformatf("CYCLES holds %h and %h", long_count, short_count));

    foreach (widths[width_index]) begin
      foreach (offsets[offset_index]) begin
        pulse_name = "";
        send_compute(DEPTH, 0);
        send_compute(8, 8);
        wait_credits(400);
        apb_write(REG_ACT_BASE, CUT_BASE);
        expect_register("CYCLES", REG_CYCLES, long_count);
        cut_read("CYCLES", REG_CYCLES, short_count, 32'h0, offsets[offset_index], widths[width_index]);
        expect_register("CYCLES", REG_CYCLES, 32'h0);
        expect_register("ACT_BASE", REG_ACT_BASE, 32'h0);
      end
    end
  endtask

  initial begin
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    drain_ready = 1'b1;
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
    holding = 0;
    watch_core = 0;
    watch_apb = 0;
    core_pulse_active = 0;
    release_edge = 0;
    cut_armed = 0;
    pulse_name = "";

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    if (!$value$plusargs("test=%s", test_name)) test_name = "credit_pulse";
    progress($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    // Run the selected test
    power_on();
    case (test_name)
      "credit_pulse": run_credit_pulse();
      "drain_pulse": run_drain_pulse();
      "apb_pulse": run_apb_pulse();
      "apb_cut": run_apb_cut();
      "cycles_cut": run_cycles_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    progress($sformatf("test %s done at %0.2f us", test_name, $realtime / 1000.0));
    $display("BENCH PASS");
    $finish;
  end

endmodule
