// Candidate scan: context reads, temporal field reads and the candidate groups for the stacks.
module scan
  import mvref_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  config_t                      cfg,

  input  logic                         desc_valid,
  input  logic [5:0]                   desc_x8,
  input  logic [11:0]                  desc_y8,
  input  logic [1:0]                   desc_width,
  input  logic [1:0]                   desc_height,
  input  logic                         desc_top_right,

  input  record_t [8:0]                row_read_data,
  input  record_t                      row_end_data,
  input  record_t [7:0]                col_read_data,

  input  logic                         load_valid,
  input  logic [123:0]                 load_entries,
  output logic                         load_ready,
  input  logic                         swap_valid,
  output logic                         swap_ready,

  output logic [1:0]                   tfield_ce,
  output logic [1:0]                   tfield_we,
  output logic [1:0][7:0]              tfield_addr,
  output logic [1:0][63:0]             tfield_wdata,
  input  logic [1:0][63:0]             tfield_rdata,

  output logic                         tread_valid,
  output logic [3:0]                   tread_slot_valid,
  output logic [3:0][30:0]             tread_entry,
  output logic [3:0]                   tread_first,

  output logic [REFS-1:0][3:0]         sp_valid,
  output logic [REFS-1:0][3:0][12:0]   sp_row,
  output logic [REFS-1:0][3:0][12:0]   sp_col,
  output logic [REFS-1:0][3:0][3:0]    sp_weight,        // in units of 4
  output logic [REFS-1:0][3:0][3:0]    sp_same,          // [s][o], o < s: both carry one MV
  output logic [REFS-1:0]              sp_above,
  output logic [REFS-1:0]              sp_left,
  output logic [REFS-1:0]              sp_newmv,
  output logic                         sp_nearest_last,
  output logic                         sp_start,
  output logic                         desc_start,
  output logic                         stack_done,

  output logic [5:0]                   info_x8,
  output logic [11:0]                  info_y8,
  output logic [1:0]                   info_width,
  output logic [1:0]                   info_height,
  output record_t [7:0]                info_above,
  output record_t [7:0]                info_left
);

  // A temporal sample: cell row in the superblock row and cell column in the block's superblock.
  typedef struct packed {
    logic       used;
    logic [2:0] row;
    logic [2:0] column;
  } sample_t;

  typedef sample_t [3:0] read_t;

  // Grid reads come from the shape, extension samples carry their read and slot.
  typedef struct packed {
    logic [2:0]      reads;
    sample_t [2:0]   extension;
    logic [2:0][2:0] extension_read;
    logic [2:0][1:0] extension_slot;
  } plan_t;

  typedef struct packed {
    logic [3:0]      valid;
    logic [3:0][5:0] weight;
  } segment_t;

  // TEMPORAL SAMPLE LAYOUT

  function automatic logic sample_sram(input sample_t sample);
    return sample.column[0] ^ sample.column[2] ^ sample.row[0] ^ sample.row[1] ^ sample.row[2];
  endfunction

  function automatic logic [3:0] sample_key(input sample_t sample);
    return {sample.row, sample.column[2]};
  endfunction

  function automatic logic [2:0] count_grid_reads(input logic [1:0] width, input logic [1:0] height);
    logic [2:0] reads;
    if (width == 2'd0) begin
      reads = (height == 2'd2) ? 3'd2 : 3'd1;
    end else if (height == 2'd3) begin
      reads = 3'd4;
    end else begin
      reads = 3'd1 << height;
    end
    return reads;
  endfunction

  // An 8-pixel-wide block reads two rows at a time, a wider block one row of up to four samples.
  function automatic sample_t grid_sample(input logic [1:0] width,
                                          input logic [1:0] height,
                                          input logic [2:0] column,
                                          input logic [2:0] row,
                                          input logic [2:0] read,
                                          input logic [1:0] slot);
    sample_t sample;
    sample.used = read < count_grid_reads(width, height);
    sample.row = row;
    sample.column = column;
    if (width == 2'd0) begin
      if (height == 2'd0) begin
        sample.used = sample.used && slot == 2'd0;
      end else begin
        sample.used = sample.used && slot <= 2'd1;
      end
      sample.row = row + {read[1:0], 1'b0} + 3'(slot);
    end else begin
      if (width == 2'd1) begin
        sample.used = sample.used && slot <= 2'd1;
      end
      sample.row = row + ((height == 2'd3) ? {read[1:0], 1'b0} : read);
      sample.column = column + ((width == 2'd3) ? {slot, 1'b0} : 3'(slot));
    end
    return sample;
  endfunction

  // Extension samples join the current read while their SRAM word is free or is the same word. The joins
  // follow from pairwise conflicts instead of a sample-by-sample chain, to keep the plan within cycle 1.
  function automatic plan_t temporal_plan(input logic [1:0] width,
                                          input logic [1:0] height,
                                          input logic [2:0] column,
                                          input logic [2:0] row);
    plan_t           plan;
    logic [2:0]      grid_reads;
    logic [3:0]      below;
    logic [3:0]      right;
    logic            allowed;
    logic [2:0]      last_row;
    sample_t         last_sample;
    logic [1:0]      last_used;
    logic [1:0][3:0] last_key;
    logic [2:0]      last_slots;
    logic [2:0]      present;
    logic [2:0]      fits_last;
    logic            conflict_01;
    logic            conflict_02;
    logic            conflict_12;
    logic [2:0]      split;
    logic [2:0][2:0] slot;
    sample_t [2:0]   extensions;
    sample_t         extension;

    grid_reads = count_grid_reads(width, height);

    // extension samples
    below = {1'b0, row} + (4'd1 << height);
    right = {1'b0, column} + (4'd1 << width);
    allowed = width != 2'd3 && height != 2'd3;
    plan.extension[0].used = allowed && column != 3'd0 && below <= 4'd7;
    plan.extension[0].row = below[2:0];
    plan.extension[0].column = column - 3'd1;
    plan.extension[1].used = allowed && right <= 4'd7 && below <= 4'd7;
    plan.extension[1].row = below[2:0];
    plan.extension[1].column = right[2:0];
    plan.extension[2].used = allowed && right <= 4'd7;
    plan.extension[2].row = below[2:0] - 3'd1;
    plan.extension[2].column = right[2:0];

    // words of the last grid read
    last_row = below[2:0] - 3'd1;
    last_sample.used = 1'b1;
    last_sample.row = last_row;
    last_sample.column = column;
    last_used = 2'b11;
    last_key[0] = {last_row, column[2]};
    last_key[1] = {last_row, column[2]};
    last_slots = (width == 2'd2) ? 3'd4 : 3'd2;
    if (width == 2'd0 && height == 2'd0) begin
      last_used = 2'b00;
      last_used[sample_sram(last_sample)] = 1'b1;
      last_slots = 3'd1;
    end else if (width == 2'd0) begin
      last_key[!sample_sram(last_sample)] = {last_row - 3'd1, column[2]};
    end

    // joins and slots
    extensions = plan.extension;
    for (int index = 0; index < 3; index++) begin
      extension = extensions[index];
      present[index] = extension.used;
      fits_last[index] = !last_used[sample_sram(extension)]
                      || last_key[sample_sram(extension)] == sample_key(extension);
    end
    conflict_01 = sample_sram(plan.extension[0]) == sample_sram(plan.extension[1])
               && sample_key(plan.extension[0]) != sample_key(plan.extension[1]);
    conflict_02 = sample_sram(plan.extension[0]) == sample_sram(plan.extension[2])
               && sample_key(plan.extension[0]) != sample_key(plan.extension[2]);
    conflict_12 = sample_sram(plan.extension[1]) == sample_sram(plan.extension[2])
               && sample_key(plan.extension[1]) != sample_key(plan.extension[2]);

    split[0] = present[0] && !fits_last[0];
    if (present[0]) begin
      split[1] = present[1] && (conflict_01 || (!split[0] && !fits_last[1]));
    end else begin
      split[1] = present[1] && !fits_last[1];
    end
    if (present[1]) begin
      split[2] = present[2] && (conflict_12
                             || (!split[1] && present[0] && conflict_02)
                             || (!split[1] && !split[0] && !fits_last[2]));
    end else if (present[0]) begin
      split[2] = present[2] && (conflict_02 || (!split[0] && !fits_last[2]));
    end else begin
      split[2] = present[2] && !fits_last[2];
    end

    slot[0] = split[0] ? 3'd0 : last_slots;
    if (split[1]) begin
      slot[1] = 3'd0;
    end else begin
      slot[1] = present[0] ? slot[0] + 3'd1 : last_slots;
    end
    if (split[2]) begin
      slot[2] = 3'd0;
    end else if (present[1]) begin
      slot[2] = slot[1] + 3'd1;
    end else begin
      slot[2] = present[0] ? slot[0] + 3'd1 : last_slots;
    end

    plan.extension_read[0] = grid_reads - 3'd1 + 3'(split[0]);
    plan.extension_read[1] = plan.extension_read[0] + 3'(split[1]);
    plan.extension_read[2] = plan.extension_read[1] + 3'(split[2]);
    plan.reads = plan.extension_read[2] + 3'd1;
    plan.extension_slot[0] = slot[0][1:0];
    plan.extension_slot[1] = slot[1][1:0];
    plan.extension_slot[2] = slot[2][1:0];
    return plan;
  endfunction

  // Only an 8x8 block can add an extension sample to its first read in the other SRAM. It is the first
  // extension sample that exists, and it joins only when it maps to the other SRAM.
  function automatic logic [4:0] small_other(input logic [2:0] column, input logic [2:0] row);
    sample_t origin;
    sample_t extension;
    origin.used = 1'b1;
    origin.row = row;
    origin.column = column;
    extension.used = 1'b1;
    extension.row = row + 3'd1;
    extension.column = column + 3'd1;
    if (column != 3'd0 && row != 3'd7) begin
      extension.column = column - 3'd1;
    end else if (column == 3'd7) begin
      extension.used = 1'b0;
    end else if (row == 3'd7) begin
      extension.row = row;
    end
    return {extension.used && sample_sram(extension) != sample_sram(origin), sample_key(extension)};
  endfunction

  function automatic read_t read_slots(input plan_t plan,
                                       input logic [1:0] width,
                                       input logic [1:0] height,
                                       input logic [2:0] column,
                                       input logic [2:0] row,
                                       input logic [2:0] read);
    read_t           slots;
    sample_t [2:0]   extensions;
    sample_t         extension;
    logic [2:0][2:0] extension_read;
    logic [2:0][1:0] extension_slot;
    for (int slot = 0; slot < 4; slot++) begin
      slots[slot] = grid_sample(width, height, column, row, read, 2'(slot));
    end
    extensions = plan.extension;
    extension_read = plan.extension_read;
    extension_slot = plan.extension_slot;
    for (int index = 0; index < 3; index++) begin
      extension = extensions[index];
      if (extension.used && extension_read[index] == read) begin
        slots[extension_slot[index]] = extension;
      end
    end
    return slots;
  endfunction

  // SPATIAL SEGMENT WALK

  // A segment keeps four positions, 0 to 3 or the even ones of a 64-pixel side.
  function automatic logic [2:0] slot_position(input logic [1:0] length, input int slot);
    return (length == 2'd3) ? 3'(2 * slot) : 3'(slot);
  endfunction

  // Slot p is position p, or 2p for a 64-pixel side, where a step of len cells moves len / 2 slots.
  function automatic segment_t walk_segment(input logic [1:0]      length,
                                            input logic [3:0][1:0] size,
                                            input logic [3:0]      available);
    segment_t        segment;
    logic [3:0][5:0] weight;
    logic [3:0][2:0] step;
    logic [1:0]      smaller;
    logic [3:0]      visited;
    logic [3:0]      in_block;
    for (int slot = 0; slot < 4; slot++) begin
      if (length == 2'd3) begin
        case (size[slot])
          2'd0, 2'd1: begin
            step[slot] = 3'd1;
            weight[slot] = 6'd8;
          end
          2'd2: begin
            step[slot] = 3'd2;
            weight[slot] = 6'd16;
          end
          default: begin
            step[slot] = 3'd4;
            weight[slot] = 6'd32;
          end
        endcase
      end else begin
        smaller = (size[slot] < length) ? size[slot] : length;
        step[slot] = 3'd1 << smaller;
        weight[slot] = 6'd4 << smaller;
      end
    end
    visited[0] = 1'b1;
    visited[1] = step[0] == 3'd1;
    visited[2] = step[0] == 3'd2 || (visited[1] && step[1] == 3'd1);
    visited[3] = (visited[1] && step[1] == 3'd2) || (visited[2] && step[2] == 3'd1);
    case (length)
      2'd0:    in_block = 4'b0001;
      2'd1:    in_block = 4'b0011;
      default: in_block = 4'b1111;
    endcase
    segment.valid = visited & in_block & available;
    segment.weight = weight;
    return segment;
  endfunction

  // TIMELINE

  logic [17:2] phase;   // phase[k]: a descriptor is in its cycle k

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[16:2], desc_valid};
    end
  end

  // BLOCK

  logic [5:0]  block_x8;
  logic [11:0] block_y8;
  logic [1:0]  block_width;
  logic [1:0]  block_height;
  plan_t       plan_q;

  plan_t start_plan;

  assign start_plan = temporal_plan(desc_width, desc_height, desc_x8[2:0], desc_y8[2:0]);

  logic descriptor_clock;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    block_x8 <= desc_x8;
    block_y8 <= desc_y8;
    block_width <= desc_width;
    block_height <= desc_height;
    plan_q <= start_plan;
  end

  logic [2:0]         block_column;
  logic [2:0]         block_row;
  logic [3:0]         width_cells;
  logic [3:0]         height_cells;
  logic signed [13:0] rows_left;       // frame rows from the top of the block's superblock row
  logic signed [8:0]  columns_left;    // tile columns from the left of the block's superblock
  logic [15:0]        row_inside;      // by row in the superblock
  logic [15:0]        column_inside;   // by column in the superblock
  logic [3:1]         above_inside;    // rows y-1 to y-3 exist
  logic [3:1]         left_inside;     // columns x-1 to x-3 exist

  assign block_column = block_x8[2:0];
  assign block_row = block_y8[2:0];
  assign width_cells = 4'd1 << block_width;
  assign height_cells = 4'd1 << block_height;

  // The inside checks are registered in cycle 1 to keep the later cycles short.
  assign rows_left = $signed({2'b00, cfg.frame_rows}) - $signed({2'b00, desc_y8[11:3], 3'b000});
  assign columns_left = $signed({2'b00, cfg.tile_cols}) - $signed({3'b000, desc_x8[5:3], 3'b000});

  always_ff @(posedge descriptor_clock) begin
    for (int index = 0; index < 16; index++) begin
      row_inside[index] <= rows_left > 14'(index);
      column_inside[index] <= columns_left > 9'(index);
    end
    for (int distance = 1; distance <= 3; distance++) begin
      above_inside[distance] <= desc_y8 >= 12'(distance);
      left_inside[distance] <= desc_x8 >= 6'(distance);
    end
  end

  // CONTEXT CAPTURE

  record_t [7:0]      above_row;       // (y-1, x+i)
  record_t [7:0]      left_column;     // (y+i, x-1)
  record_t            top_left;
  record_t            top_right;
  record_t [1:0][3:0] outer_row;       // rows -3 and -5 by slot
  record_t [1:0][3:0] outer_column;    // columns -3 and -5 by slot

  always_ff @(posedge descriptor_clock) begin
    for (int index = 0; index < 8; index++) begin
      above_row[index] <= row_read_data[index + 1];
      left_column[index] <= col_read_data[index];
    end
    top_left <= row_read_data[0];
    top_right <= row_end_data;
  end

  for (genvar distance = 0; distance < 2; distance++) begin : g_outer
    logic          outer_clock;
    record_t [3:0] row_stored;
    record_t [3:0] column_stored;

    clock_gate u_outer_gate (
      .clk         (clk),
      .enable      (phase[distance + 2]),
      .test_enable (test_enable),
      .gated_clk   (outer_clock)
    );

    always_ff @(posedge outer_clock) begin
      for (int slot = 0; slot < 4; slot++) begin
        row_stored[slot] <= row_read_data[slot_position(block_width, slot) + 3'd1];
        column_stored[slot] <= col_read_data[slot_position(block_height, slot)];
      end
    end

    assign outer_row[distance] = row_stored;
    assign outer_column[distance] = column_stored;
  end

  // SPATIAL GROUPS

  // Row -1 leaves in cycle 2 straight from its capture. Every later group is laid out a cycle ahead into
  // the group registers, so the wires to the stacks start at flops.

  // Slots inside the tile and the frame, registered in cycle 1
  logic [3:0] row_slot_inside;               // row segments, by slot
  logic [3:0] column_slot_inside;            // column segments, by slot
  logic       top_right_inside;

  always_ff @(posedge descriptor_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      row_slot_inside[slot] <= columns_left > $signed({6'd0, desc_x8[2:0]} + {6'd0, slot_position(desc_width, slot)});
      column_slot_inside[slot] <= rows_left > $signed({11'd0, desc_y8[2:0]} + {11'd0, slot_position(desc_height, slot)});
    end
    top_right_inside <= desc_top_right
                     && desc_y8 != 12'd0
                     && columns_left > $signed({6'd0, desc_x8[2:0]} + (9'd1 << desc_width));
  end

  // Row -1 and column -1 take every position, or every second one of a 64-pixel side. The choice is
  // registered a cycle ahead. Each slot of row -1 has its own copy, because the records of row -1 pass
  // the select on their way to the stacks.
  logic [3:0][1:0] row_select;               // [0] positions 0 to 3, [1] even positions, in phase 2
  logic [1:0]      column_select;            // the same for column -1, also in phase 2

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_select <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        row_select[slot] <= {desc_valid && desc_width == 2'd3, desc_valid && desc_width != 2'd3};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_select <= 2'b00;
    end else begin
      column_select <= {desc_valid && desc_height == 2'd3, desc_valid && desc_height != 2'd3};
    end
  end

  // Row -1
  record_t [3:0]   row_rec;
  logic [3:0][1:0] row_size;
  segment_t        row_segment;

  for (genvar slot = 0; slot < 4; slot++) begin : g_row_slot
    assign row_rec[slot] = (row_select[slot][0] ? above_row[slot] : '0)
                         | (row_select[slot][1] ? above_row[2 * slot] : '0);
    assign row_size[slot] = row_rec[slot].width;
  end

  assign row_segment = walk_segment(block_width, row_size, row_slot_inside & {4{above_inside[1]}});

  // Later groups, one cycle ahead
  logic            ahead_valid;
  logic            ahead_column;
  logic            ahead_point;
  logic            ahead_point_valid;
  logic [3:0]      ahead_available;
  logic [1:0]      ahead_length;
  record_t [3:0]   ahead_rec;
  logic [3:0][1:0] ahead_size;
  segment_t        ahead_segment;
  logic [3:0][5:0] ahead_weight;

  always_comb begin
    ahead_valid = 1'b1;
    ahead_column = 1'b0;
    ahead_point = 1'b0;
    ahead_point_valid = 1'b0;
    ahead_available = 4'b0000;
    case (1'b1)
      phase[2]: begin
        ahead_column = 1'b1;
        ahead_available = column_slot_inside & {4{left_inside[1]}};
      end
      phase[3]: begin
        ahead_point = 1'b1;
        ahead_point_valid = top_right_inside;
      end
      phase[10]: begin
        ahead_point = 1'b1;
        ahead_point_valid = above_inside[1] && left_inside[1];
      end
      phase[11]: begin
        ahead_available = row_slot_inside & {4{above_inside[2]}};
      end
      phase[12]: begin
        ahead_column = 1'b1;
        ahead_available = column_slot_inside & {4{left_inside[2]}};
      end
      phase[13]: begin
        ahead_available = row_slot_inside & {4{above_inside[3]}};
      end
      phase[14]: begin
        ahead_column = 1'b1;
        ahead_available = column_slot_inside & {4{left_inside[3]}};
      end
      default: begin
        ahead_valid = 1'b0;
      end
    endcase

    // The phases are one-hot, so the records are picked with a flat AND-OR rather than a priority chain.
    for (int slot = 0; slot < 4; slot++) begin
      ahead_rec[slot] = (column_select[0] ? left_column[slot] : '0)
                      | (column_select[1] ? left_column[2 * slot] : '0)
                      | (phase[3] && slot == 0 ? top_right : '0)
                      | (phase[10] && slot == 0 ? top_left : '0)
                      | (phase[11] ? outer_row[0][slot] : '0)
                      | (phase[12] ? outer_column[0][slot] : '0)
                      | (phase[13] ? outer_row[1][slot] : '0)
                      | (phase[14] ? outer_column[1][slot] : '0);
      ahead_size[slot] = ahead_column ? ahead_rec[slot].height : ahead_rec[slot].width;
    end
    ahead_length = ahead_column ? block_height : block_width;
    ahead_segment = walk_segment(ahead_length, ahead_size, ahead_available);
    ahead_weight = ahead_segment.weight;
  end

  record_t [3:0]   group_rec_q;
  logic [3:0]      group_valid_q;
  logic [3:0][3:0] group_quarter_q;          // weight in units of 4, every weight being a multiple of 4
  logic            group_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 4'b0000;
      group_column_q <= 1'b0;
    end else begin
      group_valid_q <= ahead_point ? {3'b000, ahead_point_valid} : ahead_segment.valid & {4{ahead_valid}};
      group_column_q <= ahead_column;
    end
  end

  logic [3:0][3:0] ahead_quarter;

  for (genvar slot = 0; slot < 4; slot++) begin : g_ahead_quarter
    assign ahead_quarter[slot] = ahead_point ? 4'd1 : ahead_weight[slot][5:2];
  end

  always_ff @(posedge clk) begin
    group_rec_q <= ahead_rec;
    group_quarter_q <= ahead_quarter;
  end

  // Group of this cycle
  record_t [3:0]   group_rec;
  logic [3:0]      slot_valid;
  logic [3:0][3:0] slot_quarter;
  logic            group_column;

  for (genvar slot = 0; slot < 4; slot++) begin : g_group
    assign group_rec[slot] = row_rec[slot] | group_rec_q[slot];
    assign slot_quarter[slot] = phase[2] ? row_segment.weight[slot][5:2] : group_quarter_q[slot];
  end

  assign slot_valid = (row_segment.valid & {4{phase[2]}}) | group_valid_q;
  assign group_column = group_column_q;

  // MV PAIRS

  // Every pair of slots compares both MVs of both records once, for all references. A later group is
  // compared a cycle ahead and the result registered. Row -1 compares its captured positions in both
  // layouts and picks one, so no compare waits for the position select.
  function automatic logic [3:0] compare_pair(input record_t first, input record_t second);
    logic [3:0] equal;
    equal[0] = {first.mv0_row, first.mv0_col} == {second.mv0_row, second.mv0_col};
    equal[1] = {first.mv0_row, first.mv0_col} == {second.mv1_row, second.mv1_col};
    equal[2] = {first.mv1_row, first.mv1_col} == {second.mv0_row, second.mv0_col};
    equal[3] = {first.mv1_row, first.mv1_col} == {second.mv1_row, second.mv1_col};
    return equal;
  endfunction

  // Pair (slot, other) with other below slot is entry slot * (slot - 1) / 2 + other. A cycle without a
  // later group registers no match, because its zero records would all compare equal.
  logic [5:0][3:0] ahead_pairs;
  logic [5:0][3:0] group_pairs_q;
  logic [5:0][3:0] row_pairs;
  logic [5:0][3:0] pair_equal;               // [pair][{slot MV, other MV}]

  for (genvar slot = 1; slot < 4; slot++) begin : g_pair_slot
    for (genvar other = 0; other < slot; other++) begin : g_pair_other
      localparam int PAIR = slot * (slot - 1) / 2 + other;

      assign ahead_pairs[PAIR] = ahead_valid ? compare_pair(ahead_rec[slot], ahead_rec[other]) : 4'b0000;
      assign row_pairs[PAIR] = (row_select[slot][0] ? compare_pair(above_row[slot], above_row[other]) : 4'b0000)
                             | (row_select[slot][1] ? compare_pair(above_row[2 * slot], above_row[2 * other]) : 4'b0000);
      assign pair_equal[PAIR] = row_pairs[PAIR] | group_pairs_q[PAIR];
    end
  end

  always_ff @(posedge clk) begin
    group_pairs_q <= ahead_pairs;
  end

  // CANDIDATES BY REFERENCE

  // Each group leaves decoded for every reference, and every stack registers its own copy next to it.
  for (genvar reference = 0; reference < REFS; reference++) begin : g_reference
    logic [3:0]       second;                // the candidate is the record's second MV
    logic [3:0]       carries;
    logic [3:0]       newmv;
    logic [3:0][12:0] row;
    logic [3:0][12:0] column;
    logic [3:0][3:0]  weight;                // in units of 4
    logic [3:0][3:0]  same;
    record_t          record;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        record = group_rec[slot];
        second[slot] = second_ref(record.ref_code) == 3'(reference + 1);
        carries[slot] = slot_valid[slot] && (first_ref(record.ref_code) == 3'(reference + 1) || second[slot]);
        newmv[slot] = record.newmv;
        row[slot] = second[slot] ? record.mv1_row : record.mv0_row;
        column[slot] = second[slot] ? record.mv1_col : record.mv0_col;
        weight[slot] = carries[slot] ? slot_quarter[slot] : 4'd0;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other < slot) begin : g_earlier
          assign same[slot][other] = carries[slot] && carries[other] && pair_equal[slot * (slot - 1) / 2 + other][{second[slot], second[other]}];
        end else begin : g_later
          assign same[slot][other] = 1'b0;
        end
      end
    end

    assign sp_valid[reference] = carries;
    assign sp_row[reference] = row;
    assign sp_col[reference] = column;
    assign sp_weight[reference] = weight;
    assign sp_same[reference] = same;
    assign sp_above[reference] = carries != 4'b0000 && !group_column;
    assign sp_left[reference] = carries != 4'b0000 && group_column;
    assign sp_newmv[reference] = (carries & newmv) != 4'b0000;
  end

  assign sp_nearest_last = phase[4];
  assign sp_start = phase[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_start <= 1'b0;
      stack_done <= 1'b0;
    end else begin
      desc_start <= phase[2];
      stack_done <= phase[16];
    end
  end

  // EXTRA SEARCH INFO

  always_comb begin
    info_x8 = block_x8;
    info_y8 = block_y8;
    info_width = block_width;
    info_height = block_height;
    for (int index = 0; index < 8; index++) begin
      info_above[index] = '0;
      info_left[index] = '0;
      if (4'(index) < width_cells && above_inside[1] && column_inside[4'(block_column) + 4'(index)]) begin
        info_above[index] = above_row[index];
      end
      if (4'(index) < height_cells && left_inside[1] && row_inside[4'(block_row) + 4'(index)]) begin
        info_left[index] = left_column[index];
      end
    end
  end

  // TEMPORAL READ SCHEDULE

  logic            read_bank;
  logic [6:0]      load_count;
  logic            first_read;
  logic            first_sram;
  logic [4:0]      small_first;
  logic [1:0]      first_used;
  logic [1:0][3:0] first_key;
  logic [2:0]      issue_read;
  logic            issue_active;
  read_t           issue_slots;
  logic [1:0]      issue_used;
  logic [1:0][3:0] issue_key;
  logic            read_now;
  logic [1:0]      word_used;
  logic [1:0][3:0] word_key;
  logic [2:0]      superblock_column;
  logic            later_reads;

  assign first_read = desc_valid && cfg.use_temporal;
  assign first_sram = desc_x8[0] ^ desc_x8[2] ^ desc_y8[0] ^ desc_y8[1] ^ desc_y8[2];

  assign small_first = small_other(desc_x8[2:0], desc_y8[2:0]);

  always_comb begin
    first_used = 2'b00;
    first_key = '0;
    if (desc_width == 2'd0 && desc_height == 2'd0) begin
      first_used[first_sram] = 1'b1;
      first_key[first_sram] = {desc_y8[2:0], desc_x8[2]};
      first_used[!first_sram] = small_first[4];
      first_key[!first_sram] = small_first[3:0];
    end else begin
      first_used = 2'b11;
      first_key[first_sram] = {desc_y8[2:0], desc_x8[2]};
      if (desc_width == 2'd3) begin
        first_key[!first_sram] = {desc_y8[2:0], 1'b1};
      end else if (desc_width == 2'd0) begin
        first_key[!first_sram] = {desc_y8[2:1], 1'b1, desc_x8[2]};
      end else begin
        first_key[!first_sram] = {desc_y8[2:0], desc_x8[2]};
      end
    end
  end

  always_comb begin
    issue_read = 3'd0;
    for (int cycle = 2; cycle <= 6; cycle++) begin
      if (phase[cycle]) begin
        issue_read = 3'(cycle - 1);
      end
    end
  end

  // Read 2 is laid out in cycle 2 from the plan, every later read one cycle ahead into a register.
  read_t second_slots;
  read_t ahead_slots;
  read_t ahead_q;

  assign second_slots = read_slots(plan_q, block_width, block_height, block_column, block_row, 3'd1);
  assign ahead_slots = read_slots(plan_q, block_width, block_height, block_column, block_row, issue_read + 3'd1);

  always_ff @(posedge clk) begin
    ahead_q <= ahead_slots;
  end

  assign issue_active = cfg.use_temporal && |phase[6:2] && issue_read < plan_q.reads;
  assign issue_slots = phase[2] ? second_slots : ahead_q;

  sample_t issue_sample;

  always_comb begin
    issue_used = 2'b00;
    issue_key = '0;
    for (int slot = 0; slot < 4; slot++) begin
      issue_sample = issue_slots[slot];
      if (issue_sample.used) begin
        issue_used[sample_sram(issue_sample)] = 1'b1;
        issue_key[sample_sram(issue_sample)] = sample_key(issue_sample);
      end
    end
  end

  assign read_now = first_read || issue_active;
  assign word_used = first_read ? first_used : issue_used;
  assign word_key = first_read ? first_key : issue_key;
  assign superblock_column = desc_valid ? desc_x8[5:3] : block_x8[5:3];

  // TEMPORAL FIELD PORTS

  logic       load_sram;   // SRAM of entries 0 and 2
  logic [63:0] even_word;
  logic [63:0] odd_word;

  assign load_sram = load_count[0] ^ load_count[4] ^ load_count[5] ^ load_count[6];
  assign even_word = {1'b0, load_entries[92:62], 1'b0, load_entries[30:0]};
  assign odd_word = {1'b0, load_entries[123:93], 1'b0, load_entries[61:31]};

  for (genvar sram = 0; sram < 2; sram++) begin : g_port
    assign tfield_ce[sram] = read_now ? word_used[sram] : load_valid;
    assign tfield_we[sram] = !read_now && load_valid;
    assign tfield_addr[sram] = read_now ? {read_bank, word_key[sram][3:1], superblock_column, word_key[sram][0]}
                                        : {!read_bank, load_count};
    assign tfield_wdata[sram] = (1'(sram) == load_sram) ? even_word : odd_word;
  end

  // A load waits for a cycle without reads. A swap waits until no read of a descriptor remains.
  always_comb begin
    later_reads = desc_valid;
    for (int cycle = 2; cycle <= 5; cycle++) begin
      if (phase[cycle] && plan_q.reads > 3'(cycle)) begin
        later_reads = 1'b1;
      end
    end
  end

  assign load_ready = !read_now;
  assign swap_ready = !(cfg.use_temporal && later_reads);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      load_count <= 7'd0;
    end else if (swap_valid && swap_ready) begin
      read_bank <= !read_bank;
      load_count <= 7'd0;
    end else if (load_valid && load_ready) begin
      load_count <= load_count + 7'd1;
    end
  end

  // TEMPORAL CAPTURE

  // Read 1 is captured in cycle 2 with its layout from the plan, every later read with the registered
  // layout of the read issued in the cycle before.
  logic [2:0] capture_read;
  logic       capture_active;
  read_t      first_slots;
  read_t      issued_q;
  read_t      capture_slots;

  always_comb begin
    capture_read = 3'd0;
    for (int cycle = 2; cycle <= 7; cycle++) begin
      if (phase[cycle]) begin
        capture_read = 3'(cycle - 2);
      end
    end
  end

  assign first_slots = read_slots(plan_q, block_width, block_height, block_column, block_row, 3'd0);

  always_ff @(posedge clk) begin
    issued_q <= issue_slots;
  end

  assign capture_active = cfg.use_temporal && |phase[7:2] && capture_read < plan_q.reads;
  assign capture_slots = phase[2] ? first_slots : issued_q;

  logic [3:0] capture_present;

  for (genvar slot = 0; slot < 4; slot++) begin : g_capture
    sample_t     sample;
    logic [63:0] word;

    assign sample = capture_slots[slot];
    assign word = tfield_rdata[sample_sram(sample)];
    assign capture_present[slot] = sample.used && row_inside[{1'b0, sample.row}] && column_inside[{1'b0, sample.column}];

    always_ff @(posedge clk) begin
      tread_entry[slot] <= sample.column[1] ? word[62:32] : word[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tread_valid <= 1'b0;
      tread_slot_valid <= 4'b0000;
      tread_first <= 4'b0000;
    end else begin
      tread_valid <= capture_active;
      tread_slot_valid <= capture_present & {4{capture_active}};
      tread_first <= {3'b000, capture_active && phase[2] && row_inside[{1'b0, block_row}] && column_inside[{1'b0, block_column}]};
    end
  end

endmodule
