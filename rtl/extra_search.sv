// Neighbor walk that prepares the extra search of all references for one descriptor.
module extra_search
  import mvref_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [REFS-1:0] sign_bias,

  input  logic            desc_start,
  input  logic [1:0]      info_width,
  input  logic [1:0]      info_height,
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t [7:0]   info_above,        // NEWMV flags and one size code are not needed
  input  record_t [7:0]   info_left,
  /* verilator lint_on UNUSEDSIGNAL */

  output mv_t [2:0]       extra_mv,          // signs as seen from a reference with sign bias 0
  output logic [1:0]      extra_count,
  output logic            extra_pair_01,     // entries 0 and 1 come from one cell
  output logic            extra_pair_12
);

  // The extra search of a reference adds, in walk order, the first MVs that differ from its
  // stack. A reference with sign bias 1 sees every MV negated, which keeps equality, so one
  // list of the first three distinct MVs with their cells serves all seven references.

  typedef logic signed [$bits(mv_t) / 2 - 1:0] component_t;

  typedef struct packed {
    logic [4:0]               ref_code;
    logic signed [1:0][12:0]  row;
    logic signed [1:0][12:0]  col;
    logic [1:0]               size;          // width above, height on the left
  } cell_t;

  // CAPTURE

  // The records arrive late in the cycle, so they are captured as they are and decoded in
  // the walk.
  function automatic cell_t capture(input record_t neighbor, input logic [1:0] size);
    return {neighbor.ref_code, neighbor.mv1_row, neighbor.mv0_row, neighbor.mv1_col, neighbor.mv0_col, size};
  endfunction

  cell_t [7:0] above;
  cell_t [7:0] left;
  logic [1:0]  limit_code;                   // walk length min(w, h) as a size code
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (desc_start),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : g_capture
    always_ff @(posedge capture_clk) begin
      above[index] <= capture(info_above[index], info_above[index].width);
      left[index] <= capture(info_left[index], info_left[index].height);
    end
  end

  always_ff @(posedge capture_clk) begin
    limit_code <= info_width < info_height ? info_width : info_height;
  end

  // CANDIDATES OF ONE CELL

  // The MVs of a cell leave as they are, with the sign bias of their references beside them.
  // The lists apply the sign.
  function automatic component_t widen(input logic signed [12:0] value);
    return component_t'(value);
  endfunction

  function automatic mv_t [1:0] cell_mv(input cell_t neighbor);
    mv_t [1:0] value;
    value[0] = {widen(neighbor.row[0]), widen(neighbor.col[0])};
    value[1] = {widen(neighbor.row[1]), widen(neighbor.col[1])};
    return value;
  endfunction

  function automatic logic [1:0] cell_negate(input cell_t neighbor, input logic [REFS:0] bias);
    return {bias[second_ref(neighbor.ref_code)], bias[first_ref(neighbor.ref_code)]};
  endfunction

  function automatic logic [1:0] cell_valid(input cell_t neighbor);
    return {second_ref(neighbor.ref_code) != 3'd0, first_ref(neighbor.ref_code) != 3'd0};
  endfunction

  // WALKS

  // Row -1 and column -1 are walked side by side, one cell a cycle each, and the column's
  // list is then appended to the row's. Each walk picks a cell and decodes its references in
  // one cycle and adds its MVs to its list in the next.
  logic [3:0] row_index;
  logic [3:0] column_index;
  logic       row_walk;
  logic       column_walk;
  logic [1:0] append_index;
  logic       appending;
  cell_t      row_cell;
  cell_t      column_cell;
  logic [3:0] limit;
  logic [3:0] row_next;
  logic [3:0] column_next;

  assign row_cell = above[row_index[2:0]];
  assign column_cell = left[column_index[2:0]];
  assign limit = 4'd1 << limit_code;
  assign row_next = row_index + (4'd1 << row_cell.size);
  assign column_next = column_index + (4'd1 << column_cell.size);

  // PICKED CELLS

  mv_t [2:0]       column_mv;
  logic [2:0][3:0] column_tag;
  logic [1:0]      column_count;
  logic [1:0]      row_valid_in;
  mv_t [1:0]       row_mv_in;
  logic [1:0]      row_negate_in;
  logic [3:0]      row_tag_in;
  logic [1:0]      row_valid_q;
  mv_t [1:0]       row_mv_q;
  logic [1:0]      row_negate_q;
  logic [3:0]      row_tag_q;
  logic [1:0]      column_valid_q;
  mv_t [1:0]       column_mv_q;
  logic [1:0]      column_negate_q;
  logic [2:0]      column_tag_q;

  always_comb begin
    if (appending) begin
      row_valid_in = {1'b0, append_index < column_count};
      row_mv_in = {column_mv[append_index], column_mv[append_index]};
      row_negate_in = 2'b00;
      row_tag_in = column_tag[append_index];
    end else begin
      row_valid_in = row_walk ? cell_valid(row_cell) : 2'b00;
      row_mv_in = cell_mv(row_cell);
      row_negate_in = cell_negate(row_cell, {sign_bias, 1'b0});
      row_tag_in = {1'b0, row_index[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    row_mv_q <= row_mv_in;
    row_negate_q <= row_negate_in;
    row_tag_q <= row_tag_in;
    column_mv_q <= cell_mv(column_cell);
    column_negate_q <= cell_negate(column_cell, {sign_bias, 1'b0});
    column_tag_q <= column_index[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || desc_start) begin
      row_valid_q <= 2'b00;
      column_valid_q <= 2'b00;
    end else begin
      row_valid_q <= row_valid_in;
      column_valid_q <= column_walk ? cell_valid(column_cell) : 2'b00;
    end
  end

  // LISTS

  logic [2:0][3:0] row_tag;

  distinct_list u_row_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (desc_start),
    .in_valid   (row_valid_q),
    .in_mv      (row_mv_q),
    .in_negate  (row_negate_q),
    .in_tag     (row_tag_q),
    .list_mv    (extra_mv),
    .list_tag   (row_tag),
    .list_count (extra_count)
  );

  distinct_list u_column_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (desc_start),
    .in_valid   (column_valid_q),
    .in_mv      (column_mv_q),
    .in_negate  (column_negate_q),
    .in_tag     ({1'b1, column_tag_q}),
    .list_mv    (column_mv),
    .list_tag   (column_tag),
    .list_count (column_count)
  );

  assign extra_pair_01 = extra_count >= 2'd2 && row_tag[0] == row_tag[1];
  assign extra_pair_12 = extra_count == 2'd3 && row_tag[1] == row_tag[2];

  // CONTROL

  // The append starts when both walks have picked their last cell, so its first pick comes
  // after the column list is complete. With the longest walk of eight cells the row list is
  // complete at the end of cycle 16 of the descriptor, ahead of the copy in cycle 17.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 4'd0;
      column_index <= 4'd0;
      row_walk <= 1'b0;
      column_walk <= 1'b0;
      appending <= 1'b0;
      append_index <= 2'd0;
    end else if (desc_start) begin
      row_index <= 4'd0;
      column_index <= 4'd0;
      row_walk <= 1'b1;
      column_walk <= 1'b1;
      appending <= 1'b0;
      append_index <= 2'd0;
    end else begin
      if (row_walk) begin
        row_index <= row_next;
        row_walk <= row_next < limit;
      end
      if (column_walk) begin
        column_index <= column_next;
        column_walk <= column_next < limit;
      end
      if (!row_walk && !column_walk && !appending && append_index == 2'd0) begin
        appending <= 1'b1;
      end
      if (appending) begin
        append_index <= append_index + 2'd1;
        appending <= append_index != 2'd2;
      end
    end
  end

endmodule
