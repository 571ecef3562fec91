// Temporal projection of motion-field entries to the seven reference distances.
module tscale
  import mvref_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  config_t             cfg,

  input  logic                tread_valid,
  input  logic [3:0]          tread_slot_valid,
  input  logic [3:0][30:0]    tread_entry,
  input  logic [3:0]          tread_first,

  output logic                tp_valid,
  output logic [3:0]          tp_slot_valid,
  output mv_t [3:0][REFS-1:0] tp_mv,
  output logic [3:0]          tp_first
);

  localparam int SLOTS = 4;

  function automatic logic [14:0] div_mult(input logic [4:0] offset);
    logic [14:0] value;
    case (offset)
      5'd1:    value = 15'd16384;
      5'd2:    value = 15'd8192;
      5'd3:    value = 15'd5461;
      5'd4:    value = 15'd4096;
      5'd5:    value = 15'd3276;
      5'd6:    value = 15'd2730;
      5'd7:    value = 15'd2340;
      5'd8:    value = 15'd2048;
      5'd9:    value = 15'd1820;
      5'd10:   value = 15'd1638;
      5'd11:   value = 15'd1489;
      5'd12:   value = 15'd1365;
      5'd13:   value = 15'd1260;
      5'd14:   value = 15'd1170;
      5'd15:   value = 15'd1092;
      5'd16:   value = 15'd1024;
      5'd17:   value = 15'd963;
      5'd18:   value = 15'd910;
      5'd19:   value = 15'd862;
      5'd20:   value = 15'd819;
      5'd21:   value = 15'd780;
      5'd22:   value = 15'd744;
      5'd23:   value = 15'd712;
      5'd24:   value = 15'd682;
      5'd25:   value = 15'd655;
      5'd26:   value = 15'd630;
      5'd27:   value = 15'd606;
      5'd28:   value = 15'd585;
      5'd29:   value = 15'd564;
      5'd30:   value = 15'd546;
      5'd31:   value = 15'd528;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  // Carry-save addition of three words into a sum word and a carry word with the same total.
  typedef struct packed {
    logic [32:0] sum;
    logic [32:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [32:0] first,
                                           input logic [32:0] second,
                                           input logic [32:0] third);
    carry_save_t result;
    result.sum = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Odd multiples and the negated value of div_mult, looked up by offset like div_mult itself.
  typedef struct packed {
    logic [14:0] single;
    logic [16:0] triple;
    logic [16:0] five;
    logic [16:0] seven;
    logic [32:0] negated;
  } multiples_t;

  function automatic multiples_t div_mult_multiples(input logic [4:0] offset);
    multiples_t value;
    value = '0;
    for (int entry = 1; entry < 32; entry++) begin
      if (offset == 5'(entry)) begin
        value.single = div_mult(5'(entry));
        value.triple = 17'(3 * div_mult(5'(entry)));
        value.five = 17'(5 * div_mult(5'(entry)));
        value.seven = 17'(7 * div_mult(5'(entry)));
        value.negated = 33'(-33'(div_mult(5'(entry))));
      end
    end
    return value;
  endfunction

  // Stage 1 product m * div_mult with m recoded in radix 16 (digits -8..8, the top one -1..1), so
  // every multiple is a table lookup beside the recoding. A negated row adds its 1 in the free low
  // bits of the next row, and the top row takes the negated table instead. The rows are 33 bits
  // wide, so the sum and carry words add to the product modulo 2^33 and no carry propagation is
  // needed before the register.
  function automatic carry_save_t field_product(input logic signed [12:0] value,
                                                input multiples_t         multiples);
    logic [16:0]       bits;
    logic signed [4:0] digit;
    logic [3:0]        size;
    logic [3:0][32:0]  row;
    logic [2:0]        negative;
    carry_save_t       first;
    carry_save_t       second;
    bits = {value[12], value[12], value[12], value, 1'b0};
    for (int index = 0; index < 3; index++) begin
      digit = (bits[4 * index + 1] ? 5'sd1 : 5'sd0)
            + (bits[4 * index] ? 5'sd1 : 5'sd0)
            + (bits[4 * index + 2] ? 5'sd2 : 5'sd0)
            + (bits[4 * index + 3] ? 5'sd4 : 5'sd0)
            - (bits[4 * index + 4] ? 5'sd8 : 5'sd0);
      size = digit[4] ? 4'(-digit) : 4'(digit);
      case (size)
        4'd1:    row[index] = 33'(multiples.single);
        4'd2:    row[index] = 33'(multiples.single) << 1;
        4'd3:    row[index] = 33'(multiples.triple);
        4'd4:    row[index] = 33'(multiples.single) << 2;
        4'd5:    row[index] = 33'(multiples.five);
        4'd6:    row[index] = 33'(multiples.triple) << 1;
        4'd7:    row[index] = 33'(multiples.seven);
        4'd8:    row[index] = 33'(multiples.single) << 3;
        default: row[index] = '0;
      endcase
      negative[index] = digit[4];
      if (digit[4]) begin
        row[index] = ~row[index];
      end
    end
    row[3] = '0;
    if (value[11] && !value[12]) begin
      row[3] = 33'(multiples.single);
    end else if (value[12] && !value[11]) begin
      row[3] = multiples.negated;
    end
    row[1] = row[1] << 4;
    row[2] = row[2] << 8;
    row[3] = row[3] << 12;
    row[1][0] = negative[0];
    row[2][4] = negative[1];
    row[3][8] = negative[2];
    first = compress(row[0], row[1], row[2]);
    second = compress(first.sum, first.carry, row[3]);
    return second;
  endfunction

  // Block sums of the stage 1 words. Carries between the blocks (8, 9, 9 and 7 bits) are kept aside
  // for bits 8, 17 and 26 of a sparse word, and the carry out of bit 32 is dropped.
  typedef struct packed {
    logic [32:0] blocks;
    logic [2:0]  carries;
  } block_sum_t;

  function automatic block_sum_t add_blocks(input carry_save_t words);
    block_sum_t  result;
    logic [8:0]  low;
    logic [9:0]  middle;
    logic [9:0]  high;
    logic [6:0]  top;
    low = 9'(words.sum[7:0]) + 9'(words.carry[7:0]);
    middle = 10'(words.sum[16:8]) + 10'(words.carry[16:8]);
    high = 10'(words.sum[25:17]) + 10'(words.carry[25:17]);
    top = words.sum[32:26] + words.carry[32:26];
    result.blocks = {top, high[8:0], middle[8:0], low[7:0]};
    result.carries = {high[9], middle[9], low[8]};
    return result;
  endfunction

  // A distance recoded in radix 4: digit k of -2..2 as a size (0, 1 for P, 2 for 2P) and a sign.
  typedef struct packed {
    logic            sign;
    logic [2:0]      negative;
    logic [2:0][1:0] size;
  } distance_digits_t;

  function automatic distance_digits_t recode_distance(input logic [5:0] distance);
    logic [2:0]        negative;
    logic [2:0][1:0]   size;
    logic [6:0]        bits;
    logic signed [2:0] digit;
    bits = {distance, 1'b0};
    for (int index = 0; index < 3; index++) begin
      digit = (bits[2 * index + 1] ? 3'sd1 : 3'sd0)
            + (bits[2 * index] ? 3'sd1 : 3'sd0)
            - (bits[2 * index + 2] ? 3'sd2 : 3'sd0);
      negative[index] = digit[2];
      size[index] = digit[2] ? 2'(-digit) : 2'(digit);
    end
    return {distance[5], negative, size};
  endfunction

  // Constant row of a distance: 8191 for rounding, 1 at digit k for each negated row, -2^n for each
  // negated carry bit at n, which enters the sparse row inverted, and the part of the lowering addend
  // (3 for integer MVs) that does not depend on the sign. The negated digits sum to the negative part
  // of the distance, which meets every block carry once.
  function automatic logic [32:0] distance_constant(input distance_digits_t digits,
                                                    input logic             force_integer);
    logic [2:0]      negative;
    logic [2:0][1:0] size;
    logic [5:0]      negative_part;
    logic [4:0]      row_ones;
    negative = digits.negative;
    size = digits.size;
    negative_part = 6'({2{negative[0]}} & size[0])
                  + (6'({2{negative[1]}} & size[1]) << 2)
                  + (6'({2{negative[2]}} & size[2]) << 4);
    row_ones = {negative[2], 1'b0, negative[1], 1'b0, negative[0]};
    return 33'd8191 + 33'(row_ones) + (force_integer ? 33'd49152 : 33'd0) - 33'(negative_part) * 33'h004020100;
  endfunction

  // Stage 2 product from three rows of 0, P or 2P, a sparse row for the block carries and the
  // constant row. Half away from zero at 2^14 means a negative product rounds with 8191 instead of
  // 8192, so the missing 1 enters bit 0 of the sparse row for a positive product, and a negative
  // product adds the sign-dependent 1 of the lowering addend at bit 14. A product that rounds to 0
  // lowers to 0 with either addend, so the sign of the exact product serves. The register keeps bits
  // 14 and up as two words, the carry out of bits 0 to 6, and generate and propagate of bits 7 to 13.
  typedef struct packed {
    logic [18:0] sum;
    logic [18:0] carry;
    logic        low_generate;
    logic        low_propagate;
    logic        low_carry;
  } projection_words_t;

  function automatic projection_words_t project(input block_sum_t       product,
                                                input logic             product_negative,
                                                input distance_digits_t digits,
                                                input logic [32:0]      constant,
                                                input logic             signed_addend);
    logic [2:0][32:0]  row;
    logic [32:0]       sparse;
    carry_save_t       first;
    carry_save_t       second;
    carry_save_t       third;
    logic [7:0]        low;
    logic [7:0]        middle;
    logic [2:0]        negative;
    logic [2:0][1:0]   size;
    logic [2:0]        carries;
    logic              result_negative;
    projection_words_t result;
    negative = digits.negative;
    size = digits.size;
    carries = product.carries;
    result_negative = product_negative ^ digits.sign;
    sparse = '0;
    sparse[0] = !result_negative;
    sparse[14] = result_negative && signed_addend;
    for (int index = 0; index < 3; index++) begin
      case (size[index])
        2'd1:    row[index] = product.blocks;
        2'd2:    row[index] = product.blocks << 1;
        default: row[index] = '0;
      endcase
      if (negative[index]) begin
        row[index] = ~row[index];
      end
      for (int block = 0; block < 3; block++) begin
        sparse[9 * block + 8 + 2 * index] = size[index] == 2'd1 && (carries[block] ^ negative[index]);
        sparse[9 * block + 9 + 2 * index] = size[index] == 2'd2 && (carries[block] ^ negative[index]);
      end
    end
    first = compress(row[0], row[1] << 2, row[2] << 4);
    second = compress(first.sum, first.carry, sparse);
    third = compress(second.sum, second.carry, constant);
    low = 8'(third.sum[6:0]) + 8'(third.carry[6:0]);
    middle = 8'(third.sum[13:7]) + 8'(third.carry[13:7]);
    result.sum = third.sum[32:14];
    result.carry = third.carry[32:14];
    result.low_carry = low[7];
    result.low_generate = middle[7];
    result.low_propagate = (third.sum[13:7] ^ third.carry[13:7]) == 7'h7f;
    return result;
  endfunction

  // The sum already holds the lowering addend, so lowering only masks. Lowering keeps the order of
  // values and takes +-16383 to the limits, so the lowered value is clamped to the limit instead.
  function automatic logic signed [15:0] lower_precision(input logic [18:0] total,
                                                         input logic        force_integer,
                                                         input logic        allow_high_precision);
    logic [18:0]        lowered;
    logic               above;
    logic               below;
    logic signed [15:0] limit;
    lowered = total;
    limit = 16'sd16383;
    if (force_integer) begin
      lowered[2:0] = 3'b000;
      limit = 16'sd16384;
    end else if (!allow_high_precision) begin
      lowered[0] = 1'b0;
      limit = 16'sd16382;
    end
    if (force_integer) begin
      above = !lowered[18] && (lowered[17:15] != 3'b000 || (lowered[14] && lowered[13:3] != 11'd0));
      below = lowered[18] && lowered[17:14] != 4'b1111;
    end else begin
      above = !lowered[18] && lowered[17:14] != 4'b0000;
      below = lowered[18] && (lowered[17:14] != 4'b1111 || lowered[13:0] == 14'd0);
    end
    if (above) begin
      return limit;
    end else if (below) begin
      return -limit;
    end
    return lowered[15:0];
  endfunction

  // STAGE 1: ENTRY TIMES DIV_MULT

  logic                          stage1_valid;
  logic [SLOTS-1:0]              stage1_slot_valid;
  logic [SLOTS-1:0]              stage1_first;
  carry_save_t [SLOTS-1:0]       stage1_row;
  carry_save_t [SLOTS-1:0]       stage1_col;
  logic [SLOTS-1:0]              stage1_row_negative;
  logic [SLOTS-1:0]              stage1_col_negative;

  logic [SLOTS-1:0] entry_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage1
    always_ff @(posedge clk) begin
      stage1_row[slot] <= field_product(tread_entry[slot][12:0], div_mult_multiples(tread_entry[slot][30:26]));
      stage1_col[slot] <= field_product(tread_entry[slot][25:13], div_mult_multiples(tread_entry[slot][30:26]));
      stage1_row_negative[slot] <= tread_entry[slot][12] && tread_entry[slot][30:26] != 5'd0;
      stage1_col_negative[slot] <= tread_entry[slot][25] && tread_entry[slot][30:26] != 5'd0;
    end

    assign entry_valid[slot] = tread_slot_valid[slot] && tread_entry[slot][30:26] != 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_slot_valid <= '0;
      stage1_first <= '0;
    end else begin
      stage1_valid <= tread_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_slot_valid[slot] <= tread_valid && entry_valid[slot];
        stage1_first[slot] <= tread_valid && tread_first[slot];
      end
    end
  end

  // STAGE 2: TIMES DISTANCE AND ROUNDING

  // The configuration only changes while the core is idle for a commit, so its recoding is
  // registered. Each slot has its own copy, which keeps the fanout of a digit near 70 bits.
  logic                                            stage2_valid;
  logic [SLOTS-1:0]                                stage2_slot_valid;
  logic [SLOTS-1:0]                                stage2_first;
  projection_words_t [SLOTS-1:0][REFS-1:0]         stage2_row;
  projection_words_t [SLOTS-1:0][REFS-1:0]         stage2_col;

  logic [REFS-1:0][5:0] ref_distance;

  assign ref_distance = cfg.ref_distance;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage2
    distance_digits_t [REFS-1:0] distance_digits;
    logic [REFS-1:0][32:0]       distance_constants;
    logic                        force_integer;
    logic                        signed_addend;   // integer MVs, or high precision off
    block_sum_t                  row_blocks;
    block_sum_t                  col_blocks;

    (* keep *) always_ff @(posedge clk) begin
      for (int reference = 0; reference < REFS; reference++) begin
        distance_digits[reference] <= recode_distance(ref_distance[reference]);
      end
      force_integer <= cfg.force_integer;
      signed_addend <= cfg.force_integer || !cfg.allow_high_precision;
    end

    for (genvar reference = 0; reference < REFS; reference++) begin : g_constant
      assign distance_constants[reference] = distance_constant(distance_digits[reference], force_integer);
    end

    assign row_blocks = add_blocks(stage1_row[slot]);
    assign col_blocks = add_blocks(stage1_col[slot]);

    always_ff @(posedge clk) begin
      for (int reference = 0; reference < REFS; reference++) begin
        stage2_row[slot][reference] <= project(row_blocks, stage1_row_negative[slot], distance_digits[reference], distance_constants[reference], signed_addend);
        stage2_col[slot][reference] <= project(col_blocks, stage1_col_negative[slot], distance_digits[reference], distance_constants[reference], signed_addend);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_slot_valid <= '0;
      stage2_first <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_slot_valid <= stage1_slot_valid;
      stage2_first <= stage1_first;
    end
  end

  // STAGE 3: FINAL SUM, CLAMP AND PRECISION

  // The stage 3 register is in each stack, next to the merge that reads it, so the wire to the stacks
  // ends at a flop. A slot without a valid entry gives a zero MV, which the stack ORs with its spatial
  // candidates.

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage3
    logic force_integer;
    logic allow_high_precision;

    (* keep *) always_ff @(posedge clk) begin
      force_integer <= cfg.force_integer;
      allow_high_precision <= cfg.allow_high_precision;
    end

    for (genvar reference = 0; reference < REFS; reference++) begin : g_reference
      projection_words_t row_words;
      projection_words_t col_words;
      logic              row_carry;
      logic              col_carry;
      logic [19:0]       row_total;
      logic [19:0]       col_total;

      assign row_words = stage2_row[slot][reference];
      assign col_words = stage2_col[slot][reference];
      assign row_carry = row_words.low_generate || (row_words.low_propagate && row_words.low_carry);
      assign col_carry = col_words.low_generate || (col_words.low_propagate && col_words.low_carry);

      // The carry from the low bits enters as the carry in of one adder
      assign row_total = {row_words.sum, 1'b1} + {row_words.carry, row_carry};
      assign col_total = {col_words.sum, 1'b1} + {col_words.carry, col_carry};

      assign tp_mv[slot][reference].row = stage2_slot_valid[slot] ? lower_precision(row_total[19:1], force_integer, allow_high_precision) : '0;
      assign tp_mv[slot][reference].col = stage2_slot_valid[slot] ? lower_precision(col_total[19:1], force_integer, allow_high_precision) : '0;
    end
  end

  assign tp_valid = stage2_valid;
  assign tp_slot_valid = stage2_slot_valid;
  assign tp_first = stage2_first;

endmodule
