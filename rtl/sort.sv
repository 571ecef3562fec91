// Sorted buffer of two banks, ranks, extra search, contexts and list sequencing for the lanes.
module sort
  import mvref_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    cfg,             // sign biases, frame geometry and mode rates
  /* verilator lint_on UNUSEDSIGNAL */

  input  mv_t [REFS-1:0][7:0]        stack_entry_mv,
  input  logic [REFS-1:0][7:0][7:0]  stack_entry_weight,
  input  logic [REFS-1:0][3:0]       stack_entry_count,
  input  logic [REFS-1:0][3:0]       stack_nearest_count,
  input  logic [REFS-1:0]            stack_numnew_nonzero,
  input  logic [REFS-1:0][1:0]       stack_close_matches,
  input  logic [REFS-1:0][1:0]       stack_total_matches,
  input  logic [REFS-1:0]            stack_zero_ctx,
  input  logic                       stack_done,

  input  logic                       desc_start,
  input  logic [5:0]                 info_x8,
  input  logic [11:0]                info_y8,
  input  logic [1:0]                 info_width,
  input  logic [1:0]                 info_height,
  input  record_t [7:0]              info_above,
  input  record_t [7:0]              info_left,

  output logic                       bank_free,
  output logic                       back_busy,

  output logic                       lane_candidate_load,
  output logic                       lane_product_load,
  output mv_t [3:0]                  lane_mv,
  output logic [3:0]                 lane_in_list,
  output logic [3:0][2:0][3:0]       lane_row_class,  // MV difference classes to entries 0 to 2
  output logic [3:0][2:0][3:0]       lane_col_class,
  output logic [2:0][14:0]           lane_newmv_rate,
  output logic [2:0]                 lane_predictor_valid,
  output logic [15:0][11:0]          lane_mvd_rate,
  output logic                       lane_mode_valid,
  output logic [1:0][11:0]           lane_mode_common,
  output logic [3:0][2:0][11:0]      lane_mode_term,

  output logic                       hold_load,
  output logic                       list_load,
  input  logic                       output_busy,
  input  logic                       ready_seen
);

  localparam int COMPONENT_BITS = $bits(mv_t) / 2;
  localparam int COMPONENT_MAX = 2 ** (COMPONENT_BITS - 1) - 1;

  typedef logic signed [COMPONENT_BITS-1:0] component_t;

  typedef struct packed {
    mv_t [7:0]       mv;
    logic [7:0][7:0] weight;
    logic [3:0]      count;
    logic [3:0]      nearest;
    logic            numnew;
    logic [1:0]      close;
    logic [1:0]      total;
    logic            zero;
  } stack_state_t;

  typedef struct packed {
    component_t         row_low;
    component_t         row_high;
    component_t         col_low;
    component_t         col_high;
    mv_t [2:0]          extra_mv;
    logic [1:0]         extra_count;
    logic               extra_pair_01;
    logic               extra_pair_12;
  } block_state_t;

  localparam int STATE_BITS = $bits(stack_state_t);
  localparam int BLOCK_BITS = $bits(block_state_t);
  localparam int BANK_BITS = REFS * STATE_BITS + BLOCK_BITS;

  // LOCAL CONFIGURATION

  // The rates, sign biases and frame geometry are copied next to their loads. The configuration
  // changes only while no descriptor is in flight, and the first read of a copy comes in the
  // descriptor's cycle 4, so a copy one cycle behind is never stale when read.
  logic [RATES-1:0][11:0] rate_table;
  logic [REFS-1:0]        sign_bias;
  logic [8:0]             tile_col_start;
  logic [8:0]             frame_cols;
  logic [11:0]            frame_rows;

  always_ff @(posedge clk) begin
    rate_table <= cfg.rate;
    sign_bias <= cfg.sign_bias;
    tile_col_start <= cfg.tile_col_start;
    frame_cols <= cfg.frame_cols;
    frame_rows <= cfg.frame_rows;
  end

  // CLAMP BOUNDS OF THE NEXT BLOCK

  // Every bound is 64 times a signed count of 8x8 cells. A count beyond -512..511 saturates to the
  // range of an MV component, because such a bound clamps nothing.
  function automatic component_t cell_bound(input logic signed [13:0] cells);
    if (cells > 14'sd511) begin
      return component_t'(COMPONENT_MAX);
    end
    if (cells < -14'sd512) begin
      return component_t'(-COMPONENT_MAX - 1);
    end
    return component_t'(cells) <<< 6;
  endfunction

  // The block is captured at desc_start and its bounds follow a cycle later.
  logic [5:0]         block_x8;
  logic [11:0]        block_y8;
  logic [1:0]         block_width_code;
  logic [1:0]         block_height_code;
  logic               bounds_load;
  logic signed [13:0] block_row;
  logic signed [13:0] block_col;
  logic signed [13:0] block_width;
  logic signed [13:0] block_height;
  component_t         row_low;
  component_t         row_high;
  component_t         col_low;
  component_t         col_high;
  mv_t [2:0]          extra_mv;
  logic [1:0]         extra_count;
  logic               extra_pair_01;
  logic               extra_pair_12;
  block_state_t       pending;

  always_ff @(posedge clk) begin
    if (desc_start) begin
      block_x8 <= info_x8;
      block_y8 <= info_y8;
      block_width_code <= info_width;
      block_height_code <= info_height;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounds_load <= 1'b0;
    end else begin
      bounds_load <= desc_start;
    end
  end

  always_comb begin
    block_row = 14'(block_y8);
    block_col = 14'(tile_col_start) + 14'(block_x8);
    block_width = 14'sd1 <<< block_width_code;
    block_height = 14'sd1 <<< block_height_code;
  end

  always_ff @(posedge clk) begin
    if (bounds_load) begin
      row_low <= cell_bound(-block_row - block_height - 14'sd2);
      row_high <= cell_bound(14'(frame_rows) - block_row + 14'sd2);
      col_low <= cell_bound(-block_col - block_width - 14'sd2);
      col_high <= cell_bound(14'(frame_cols) - block_col + 14'sd2);
    end
  end

  extra_search u_extra_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sign_bias     (cfg.sign_bias),
    .desc_start    (desc_start),
    .info_width    (info_width),
    .info_height   (info_height),
    .info_above    (info_above),
    .info_left     (info_left),
    .extra_mv      (extra_mv),
    .extra_count   (extra_count),
    .extra_pair_01 (extra_pair_01),
    .extra_pair_12 (extra_pair_12)
  );

  assign pending = {row_low, row_high, col_low, col_high, extra_mv, extra_count, extra_pair_01, extra_pair_12};

  // COPY INTO A BANK

  // The stacks keep a finished descriptor until a bank is free, and bank_free holds back the
  // next descriptor until then, so a late copy loses nothing.
  logic [REFS-1:0][STATE_BITS-1:0] incoming;
  logic                            uncopied;          // the stacks hold a descriptor not yet copied
  logic                            copy_wait;         // and it has finished
  logic [1:0]                      bank_valid;        // the bank holds lists not yet in the output register
  logic                            copy_bank;
  logic                            copy;

  for (genvar reference = 0; reference < REFS; reference++) begin : g_incoming
    assign incoming[reference] = {stack_entry_mv[reference], stack_entry_weight[reference],
                                  stack_entry_count[reference], stack_nearest_count[reference],
                                  stack_numnew_nonzero[reference], stack_close_matches[reference],
                                  stack_total_matches[reference], stack_zero_ctx[reference]};
  end

  assign copy = (stack_done || copy_wait) && !bank_valid[copy_bank];

  logic [1:0][BANK_BITS-1:0] bank;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    sort_bank #(
      .WIDTH (BANK_BITS)
    ) u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .load        (copy && copy_bank == 1'(index)),
      .data_in     ({incoming, pending}),
      .data_out    (bank[index])
    );
  end

  // LIST SEQUENCE

  // Lists are issued in order, one every two cycles. A list that reaches a full output register
  // is dropped with those behind it, and issue restarts from it; its bank still holds it.
  logic       issue_bank;
  logic [2:0] issue_ref;
  logic       land_bank;
  logic [2:0] land_ref;
  logic       issued_last;
  logic       bypass;
  logic       issue;
  logic       land;
  logic       drop;
  logic       result_valid;
  logic       result_second;

  assign bypass = copy && copy_bank == issue_bank && issue_ref == 3'd0;
  assign land = result_valid && result_second && !output_busy;
  assign drop = result_valid && result_second && output_busy;
  assign issue = !issued_last && !drop && (bank_valid[issue_bank] || bypass) && (!output_busy || ready_seen);

  logic       next_uncopied;
  logic [1:0] next_bank_valid;
  logic       next_copy_bank;
  logic       next_issue_bank;
  logic [2:0] next_issue_ref;
  logic       next_land_bank;
  logic [2:0] next_land_ref;

  always_comb begin
    next_uncopied = uncopied;
    next_bank_valid = bank_valid;
    next_copy_bank = copy_bank;
    if (copy) begin
      next_uncopied = 1'b0;
      next_bank_valid[copy_bank] = 1'b1;
      next_copy_bank = !copy_bank;
    end
    if (desc_start) begin
      next_uncopied = 1'b1;
    end
    if (land && land_ref == 3'd6) begin
      next_bank_valid[land_bank] = 1'b0;
    end

    next_issue_bank = issue_bank;
    next_issue_ref = issue_ref;
    if (drop) begin
      next_issue_bank = land_bank;
      next_issue_ref = land_ref;
    end else if (issue) begin
      next_issue_bank = issue_ref == 3'd6 ? !issue_bank : issue_bank;
      next_issue_ref = issue_ref == 3'd6 ? 3'd0 : issue_ref + 3'd1;
    end

    next_land_bank = land_bank;
    next_land_ref = land_ref;
    if (land) begin
      next_land_bank = land_ref == 3'd6 ? !land_bank : land_bank;
      next_land_ref = land_ref == 3'd6 ? 3'd0 : land_ref + 3'd1;
    end
  end

  // ADMISSION

  // A descriptor's first list must issue by its cycle 19 to be taken in cycle 24. After a stall
  // the waiting list leaves in cycle 0 and issue restarts in cycle 1, so at most 9 lists of
  // earlier descriptors may still be waiting to issue when it is admitted.
  localparam int BACKLOG_LIMIT = 9;

  // While the output register is full, lists in flight count as not issued, because they may be
  // dropped and issued again. Both answers are registered and output_busy picks one, since it
  // depends on out_ready a cycle earlier. A descriptor that waits in the stacks for a bank is
  // over the limit, so the next one is held back until the copy.
  logic [4:0] next_unlanded;         // lists not yet in the output register
  logic [4:0] next_in_flight;        // issued lists not yet landed or dropped
  logic       room_empty;
  logic       room_full;

  always_comb begin
    next_unlanded = 5'd7 * (5'(next_bank_valid[0]) + 5'(next_bank_valid[1]) + 5'(next_uncopied))
                    - 5'(next_land_ref);
    next_in_flight = 5'(next_issue_ref) - 5'(next_land_ref);
    if (next_issue_bank != next_land_bank) begin
      next_in_flight = next_in_flight + 5'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncopied <= 1'b0;
      copy_wait <= 1'b0;
      bank_valid <= 2'b00;
      copy_bank <= 1'b0;
      room_empty <= 1'b0;
      room_full <= 1'b0;
      issue_bank <= 1'b0;
      issue_ref <= 3'd0;
      land_bank <= 1'b0;
      land_ref <= 3'd0;
      issued_last <= 1'b0;
    end else begin
      uncopied <= next_uncopied;
      copy_wait <= (stack_done || copy_wait) && !copy;
      bank_valid <= next_bank_valid;
      copy_bank <= next_copy_bank;
      room_empty <= next_unlanded - next_in_flight <= 5'(BACKLOG_LIMIT);
      room_full <= next_unlanded <= 5'(BACKLOG_LIMIT);
      issued_last <= issue;
      issue_bank <= next_issue_bank;
      issue_ref <= next_issue_ref;
      land_bank <= next_land_bank;
      land_ref <= next_land_ref;
    end
  end

  assign bank_free = output_busy ? room_full : room_empty;
  assign back_busy = uncopied || |bank_valid;

  // STAGE 1: RANKS, EXTRA SEARCH, CLAMPING AND CONTEXTS

  // Only LAST's list at the copy is read from the stacks. Whenever the issue points at a bank
  // that is not loaded yet, an issue can only happen through the bypass, so the source is picked
  // by registers and stack_done stays off the wide multiplexer. The one-hot select is registered
  // from the next pointers and copied per slice, so no copy drives more than about 40 bits.
  localparam int LINES = 2 * REFS + 1;       // bank 0 LAST..ALTREF, bank 1 LAST..ALTREF, the stacks
  localparam int STATE_SLICES = 8;
  localparam int BLOCK_SLICES = 4;

  logic [LINES-1:0]                 next_select;
  logic [LINES-1:0][STATE_BITS-1:0] line_state;
  logic [2:0][BLOCK_BITS-1:0]       line_block;
  logic [STATE_BITS-1:0]            source_word;
  logic [BLOCK_BITS-1:0]            block_word;
  stack_state_t                     source;
  block_state_t                     block;
  logic                             bias;

  always_comb begin
    next_select = '0;
    if (next_issue_bank == next_copy_bank && next_issue_ref == 3'd0 && !next_bank_valid[next_issue_bank]) begin
      next_select[LINES - 1] = 1'b1;
    end else begin
      next_select[REFS * int'(next_issue_bank) + int'(next_issue_ref)] = 1'b1;
    end
  end

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_line
    for (genvar reference = 0; reference < REFS; reference++) begin : g_reference
      assign line_state[REFS * bank_index + reference] = bank[bank_index][BLOCK_BITS + STATE_BITS * reference +: STATE_BITS];
    end
    assign line_block[bank_index] = bank[bank_index][BLOCK_BITS-1:0];
  end

  assign line_state[LINES - 1] = incoming[0];
  assign line_block[2] = pending;

  for (genvar slice = 0; slice < STATE_SLICES; slice++) begin : g_state_slice
    localparam int LOW = slice * STATE_BITS / STATE_SLICES;
    localparam int HIGH = (slice + 1) * STATE_BITS / STATE_SLICES;

    logic [LINES-1:0]                 select;
    logic [LINES-1:0][HIGH-LOW-1:0]   masked;
    logic [HIGH-LOW-1:0]              merged;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= LINES'(1) << (LINES - 1);
      end else begin
        select <= next_select;
      end
    end

    for (genvar line = 0; line < LINES; line++) begin : g_mask
      assign masked[line] = select[line] ? line_state[line][HIGH-1:LOW] : '0;
    end

    // The stacks come last, so the late stack outputs pass one gate of the multiplexer.
    always_comb begin
      merged = '0;
      for (int line = 0; line < LINES - 1; line++) begin
        merged = merged | masked[line];
      end
    end

    assign source_word[HIGH-1:LOW] = merged | masked[LINES - 1];
  end

  for (genvar slice = 0; slice < BLOCK_SLICES; slice++) begin : g_block_slice
    localparam int LOW = slice * BLOCK_BITS / BLOCK_SLICES;
    localparam int HIGH = (slice + 1) * BLOCK_BITS / BLOCK_SLICES;

    logic [2:0]              select;
    logic [2:0][HIGH-LOW-1:0] masked;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 3'b100;
      end else begin
        select <= {next_select[LINES - 1], |next_select[2 * REFS - 1:REFS], |next_select[REFS-1:0]};
      end
    end

    for (genvar line = 0; line < 3; line++) begin : g_mask
      assign masked[line] = select[line] ? line_block[line][HIGH-1:LOW] : '0;
    end

    assign block_word[HIGH-1:LOW] = masked[0] | masked[1] | masked[2];
  end

  assign source = source_word;
  assign block = block_word;
  assign bias = sign_bias[issue_ref];

  function automatic component_t clamp(input component_t value, input component_t low, input component_t high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic mv_t clamp_mv(input mv_t value, input block_state_t bounds);
    mv_t result;
    result.row = clamp(value.row, bounds.row_low, bounds.row_high);
    result.col = clamp(value.col, bounds.col_low, bounds.col_high);
    return result;
  endfunction

  function automatic logic [2:0] count_ones(input logic [6:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    first = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    second = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    third = 2'(first[0]) + 2'(second[0]) + 2'(bits[6]);
    return {2'(first[1]) + 2'(second[1]) + 2'(third[1]), third[0]};
  endfunction

  // Stable descending ranks. The nearest section comes first, so an earlier entry goes ahead on
  // an equal weight or when only it is nearest, and a later one on a larger weight within its
  // own section.
  logic [7:0]      in_stack;
  logic [7:0]      nearest;
  logic [7:0][6:0] ahead;                    // entries that sort before entry i, i itself left out
  logic [7:0][2:0] rank;
  logic [7:0][7:0] position;                 // position[p][i]: entry i sorts to place p

  for (genvar index = 0; index < 8; index++) begin : g_rank
    assign in_stack[index] = 4'(index) < source.count;
    assign nearest[index] = 4'(index) < source.nearest;

    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other < index) begin : g_earlier
        assign ahead[index][other] = source.weight[other] >= source.weight[index]
                                     || (nearest[other] && !nearest[index]);
      end else if (other > index) begin : g_later
        assign ahead[index][other - 1] = source.weight[other] > source.weight[index] && in_stack[other]
                                         && (nearest[other] || !nearest[index]);
      end
    end

    assign rank[index] = count_ones(ahead[index]);

    for (genvar place = 0; place < 8; place++) begin : g_place
      assign position[place][index] = in_stack[index] && rank[index] == 3'(place);
    end
  end

  // Extra search: only a stack of zero or one entry takes extra MVs. The clamp is applied to
  // every candidate before the selection, so it runs beside the compares.
  mv_t [7:0]  clamped;
  mv_t [2:0]  extra;
  mv_t [2:0]  extra_clamped;
  logic [2:0] extra_known;
  logic       equal_first;
  logic       equal_second;
  logic       empty_stack;
  mv_t [2:0]  short_mv;
  logic [2:0] short_valid;

  for (genvar index = 0; index < 3; index++) begin : g_extra
    assign extra[index].row = bias ? -block.extra_mv[index].row : block.extra_mv[index].row;
    assign extra[index].col = bias ? -block.extra_mv[index].col : block.extra_mv[index].col;
    assign extra_clamped[index] = clamp_mv(extra[index], block);
    assign extra_known[index] = 2'(index) < block.extra_count;
  end

  always_comb begin
    empty_stack = source.count == 4'd0;
    equal_first = extra_known[0] && extra[0] == source.mv[0];
    equal_second = extra_known[1] && extra[1] == source.mv[0];
    if (empty_stack) begin
      short_valid = {extra_known[2] && block.extra_pair_12, extra_known[1:0]};
    end else if (equal_first) begin
      short_valid = {extra_known[2] && block.extra_pair_12, extra_known[1], 1'b1};
    end else if (equal_second) begin
      short_valid = 3'b011;
    end else begin
      short_valid = {extra_known[1] && block.extra_pair_01, extra_known[0], 1'b1};
    end
    short_mv[0] = empty_stack ? extra_clamped[0] : clamped[0];
    short_mv[1] = empty_stack || equal_first ? extra_clamped[1] : extra_clamped[0];
    short_mv[2] = empty_stack || equal_first || equal_second ? extra_clamped[2] : extra_clamped[1];
  end

  mv_t [7:0]  placed;
  mv_t [7:0]  list_mv;
  logic [3:0] list_count;
  logic       short_stack;

  for (genvar index = 0; index < 8; index++) begin : g_clamp
    assign clamped[index] = clamp_mv(source.mv[index], block);
  end

  for (genvar place = 0; place < 8; place++) begin : g_placed
    always_comb begin
      placed[place] = '0;
      for (int index = 0; index < 8; index++) begin
        placed[place] = placed[place] | (position[place][index] ? clamped[index] : '0);
      end
    end
  end

  always_comb begin
    short_stack = source.count < 4'd2;
    list_count = source.count;
    if (short_stack) begin
      list_count = {2'b00, short_valid[0]} + {2'b00, short_valid[1]} + {2'b00, short_valid[2]};
    end
    for (int place = 0; place < 8; place++) begin
      list_mv[place] = placed[place];
      if (short_stack) begin
        list_mv[place] = place < 3 && short_valid[place] ? short_mv[place] : '0;
      end
    end
  end

  logic [2:0]      new_context;
  logic [2:0]      ref_context;
  logic [2:0][1:0] drl_context;

  always_comb begin
    case (source.close)
      2'd0: begin
        new_context = source.total == 2'd0 ? 3'd0 : 3'd1;
        ref_context = {1'b0, source.total};
      end
      2'd1: begin
        new_context = source.numnew ? 3'd2 : 3'd3;
        ref_context = 3'd2 + {1'b0, source.total};
      end
      default: begin
        new_context = source.numnew ? 3'd4 : 3'd5;
        ref_context = 3'd5;
      end
    endcase
    for (int index = 0; index < 3; index++) begin
      if (source.nearest > 4'(index + 1)) begin
        drl_context[index] = 2'd0;
      end else if (source.nearest > 4'(index)) begin
        drl_context[index] = 2'd1;
      end else begin
        drl_context[index] = 2'd2;
      end
    end
  end

  mv_t [7:0]       ranked_mv;
  logic [3:0]      ranked_count;
  logic [11:0]      ranked_newmv_flag;
  logic [11:0]      ranked_other_flag;
  logic [11:0]      ranked_global_flag;
  logic [11:0]      ranked_nearest_flag;
  logic [11:0]      ranked_near_flag;
  logic [2:0][11:0] ranked_drl_stay;
  logic [2:0][11:0] ranked_drl_move;
  logic            ranked_valid;

  logic            ranked_clk;

  clock_gate u_ranked_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (ranked_clk)
  );

  always_ff @(posedge ranked_clk) begin
    ranked_mv <= list_mv;
    ranked_count <= list_count;
    ranked_newmv_flag <= rate_table[RATE_NEWMV + 2 * int'(new_context)];
    ranked_other_flag <= rate_table[RATE_NEWMV + 2 * int'(new_context) + 1];
    ranked_global_flag <= rate_table[RATE_GLOBAL + 2 * int'(source.zero) + 1];
    ranked_nearest_flag <= rate_table[RATE_REFMV + 2 * int'(ref_context)];
    ranked_near_flag <= rate_table[RATE_REFMV + 2 * int'(ref_context) + 1];
    for (int index = 0; index < 3; index++) begin
      ranked_drl_stay[index] <= rate_table[RATE_DRL + 2 * int'(drl_context[index])];
      ranked_drl_move[index] <= rate_table[RATE_DRL + 2 * int'(drl_context[index]) + 1];
    end
  end

  // STAGE 2: CLASSES AND RATE TERMS, ONE HALF OF THE LIST A CYCLE

  // The ranked list stays in place for two cycles. The lanes take entries 0 to 3 in the first
  // and entries 4 to 7 in the second. Their MV difference classes are formed here, and the lanes
  // look up and add the rates.

  // Class of one MV difference component: 0 for equal components, else 1 + floor(log2 |d|), at
  // most 15. A negative d reaches class k when d <= -2^(k-1), that is when its bits from k-1 up
  // are not all ones or the bits below k-1 are all zero, so d is never negated.
  function automatic logic [3:0] mv_class(input component_t value, input component_t base);
    logic signed [COMPONENT_BITS:0] difference;
    logic [COMPONENT_BITS-1:0]      bits;
    logic [COMPONENT_BITS-1:0]      low_mask;
    logic [3:0]                     result;
    difference = (COMPONENT_BITS + 1)'(value) - (COMPONENT_BITS + 1)'(base);
    bits = difference[COMPONENT_BITS-1:0];
    result = 4'd0;
    for (int class_index = 1; class_index < 16; class_index++) begin
      low_mask = (COMPONENT_BITS)'((1 << (class_index - 1)) - 1);
      if (difference[COMPONENT_BITS] ? ((bits | low_mask) != '1) || ((bits & low_mask) == '0)
                                     : (bits & ~low_mask) != '0) begin
        result = 4'(class_index);
      end
    end
    return result;
  endfunction

  // Three rates are compressed in carry-save form before one carry-propagate add.
  function automatic logic [14:0] add_three(input logic [11:0] first, input logic [11:0] second,
                                            input logic [11:0] third);
    logic [14:0] total;
    logic [14:0] carries;
    total = 15'(first) ^ 15'(second) ^ 15'(third);
    carries = ((15'(first) & 15'(second)) | (15'(first) & 15'(third)) | (15'(second) & 15'(third))) << 1;
    return total + carries;
  endfunction

  logic [2:0][11:0] drl_stay;
  logic [2:0][11:0] drl_move;

  // DRL terms are zeroed where the list is too short for the DRL bit to be coded.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      drl_stay[index] = ranked_drl_stay[index];
      drl_move[index] = ranked_drl_move[index];
      if (ranked_count <= 4'(index + 1)) begin
        drl_stay[index] = 12'd0;
        drl_move[index] = 12'd0;
      end
    end
    lane_newmv_rate[0] = add_three(ranked_newmv_flag, drl_stay[0], 12'd0);
    lane_newmv_rate[1] = add_three(ranked_newmv_flag, drl_move[0], drl_stay[1]);
    lane_newmv_rate[2] = add_three(ranked_newmv_flag, drl_move[0], drl_move[1]);
    lane_mode_common = {ranked_global_flag, ranked_other_flag};
    lane_mode_term[0] = {12'd0, 12'd0, ranked_nearest_flag};
    lane_mode_term[1] = {12'd0, drl_stay[1], ranked_near_flag};
    lane_mode_term[2] = {drl_stay[2], drl_move[1], ranked_near_flag};
    lane_mode_term[3] = {drl_move[2], drl_move[1], ranked_near_flag};
  end

  assign lane_mode_valid = ranked_valid;
  assign lane_mvd_rate = rate_table[RATE_MVD +: 16];

  // Each MV component of a lane has its own copy of ranked_valid to pick the half, so no copy
  // drives more than about 20 multiplexer bits.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] first_half;                  // for the row and the column

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n || drop) begin
        first_half <= 2'b00;
      end else begin
        first_half <= {2{issue}};
      end
    end

    assign lane_mv[lane].row = first_half[0] ? ranked_mv[lane].row : ranked_mv[lane + 4].row;
    assign lane_mv[lane].col = first_half[1] ? ranked_mv[lane].col : ranked_mv[lane + 4].col;
    assign lane_in_list[lane] = (first_half[0] ? 4'(lane) : 4'(lane + 4)) < ranked_count;

    for (genvar base = 0; base < 3; base++) begin : g_base
      assign lane_row_class[lane][base] = mv_class(lane_mv[lane].row, ranked_mv[base].row);
      assign lane_col_class[lane][base] = mv_class(lane_mv[lane].col, ranked_mv[base].col);
    end
  end

  for (genvar base = 0; base < 3; base++) begin : g_predictor
    assign lane_predictor_valid[base] = ranked_count > 4'(base);
  end

  logic cost_valid;
  logic cost_second;

  assign lane_candidate_load = ranked_valid || (cost_valid && !cost_second);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      ranked_valid <= 1'b0;
      cost_valid <= 1'b0;
      cost_second <= 1'b0;
      result_valid <= 1'b0;
      result_second <= 1'b0;
    end else begin
      ranked_valid <= issue;
      if (ranked_valid) begin
        cost_valid <= 1'b1;
        cost_second <= 1'b0;
      end else if (cost_second) begin
        cost_valid <= 1'b0;
        cost_second <= 1'b0;
      end else begin
        cost_second <= cost_valid;
      end
      result_valid <= cost_valid;
      result_second <= cost_second;
    end
  end

  // LANES AND OUTPUT REGISTER

  assign lane_product_load = cost_valid;
  assign hold_load = result_valid && !result_second;
  assign list_load = land;

endmodule
