// Register slice

module mxu_regs #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // bridge from the APB clock
  input  logic        request_toggle,
  input  logic [5:0]  request_address,
  input  logic        request_write,
  input  logic [8:0]  request_low,
  input  logic [6:0]  request_high,
  output logic        acknowledge_toggle,
  output logic [23:0] response_data,
  output logic        response_refused,
  output logic        core_ready,

  // configuration
  output logic        window_enable,
  output logic [8:0]  act_value_base,
  output logic [6:0]  act_bitmap_base,
  output logic [8:0]  wt_value_base,
  output logic [6:0]  wt_bitmap_base,

  // events
  input  logic        compute_done,
  input  logic [15:0] cycle_count,
  input  logic [1:0]  read_conflict,
  input  logic        fill_row_range,
  input  logic        stream_row_range,
  input  logic        drain_row_range,
  input  logic        bad_command,
  input  logic        overflow
);

  localparam logic [5:0] ADDRESS_CONFIG = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_CYCLES = 6'h03;
  localparam logic [5:0] ADDRESS_ACT_BASE = 6'h04;
  localparam logic [5:0] ADDRESS_WT_BASE = 6'h05;

  logic        request_seen;
  logic        perform;
  logic        register_write;
  logic        register_read;
  logic        config_write;
  logic        config_clk;
  logic        response_clk;
  logic [23:0] read_value;
  logic [4:0]  flags;
  logic [4:0]  flag_set;
  logic [4:0]  flag_clear;
  logic [15:0] counts [8];
  logic [2:0]  count_write_pointer;
  logic [2:0]  count_read_pointer;
  logic [3:0]  count_used;
  logic        count_ready;
  logic        count_push;
  logic        count_pop;
  logic        count_lost;
  logic [23:0] cycles_word;

  // Perform an access when the request toggle moves
  mxu_sync request_sync (
    .clk(clk),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  assign perform = !reset & (request_seen != acknowledge_toggle);
  assign register_write = perform & request_write;
  assign register_read = perform & !request_write;

  // Follow the request in reset too, so that no access is replayed
  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_seen;
  end

  // Return with the acknowledge whether the access was refused, held until the next request
  always_ff @(posedge clk) begin
    if (request_seen != acknowledge_toggle)
      response_refused <= reset;
  end

  always_ff @(posedge clk) begin
    core_ready <= !reset;
  end

  // Write the configuration registers
  assign config_write = register_write & ((request_address == ADDRESS_CTRL) | (request_address == ADDRESS_ACT_BASE) | (request_address == ADDRESS_WT_BASE));

  mxu_clock_gate config_gate (
    .clk(clk),
    .enable(reset | config_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      window_enable <= 1'b1;
      act_value_base <= 9'd0;
      act_bitmap_base <= 7'd0;
      wt_value_base <= 9'd0;
      wt_bitmap_base <= 7'd0;
    end else begin
      if (request_address == ADDRESS_CTRL)
        window_enable <= request_low[0];
      if (request_address == ADDRESS_ACT_BASE) begin
        act_value_base <= request_low;
        act_bitmap_base <= request_high;
      end
      if (request_address == ADDRESS_WT_BASE) begin
        wt_value_base <= request_low;
        wt_bitmap_base <= request_high;
      end
    end
  end

  // Set and clear the sticky flags, set wins
  assign flag_set = {count_lost, overflow, bad_command, fill_row_range | stream_row_range | drain_row_range, |read_conflict};
  assign flag_clear = (register_write & (request_address == ADDRESS_STATUS)) ? request_low[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset)
      flags <= 5'd0;
    else
      flags <= (flags & ~flag_clear) | flag_set;
  end

  // Keep the cycle counts of finished tiles
  assign count_ready = count_used != 4'd0;
  assign count_pop = register_read & (request_address == ADDRESS_CYCLES) & count_ready;
  assign count_push = compute_done & (!count_used[3] | count_pop);
  assign count_lost = compute_done & count_used[3] & !count_pop;

  always_ff @(posedge clk) begin
    if (count_push)
      counts[count_write_pointer] <= cycle_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_write_pointer <= 3'd0;
      count_read_pointer <= 3'd0;
      count_used <= 4'd0;
    end else begin
      if (count_push)
        count_write_pointer <= count_write_pointer + 3'd1;
      if (count_pop)
        count_read_pointer <= count_read_pointer + 3'd1;
      count_used <= count_used + 4'(count_push) - 4'(count_pop);
    end
  end

  assign cycles_word = count_ready ? {1'b1, 7'd0, counts[count_read_pointer]} : 24'd0;

  // Read the addressed register, bits 31 and 22:0 only
  always_comb begin
    case (request_address)
      ADDRESS_CONFIG:
        read_value = {1'b0, 7'd4, 8'(COLUMNS), 8'd8};
      ADDRESS_CTRL:
        read_value = {23'd0, window_enable};
      ADDRESS_STATUS:
        read_value = {15'd0, count_ready, 3'd0, flags};
      ADDRESS_CYCLES:
        read_value = cycles_word;
      ADDRESS_ACT_BASE:
        read_value = {1'b0, act_bitmap_base, 7'd0, act_value_base};
      ADDRESS_WT_BASE:
        read_value = {1'b0, wt_bitmap_base, 7'd0, wt_value_base};
      default:
        read_value = 24'd0;
    endcase
  end

  // Hold the read data for the APB side
  mxu_clock_gate response_gate (
    .clk(clk),
    .enable(register_read),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

endmodule
