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
  output logic [4:0]                           take,
  output logic [4:0]                           value_take,
  output logic [1:0]                           pick_base,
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
  // Candidate 3s is the PE's own lane in slot s, 3s + 1 the lane below and
  // 3s + 2 the lane above.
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

  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] list);
    logic [SLOTS-1:0] found;
    logic             seen;
    seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      found[s] = list[s] & ~seen;
      seen = seen | list[s];
    end
    return found;
  endfunction

  // Tile state
  logic                                        running;
  logic                                        wide;
  logic [9:0]                                  remaining;
  logic [SLOTS-1:0]                            occupied;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    pending;
  logic                                        entered;
  logic [15:0]                                 elapsed;
  logic                                        tile_last;
  logic [6:0]                                  tile_block;
  logic                                        finish_last;
  logic [6:0]                                  finish_block;
  logic [2:0]                                  finish_stage;
  logic [4:0]                                  value_retire;
  logic [1:0]                                  base;

  // Pick, one column at a time
  // Whether an item is taken is found from the first candidates directly.
  // A tie moves an odd lane's item from one even PE to the other, so only
  // the fallback of the losing PE needs the tie itself.
  choice_t [COLUMNS-1:0]                       final_choice;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    left;

  always_comb begin
    items_t           open;
    choice_t          first;
    choice_t          even_choice;
    logic [ORDER-1:0] list;
    logic [ORDER-1:0] removed;
    logic [ORDER-1:0] pick0;
    logic [ORDER-1:0] pick1;
    logic [ORDER-1:0] pick2;
    logic             lose0;
    logic             lose1;
    logic [LANES-1:0][SLOTS-1:0] own_first;
    logic [LANES-1:0] tie;
    items_t           taken;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          open[s][l] = pending[s][l][c];
        end
      end

      // Resolve the even PEs
      first = '0;
      even_choice = '0;
      own_first = '0;
      tie = '0;
      for (int r = 0; r < LANES; r += 2) begin
        first[r] = nth_first(candidates(open, r), 0);
        own_first[r] = first_slot({open[3][r], open[2][r], open[1][r], open[0][r]});
      end
      for (int r = 2; r < LANES; r += 2) begin
        for (int s = 0; s < SLOTS; s++) begin
          tie[r] = tie[r] | (first[r-2][3*s+2] & first[r][3*s+1]);
        end
      end
      for (int r = 0; r < LANES; r += 2) begin
        even_choice[r] = first[r];
        if (tie[r]) begin
          even_choice[r] = '0;
          for (int s = 0; s < SLOTS; s++) begin
            even_choice[r][3*s] = own_first[r][s];
          end
        end
      end

      // Resolve the odd PEs among what the even PEs left
      // An odd PE loses at most two of its candidates, so its choice is one
      // of its first three, found from the window alone.
      for (int r = 1; r < LANES; r += 2) begin
        list = candidates(open, r);
        pick0 = nth_first(list, 0);
        pick1 = nth_first(list, 1);
        pick2 = nth_first(list, 2);
        removed = '0;
        for (int s = 0; s < SLOTS; s++) begin
          removed[3*s] = first[r-1][3*s+2];
          removed[3*s+1] = even_choice[r-1][3*s];
          if (r < LANES - 1) begin
            removed[3*s] = removed[3*s] | first[r+1][3*s+1];
            removed[3*s+2] = even_choice[r+1][3*s];
          end
        end
        lose0 = |(pick0 & removed);
        lose1 = |(pick1 & removed);
        first[r] = lose0 ? (lose1 ? pick2 : pick1) : pick0;
        list = '0;
        for (int s = 0; s < SLOTS; s++) begin
          list[s] = open[s][r] & ~removed[3*s];
        end
        own_first[r] = first_slot(list[SLOTS-1:0]);
      end
      for (int r = 3; r < LANES; r += 2) begin
        for (int s = 0; s < SLOTS; s++) begin
          tie[r] = tie[r] | (first[r-2][3*s+2] & first[r][3*s+1]);
        end
      end

      // Mark the taken items
      taken = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          taken[s][l] = first[l][3*s];
          if (l > 0) begin
            taken[s][l] = taken[s][l] | first[l-1][3*s+2];
          end
          if (l < LANES - 1) begin
            taken[s][l] = taken[s][l] | first[l+1][3*s+1];
          end
          taken[s][l] = taken[s][l] | (tie[l] & own_first[l][s]);
          left[s][l][c] = open[s][l] & ~taken[s][l];
        end
      end

      // Keep the final choices for the picks
      for (int r = 0; r < LANES; r++) begin
        final_choice[c][r] = first[r];
        if (tie[r]) begin
          final_choice[c][r] = '0;
          for (int s = 0; s < SLOTS; s++) begin
            final_choice[c][r][3*s] = own_first[r][s];
          end
        end
      end
    end
  end

  // Encode picks for the steering
  // With the window disabled every PE takes its own lane in slot 0.
  logic [LANES-1:0][COLUMNS-1:0]               next_valid;
  logic [LANES-1:0][COLUMNS-1:0][1:0]          next_slot;
  logic [LANES-1:0][COLUMNS-1:0]               next_below;
  logic [LANES-1:0][COLUMNS-1:0]               next_above;

  always_comb begin
    logic [ORDER-1:0] one;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        one = final_choice[c][l];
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
  // Every item of slot 0 is the first candidate of its own PE, or is taken
  // by an even neighbour before that, so slot 0 always retires. Every window
  // slot gets its own copy of the retire decode to keep the fan-out of the
  // final select low.
  logic [SLOTS-1:0]                            empty;

  always_comb begin
    empty[0] = occupied[0];
    for (int s = 1; s < SLOTS; s++) begin
      empty[s] = occupied[s] & (~wide | (left[s] == '0));
    end
  end

  function automatic logic [SLOTS:0] retire_decode(input logic [SLOTS-1:0] flags);
    logic [SLOTS:0] onehot;
    onehot[0] = ~flags[0];
    onehot[1] = flags[0] & ~flags[1];
    onehot[2] = &flags[1:0] & ~flags[2];
    onehot[3] = &flags[2:0] & ~flags[3];
    onehot[4] = &flags[3:0];
    return onehot;
  endfunction

  // Prepare the next window for every retire count
  // Only registers feed this, so the retire count selects among finished
  // candidates at the end of the cycle.
  logic [SLOTS-1:0]                            both_ready;
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    intake;
  logic [SLOTS:0][4:0]                         take_by;
  logic [SLOTS:0][SLOTS-1:0]                   occupied_by;
  logic [SLOTS:0][SLOTS-1:0][LANES-1:0][COLUMNS-1:0] arriving_by;
  logic [SLOTS:0]                              finish_by;

  assign both_ready = act_offer_ready & wt_offer_ready & {SLOTS{running}};

  always_comb begin
    logic [SLOTS:0]   filled_is;
    logic [SLOTS-1:0] flow;
    for (int i = 0; i < SLOTS; i++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          intake[i][l][c] = act_offer_mask[i][l] & wt_offer_mask[i][c];
        end
      end
    end
    filled_is[0] = ~occupied[0];
    for (int f = 1; f < SLOTS; f++) begin
      filled_is[f] = occupied[f-1] & ~occupied[f];
    end
    filled_is[SLOTS] = occupied[SLOTS-1];
    take_by = '0;
    occupied_by = '0;
    arriving_by = '0;
    for (int r = 0; r <= SLOTS; r++) begin
      for (int f = r; f <= SLOTS; f++) begin
        for (int i = 0; i < SLOTS; i++) begin
          flow[i] = both_ready[i] && (f - r + i < SLOTS) && (wide || f - r + i < 1);
        end
        take_by[r][0] = take_by[r][0] | (filled_is[f] & ~flow[0]);
        for (int k = 1; k < SLOTS; k++) begin
          take_by[r][k] = take_by[r][k] | (filled_is[f] & flow[k-1] & ~flow[k]);
        end
        take_by[r][SLOTS] = take_by[r][SLOTS] | (filled_is[f] & flow[SLOTS-1]);
        for (int j = 0; j < SLOTS; j++) begin
          if (j < f - r) begin
            occupied_by[r][j] = occupied_by[r][j] | filled_is[f];
          end else begin
            occupied_by[r][j] = occupied_by[r][j] | (filled_is[f] & flow[j-f+r]);
            arriving_by[r][j] = arriving_by[r][j] | ({LANES*COLUMNS{filled_is[f] & flow[j-f+r]}} & intake[j-f+r]);
          end
        end
      end
      finish_by[r] = 1'b0;
      for (int p = 0; p <= SLOTS; p++) begin
        if (r > 0) begin
          finish_by[r] = finish_by[r] | (value_retire[p] & (remaining == 10'(r + p)));
        end
      end
    end
  end

  // Select the next window
  logic [SLOTS-1:0][LANES-1:0][COLUMNS-1:0]    next_pending;
  logic [SLOTS:0]                              retire;

  assign retire = retire_decode(empty);

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      (* keep *) logic [SLOTS:0] slot_retire;

      assign slot_retire = retire_decode(empty);

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          next_pending[j][l][c] = 1'b0;
          for (int r = 0; r <= SLOTS; r++) begin
            if (j + r < SLOTS && r > 0) begin
              next_pending[j][l][c] = next_pending[j][l][c] | (slot_retire[r] & (left[j+r][l][c] | arriving_by[r][j][l][c]));
            end else begin
              next_pending[j][l][c] = next_pending[j][l][c] | (slot_retire[r] & arriving_by[r][j][l][c]);
            end
          end
        end
      end
    end
  end

  logic [SLOTS-1:0]                            next_occupied;
  logic                                        finish;

  always_comb begin
    next_occupied = '0;
    take = '0;
    finish = 1'b0;
    for (int r = 0; r <= SLOTS; r++) begin
      if (retire[r]) begin
        next_occupied = next_occupied | occupied_by[r];
        take = take | take_by[r];
        finish = finish | finish_by[r];
      end
    end
  end

  // Count cycles from the first entry
  // The high half counts on a registered carry, set while the low half is
  // one short of all ones, to keep the increment short.
  logic elapsed_carry;

  // Update the window
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      wide <= 1'b1;
      remaining <= '0;
      occupied <= '0;
      pending <= '0;
      entered <= 1'b0;
      elapsed <= '0;
      elapsed_carry <= 1'b0;
      tile_last <= 1'b0;
      tile_block <= '0;
    end else if (start) begin
      running <= 1'b1;
      wide <= window_enable;
      remaining <= {blocks, 3'b000};
      occupied <= '0;
      entered <= 1'b0;
      elapsed <= '0;
      elapsed_carry <= 1'b0;
      tile_last <= last;
      tile_block <= result_block;
    end else begin
      occupied <= next_occupied;
      pending <= next_pending;
      remaining <= remaining - 10'(value_retire[1]) - 10'(2 * value_retire[2]) - 10'(3 * value_retire[3]) - 10'(4 * value_retire[4]);
      if (finish) begin
        running <= 1'b0;
      end
      if (!take[0]) begin
        entered <= 1'b1;
      end
      if (entered) begin
        elapsed[7:0] <= elapsed[7:0] + 8'd1;
        elapsed[15:8] <= elapsed[15:8] + 8'(elapsed_carry);
        elapsed_carry <= elapsed[7:0] == 8'hFE;
      end else begin
        elapsed <= 16'd1;
        elapsed_carry <= 1'b0;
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

  // Tell the value window what entered and where the window starts
  // Position n always sits in physical value slot n mod 4, so only the
  // oldest slot's place is needed to turn the picks' slots into places.
  always_ff @(posedge clk) begin
    if (reset) begin
      value_take <= 5'd1;
      value_retire <= 5'd1;
      base <= '0;
      pick_base <= '0;
    end else begin
      value_take <= take;
      value_retire <= retire;
      pick_base <= base;
      if (start) begin
        base <= '0;
      end else begin
        for (int r = 1; r <= SLOTS; r++) begin
          if (retire[r]) begin
            base <= base + 2'(r);
          end
        end
      end
    end
  end

  // Report completion
  // Capture the tile's fields only as it finishes. The next tile can load
  // its own at edge T+1, before the swap at T+4 reads them.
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
