// First three distinct MVs of a stream of up to two a cycle, with the cell of each.
module distinct_list
  import mvref_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [1:0]      in_valid,
  input  mv_t [1:0]       in_mv,             // before the sign of in_negate is applied
  input  logic [1:0]      in_negate,
  input  logic [3:0]      in_tag,
  output mv_t [2:0]       list_mv,
  output logic [2:0][3:0] list_tag,
  output logic [1:0]      list_count
);

  function automatic mv_t oriented(input mv_t value, input logic negate);
    mv_t result;
    result.row = negate ? -value.row : value.row;
    result.col = negate ? -value.col : value.col;
    return result;
  endfunction

  logic [1:0] listed;
  logic       pair_same;
  logic       first_new;
  logic       second_new;
  logic [2:0] first_place;
  logic [2:0] second_place;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      listed[value] = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (2'(index) < list_count && same_oriented(in_mv[value], in_negate[value], list_mv[index])) begin
          listed[value] = 1'b1;
        end
      end
    end
    pair_same = same_oriented(in_mv[1], in_negate[1] ^ in_negate[0], in_mv[0]);
    first_new = in_valid[0] && !listed[0];
    second_new = in_valid[1] && !listed[1] && !(in_valid[0] && pair_same);
    first_place = 3'd0;
    second_place = 3'd0;
    for (int index = 0; index < 3; index++) begin
      first_place[index] = first_new && 2'(index) == list_count;
      second_place[index] = second_new && 3'(index) == {1'b0, list_count} + {2'b00, first_new};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (first_place[index]) begin
        list_mv[index] <= oriented(in_mv[0], in_negate[0]);
        list_tag[index] <= in_tag;
      end else if (second_place[index]) begin
        list_mv[index] <= oriented(in_mv[1], in_negate[1]);
        list_tag[index] <= in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      list_count <= 2'd0;
    end else if (|first_place || |second_place) begin
      list_count <= list_count + {1'b0, |first_place} + {1'b0, |second_place};
    end
  end

endmodule
