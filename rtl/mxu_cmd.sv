// Command queue and sequencer

module mxu_cmd (
  input  logic        clk,
  input  logic        reset,
  input  logic        output_enable,

  // command link
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_credit,

  // base registers
  input  logic [8:0]  act_value_base,
  input  logic [6:0]  act_bitmap_base,
  input  logic [8:0]  wt_value_base,
  input  logic [6:0]  wt_bitmap_base,

  // COMPUTE
  output logic        compute_start,
  output logic [9:0]  act_value_row,
  output logic [7:0]  act_bitmap_row,
  output logic        act_group,
  output logic [9:0]  wt_value_row,
  output logic [7:0]  wt_bitmap_row,
  output logic        wt_group,
  output logic [6:0]  blocks,
  output logic [6:0]  result_block,
  output logic        last,
  input  logic        compute_done,
  input  logic        drain_done,

  // READ
  output logic        read_start,
  output logic [8:0]  read_row,
  output logic [7:0]  read_length,
  input  logic        read_done,

  // status
  output logic        bad_command,
  output logic        overflow
);

  localparam logic [1:0] OPCODE_COMPUTE = 2'b01;
  localparam logic [1:0] OPCODE_READ = 2'b10;

  logic [49:0] entries [4];
  logic [49:0] head;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  waiting;
  logic        full;
  logic        push;
  logic        dispatch;
  logic        head_compute;
  logic        head_read;
  logic        running;
  logic        running_last;
  logic [1:0]  pending_tiles;
  logic        results_pending;
  logic        unknown_done;
  logic        complete;
  logic [4:0]  warmup;
  logic        initial_credits;
  logic [2:0]  owed;
  logic [2:0]  owed_total;
  logic        credit;

  // Queue arriving commands, drop one when four wait
  assign full = waiting == 3'd4;
  assign push = cmd_valid & (!full | dispatch);
  assign overflow = cmd_valid & full & !dispatch;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {cmd_data[63:62], cmd_data[47:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      waiting <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (dispatch)
        read_pointer <= read_pointer + 2'd1;
      waiting <= waiting + 3'(push) - 3'(dispatch);
    end
  end

  // Decode the oldest command
  assign head = entries[read_pointer];
  assign head_compute = head[49:48] == OPCODE_COMPUTE;
  assign head_read = head[49:48] == OPCODE_READ;

  // Hold a READ until every last tile is in the result banks
  assign results_pending = (pending_tiles != 2'd0) | (compute_done & running_last);

  always_ff @(posedge clk) begin
    if (reset)
      pending_tiles <= 2'd0;
    else
      pending_tiles <= pending_tiles + 2'(compute_done & running_last) - 2'(drain_done);
  end

  // Start the next command once the previous one completes
  assign dispatch = (waiting != 3'd0) & (!running | compute_done | read_done) & !(head_read & results_pending);

  always_ff @(posedge clk) begin
    if (reset)
      running <= 1'b0;
    else if (dispatch)
      running <= head_compute | head_read;
    else if (compute_done | read_done)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (dispatch)
      running_last <= head[47];
  end

  // Complete an unknown command at its start
  assign bad_command = dispatch & !head_compute & !head_read;

  always_ff @(posedge clk) begin
    if (reset)
      unknown_done <= 1'b0;
    else
      unknown_done <= bad_command;
  end

  // Add the base registers to the COMPUTE fields
  assign compute_start = dispatch & head_compute;
  assign act_value_row = {1'b0, act_value_base} + {1'b0, head[8:0]};
  assign act_bitmap_row = {1'b0, act_bitmap_base} + {1'b0, head[15:9]};
  assign act_group = head[16];
  assign wt_value_row = {1'b0, wt_value_base} + {1'b0, head[25:17]};
  assign wt_bitmap_row = {1'b0, wt_bitmap_base} + {1'b0, head[32:26]};
  assign wt_group = head[33];
  assign blocks = {1'b0, head[39:34]} + 7'd1;
  assign result_block = head[46:40];
  assign last = head[47];

  // Pass a READ to the drain
  assign read_start = dispatch & head_read;
  assign read_row = head[8:0];
  assign read_length = head[16:9];

  // Give four credits 16 cycles after reset, then one per completion
  assign complete = compute_done | read_done | unknown_done;
  assign initial_credits = warmup == 5'd15;
  assign owed_total = owed + 3'(complete) + (initial_credits ? 3'd4 : 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      warmup <= 5'd0;
      owed <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (!warmup[4])
        warmup <= warmup + 5'd1;
      owed <= owed_total - 3'(owed_total != 3'd0);
      credit <= owed_total != 3'd0;
    end
  end

  // Low from the reset's assertion until the logic behind the synchronizer is out of reset
  assign cmd_credit = credit & output_enable & !reset;

endmodule
