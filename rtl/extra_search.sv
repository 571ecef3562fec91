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
    logic [1:0]               valid;         // the first and second reference are not intra
    logic [1:0]               negate;        // their sign bias
    logic signed [1:0][12:0]  row;
    logic signed [1:0][12:0]  col;
    logic [1:0]               size;          // width above, height on the left
  } cell_t;

  // CAPTURE

  // The references of a cell are decoded as it is captured, which keeps the decode and the sign
  // bias lookup out of the walk.
  function automatic cell_t prepare(input record_t neighbor, input logic [1:0] size, input logic [REFS:0] bias);
    logic [2:0] first;
    logic [2:0] second;
    first = first_ref(neighbor.ref_code);
    second = second_ref(neighbor.ref_code);
    return {second != 3'd0, first != 3'd0, bias[second], bias[first],
            neighbor.mv1_row, neighbor.mv0_row, neighbor.mv1_col, neighbor.mv0_col, size};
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
      above[index] <= prepare(info_above[index], info_above[index].width, {sign_bias, 1'b0});
      left[index] <= prepare(info_left[index], info_left[index].height, {sign_bias, 1'b0});
    end
  end

  always_ff @(posedge capture_clk) begin
    limit_code <= info_width < info_height ? info_width : info_height;
  end

  // CANDIDATES OF ONE CELL

  function automatic mv_t oriented(input logic signed [12:0] row, input logic signed [12:0] col,
                                   input logic negate);
    mv_t value;
    value.row = negate ? -component_t'(row) : component_t'(row);
    value.col = negate ? -component_t'(col) : component_t'(col);
    return value;
  endfunction

  function automatic mv_t [1:0] cell_mv(input cell_t neighbor);
    mv_t [1:0] value;
    value[0] = oriented(neighbor.row[0], neighbor.col[0], neighbor.negate[0]);
    value[1] = oriented(neighbor.row[1], neighbor.col[1], neighbor.negate[1]);
    return value;
  endfunction

  // WALKS

  // Row -1 and column -1 are walked side by side, one cell a cycle each, and the column's
  // list is then appended to the row's.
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

  // LISTS

  mv_t [2:0]       column_mv;
  logic [2:0][3:0] column_tag;
  logic [1:0]      column_count;
  logic [2:0][3:0] row_tag;
  logic [1:0]      row_valid_in;
  mv_t [1:0]       row_mv_in;
  logic [3:0]      row_tag_in;

  always_comb begin
    if (appending) begin
      row_valid_in = {1'b0, append_index < column_count};
      row_mv_in = {column_mv[append_index], column_mv[append_index]};
      row_tag_in = column_tag[append_index];
    end else begin
      row_valid_in = row_walk ? row_cell.valid : 2'b00;
      row_mv_in = cell_mv(row_cell);
      row_tag_in = {1'b0, row_index[2:0]};
    end
  end

  distinct_list u_row_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (desc_start),
    .in_valid   (row_valid_in),
    .in_mv      (row_mv_in),
    .in_tag     (row_tag_in),
    .list_mv    (extra_mv),
    .list_tag   (row_tag),
    .list_count (extra_count)
  );

  distinct_list u_column_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (desc_start),
    .in_valid   (column_walk ? column_cell.valid : 2'b00),
    .in_mv      (cell_mv(column_cell)),
    .in_tag     ({1'b1, column_index[2:0]}),
    .list_mv    (column_mv),
    .list_tag   (column_tag),
    .list_count (column_count)
  );

  assign extra_pair_01 = extra_count >= 2'd2 && row_tag[0] == row_tag[1];
  assign extra_pair_12 = extra_count == 2'd3 && row_tag[1] == row_tag[2];

  // CONTROL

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
