// Lookahead scheduler
module mxu_sched #(
  parameter int COLUMNS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  logic [6:0]                           blocks,
  input  logic                                 window_enable,
  input  logic                                 last,
  input  logic [6:0]                           result_block,
  input  logic [3:0]                           act_offer_ready,
  input  logic [3:0][7:0]                      act_offer_mask,
  input  logic [3:0]                           wt_offer_ready,
  input  logic [3:0][COLUMNS-1:0]              wt_offer_mask,
  output logic [2:0]                           take,
  output logic                                 stage_enable,
  output logic                                 value_update,
  output logic [2:0]                           value_retire,
  output logic [2:0]                           value_held,
  output logic [7:0][COLUMNS-1:0]              pick_valid,
  output logic [7:0][COLUMNS-1:0][1:0]         pick_slot,
  output logic [7:0][COLUMNS-1:0]              pick_below,
  output logic [7:0][COLUMNS-1:0]              pick_above,
  output logic                                 compute_done,
  output logic [15:0]                          cycle_count,
  output logic                                 move,
  output logic                                 swap,
  output logic [6:0]                           swap_block
);

  localparam int LANES = 8;
  localparam int SLOTS = 4;
  localparam int ORDER = 3 * SLOTS;

  typedef logic [SLOTS-1:0][LANES-1:0] items_t;
  typedef logic [LANES-1:0][ORDER-1:0] choice_t;

  // Order the candidates of PE r
  // Candidate k = 3s + 0 is the PE's own lane in slot s, 3s + 1 the lane
  // below and 3s + 2 the lane above.
  function automatic logic [ORDER-1:0] candidates(input items_t open, input int r);
    logic [ORDER-1:0] list;
    list = '0;
    for (int s = 0; s < SLOTS; s++) begin
      list[3*s] = open[s][r];
      if (r > 0) begin
        list[3*s+1] = open[s][r-1];
      end
      if (r < LANES - 1) begin
        list[3*s+2] = open[s][r+1];
      end
    end
    return list;
  endfunction

  // Find the n-th set bit, counting from 0
  // The counts of lower set bits are kept as at-least flags, which
  // synthesis turns into OR trees rather than adders.
  function automatic logic [ORDER-1:0] nth_first(input logic [ORDER-1:0] list, input int n);
    logic [ORDER-1:0] found;
    logic             one;
    logic             two;
    logic             three;
    one = 1'b0;
    two = 1'b0;
    three = 1'b0;
    for (int k = 0; k < ORDER; k++) begin
      case (n)
        0:       found[k] = list[k] & ~one;
        1:       found[k] = list[k] & one & ~two;
        default: found[k] = list[k] & two & ~three;
      endcase
      three = three | (two & list[k]);
      two = two | (one & list[k]);
      one = one | list[k];
    end
    return found;
  endfunction

  function automatic logic [SLOTS-1:0] nth_slot(input logic [SLOTS-1:0] list, input int n);
    logic [SLOTS-1:0] found;
    logic             one;
    logic             two;
    logic             three;
    one = 1'b0;
    two = 1'b0;
    three = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      case (n)
        0:       found[s] = list[s] & ~one;
        1:       found[s] = list[s] & one & ~two;
        default: found[s] = list[s] & two & ~three;
      endcase
      three = three | (two & list[s]);
      two = two | (one & list[s]);
      one = one | list[s];
    end
    return found;
  endfunction

  // Spread a slot choice onto the own-lane candidates
  function automatic logic [ORDER-1:0] own_only(input logic [SLOTS-1:0] slot);
    logic [ORDER-1:0] list;
    list = '0;
    for (int s = 0; s < SLOTS; s++) begin
      list[3*s] = slot[s];
    end
    return list;
  endfunction

  // Pick for the even PEs
  function automatic choice_t even_pick(input items_t open);
    choice_t          first;
    choice_t          result;
    logic [SLOTS-1:0] own;
    logic             lose;
    first = '0;
    result = '0;
    for (int r = 0; r < LANES; r += 2) begin
      first[r] = nth_first(candidates(open, r), 0);
    end
    for (int r = 0; r < LANES; r += 2) begin
      lose = 1'b0;
      if (r >= 2) begin
        for (int s = 0; s < SLOTS; s++) begin
          lose = lose | (first[r][3*s+1] & first[r-2][3*s+2]);
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        own[s] = open[s][r];
      end
      result[r] = lose ? own_only(nth_slot(own, 0)) : first[r];
    end
    return result;
  endfunction

  // Pick for the odd PEs among the items that the even PEs left
  // An odd PE loses at most two of its candidates to its even neighbours,
  // so its choice is its first, second or third candidate. These are found
  // from the window alone, in parallel with the even phase, and the even
  // picks only select among them.
  function automatic choice_t odd_pick(input items_t open, input choice_t even);
    choice_t          first;
    choice_t          result;
    logic [ORDER-1:0] list;
    logic [ORDER-1:0] removed;
    logic [ORDER-1:0] pick0;
    logic [ORDER-1:0] pick1;
    logic [ORDER-1:0] pick2;
    logic [SLOTS-1:0] own;
    logic [SLOTS-1:0] own_removed;
    logic [SLOTS-1:0] own_left;
    logic             lose;
    first = '0;
    result = '0;
    for (int r = 1; r < LANES; r += 2) begin
      list = candidates(open, r);
      pick0 = nth_first(list, 0);
      pick1 = nth_first(list, 1);
      pick2 = nth_first(list, 2);
      removed = '0;
      for (int s = 0; s < SLOTS; s++) begin
        removed[3*s] = even[r-1][3*s+2];
        removed[3*s+1] = even[r-1][3*s];
        if (r < LANES - 1) begin
          removed[3*s] = removed[3*s] | even[r+1][3*s+1];
          removed[3*s+2] = even[r+1][3*s];
        end
      end
      if ((pick0 & removed) == '0) begin
        first[r] = pick0;
      end else if ((pick1 & removed) == '0) begin
        first[r] = pick1;
      end else begin
        first[r] = pick2;
      end
    end
    for (int r = 1; r < LANES; r += 2) begin
      lose = 1'b0;
      if (r >= 3) begin
        for (int s = 0; s < SLOTS; s++) begin
          lose = lose | (first[r][3*s+1] & first[r-2][3*s+2]);
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        own[s] = open[s][r];
        own_removed[s] = even[r-1][3*s+2];
        if (r < LANES - 1) begin
          own_removed[s] = own_removed[s] | even[r+1][3*s+1];
        end
      end
      if ((nth_slot(own, 0) & own_removed) == '0) begin
        own_left = nth_slot(own, 0);
      end else if ((nth_slot(own, 1) & own_removed) == '0) begin
        own_left = nth_slot(own, 1);
      end else begin
        own_left = nth_slot(own, 2);
      end
      result[r] = lose ? own_only(own_left) : first[r];
    end
    return result;
  endfunction

  // Mark the items that a set of choices takes
  function automatic items_t taken_items(input choice_t choice);
    items_t items;
    items = '0;
    for (int r = 0; r < LANES; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        items[s][r] = items[s][r] | choice[r][3*s];
        if (r > 0) begin
          items[s][r-1] = items[s][r-1] | choice[r][3*s+1];
        end
        if (r < LANES - 1) begin
          items[s][r+1] = items[s][r+1] | choice[r][3*s+2];
        end
      end
    end
    return items;
  endfunction

  // Tile state
  logic                                        running;
  logic                                        wide;
  logic [9:0]                                  remaining;
  logic [2:0]                                  filled;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    pending;
  logic                                        entered;
  logic [15:0]                                 elapsed;
  logic                                        tile_last;
  logic [6:0]                                  tile_block;
  logic                                        finish_last;
  logic [6:0]                                  finish_block;
  logic [2:0]                                  finish_stage;

  // Picks, per column
  choice_t [COLUMNS-1:0]                       even_choice;
  choice_t [COLUMNS-1:0]                       odd_choice;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    left;

  // With the window disabled every PE takes its own lane in slot 0, so
  // nothing is left. The mode is applied after the picks to keep it off the
  // loop.
  always_comb begin
    items_t open;
    items_t taken_even;
    items_t taken_odd;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          open[s][l] = pending[s][l][c];
        end
      end
      even_choice[c] = even_pick(open);
      taken_even = taken_items(even_choice[c]);
      odd_choice[c] = odd_pick(open, even_choice[c]);
      taken_odd = taken_items(odd_choice[c]);
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          left[s][l][c] = open[s][l] & ~taken_even[s][l] & ~taken_odd[s][l] & wide;
        end
      end
    end
  end

  // Encode picks for the steering
  logic [LANES-1:0][COLUMNS-1:0]               next_valid;
  logic [LANES-1:0][COLUMNS-1:0][1:0]          next_slot;
  logic [LANES-1:0][COLUMNS-1:0]               next_below;
  logic [LANES-1:0][COLUMNS-1:0]               next_above;

  always_comb begin
    logic [ORDER-1:0] one;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        one = even_choice[c][l] | odd_choice[c][l];
        if (!wide) begin
          one = ORDER'(pending[0][l][c]);
        end
        next_valid[l][c] = |one;
        next_slot[l][c][0] = |{one[5:3], one[11:9]};
        next_slot[l][c][1] = |one[11:6];
        next_below[l][c] = one[1] | one[4] | one[7] | one[10];
        next_above[l][c] = one[2] | one[5] | one[8] | one[11];
      end
    end
  end

  // Find leading empty slots
  logic [SLOTS-1:0]                            empty;
  logic [SLOTS:0]                              retire_onehot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      empty[s] = (s < filled) && (left[s] == '0);
    end
    retire_onehot[0] = ~empty[0];
    retire_onehot[1] = empty[0] & ~empty[1];
    retire_onehot[2] = &empty[1:0] & ~empty[2];
    retire_onehot[3] = &empty[2:0] & ~empty[3];
    retire_onehot[4] = &empty[3:0];
  end

  // Prepare one next window per retire count
  // Everything here depends on registers and on the offers only, so that
  // the retire count selects among finished candidates at the end of the
  // cycle.
  logic [SLOTS-1:0]                            offer_both;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    intake;
  logic [SLOTS:0][2:0]                         take_by;
  logic [SLOTS:0][2:0]                         filled_by;
  logic [SLOTS:0][2:0]                         held_by;
  logic [SLOTS:0][SLOTS-1:0][LANES-1:0][COLUMNS-1:0] arriving_by;
  logic [SLOTS:0]                              finish_by;

  assign offer_both = act_offer_ready & wt_offer_ready & {SLOTS{running}};

  always_comb begin
    int room;
    int slot_limit;
    for (int i = 0; i < SLOTS; i++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          intake[i][l][c] = act_offer_mask[i][l] & wt_offer_mask[i][c] & offer_both[i];
        end
      end
    end
    slot_limit = wide ? SLOTS : 1;
    for (int r = 0; r <= SLOTS; r++) begin
      room = slot_limit - int'(filled) + r;
      take_by[r] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (i < room) begin
          take_by[r] = take_by[r] + 3'(offer_both[i]);
        end
      end
      held_by[r] = 3'(int'(filled) - r);
      filled_by[r] = 3'(int'(filled) - r + int'(take_by[r]));
      finish_by[r] = (r > 0) && (remaining == 10'(r));
      for (int j = 0; j < SLOTS; j++) begin
        arriving_by[r][j] = '0;
        for (int i = 0; i < SLOTS; i++) begin
          if (j + r - int'(filled) == i && j < slot_limit) begin
            arriving_by[r][j] = intake[i];
          end
        end
      end
    end
  end

  // Select the next window
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    next_pending;
  logic [2:0]                                  next_filled;
  logic [2:0]                                  retire;
  logic [2:0]                                  held;
  logic                                        finish;

  always_comb begin
    next_pending = '0;
    next_filled = '0;
    take = '0;
    retire = '0;
    held = '0;
    finish = 1'b0;
    for (int r = 0; r <= SLOTS; r++) begin
      if (retire_onehot[r]) begin
        next_filled = next_filled | filled_by[r];
        take = take | take_by[r];
        retire = retire | 3'(r);
        held = held | held_by[r];
        finish = finish | finish_by[r];
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (j + r < SLOTS) begin
          next_pending[j] = next_pending[j] | ({LANES*COLUMNS{retire_onehot[r]}} & (left[j+r] | arriving_by[r][j]));
        end else begin
          next_pending[j] = next_pending[j] | ({LANES*COLUMNS{retire_onehot[r]}} & arriving_by[r][j]);
        end
      end
    end
  end

  // Update the window
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      wide <= 1'b1;
      remaining <= '0;
      filled <= '0;
      pending <= '0;
      entered <= 1'b0;
      elapsed <= '0;
      tile_last <= 1'b0;
      tile_block <= '0;
    end else if (start) begin
      running <= 1'b1;
      wide <= window_enable;
      remaining <= {blocks, 3'b000};
      filled <= '0;
      pending <= '0;
      entered <= 1'b0;
      elapsed <= '0;
      tile_last <= last;
      tile_block <= result_block;
    end else begin
      filled <= next_filled;
      pending <= next_pending;
      remaining <= remaining - 10'(retire);
      if (finish) begin
        running <= 1'b0;
      end
      if (take != 3'd0) begin
        entered <= 1'b1;
      end
      if (entered) begin
        elapsed <= elapsed + 16'd1;
      end else begin
        elapsed <= 16'd1;
      end
    end
  end

  // Register the picks
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
      pick_slot <= '0;
      pick_below <= '0;
      pick_above <= '0;
    end else begin
      pick_valid <= next_valid;
      pick_slot <= next_slot;
      pick_below <= next_below;
      pick_above <= next_above;
    end
  end

  // Tell the value window how it moved
  always_ff @(posedge clk) begin
    if (reset) begin
      value_update <= 1'b0;
      value_retire <= '0;
      value_held <= '0;
    end else begin
      value_update <= (retire != 3'd0) || (take != 3'd0);
      value_retire <= retire;
      value_held <= held;
    end
  end

  assign stage_enable = offer_both[0];

  // Report completion
  always_ff @(posedge clk) begin
    if (reset) begin
      compute_done <= 1'b0;
      cycle_count <= '0;
      finish_last <= 1'b0;
      finish_block <= '0;
    end else begin
      compute_done <= running & finish;
      if (running & finish) begin
        cycle_count <= elapsed;
        finish_last <= tile_last;
        finish_block <= tile_block;
      end
    end
  end

  // Time the swap of a last tile
  // The last products reach the accumulators at edge T+3, so the move is
  // requested in cycle T+3 and takes effect at edge T+4.
  always_ff @(posedge clk) begin
    if (reset) begin
      finish_stage <= '0;
      swap <= 1'b0;
    end else begin
      finish_stage <= {finish_stage[1:0], compute_done & finish_last};
      swap <= finish_stage[2];
    end
  end

  assign move = finish_stage[2];
  assign swap_block = finish_block;

endmodule
