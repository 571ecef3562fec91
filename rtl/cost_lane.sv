// Costing lane: seed rates and the least rate of one list entry a cycle, multiplied by lambda.
module cost_lane
  import mvref_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic [15:0]           lambda,

  input  logic                  class_load,
  input  logic                  candidate_load,
  input  logic                  product_load,
  input  mv_t                   entry_mv,
  input  logic                  entry_in_list,
  input  logic [2:0][3:0]       row_class,        // MV difference classes to entries 0 to 2
  input  logic [2:0][3:0]       col_class,
  input  logic [2:0][14:0]      newmv_rate,
  input  logic [2:0]            predictor_valid,
  input  logic [15:0][11:0]     mvd_rate,
  input  logic                  mode_valid,
  input  logic [14:0]           mode_rate,

  output logic [2:0][30:0]      product_rows,    // lambda times the least rate, plus 2048, in carry-save form
  output logic                  product_force,
  output mv_t                   product_mv
);

  localparam int PRODUCT_BITS = 31;
  localparam int DIGITS = 9;

  typedef logic [PRODUCT_BITS-1:0] product_t;

  // STAGE 0: CLASSES OF THE ENTRY

  mv_t             class_mv;
  logic            class_in_list;
  logic [2:0][3:0] class_row;
  logic [2:0][3:0] class_col;
  logic            class_clk;

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_load),
    .test_enable (test_enable),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_mv <= entry_mv;
    class_in_list <= entry_in_list;
    class_row <= row_class;
    class_col <= col_class;
  end

  // STAGE 1: SEED RATES AND THEIR ORDER

  function automatic logic [11:0] class_rate(input logic [3:0] class_index, input logic [15:0][11:0] rates);
    logic [11:0] result;
    result = '0;
    for (int index = 0; index < 16; index++) begin
      if (class_index == 4'(index)) begin
        result = result | rates[index];
      end
    end
    return result;
  endfunction

  // Candidates the entry cannot use take the largest rate, which no real rate reaches.
  logic [3:0][14:0] seed;
  logic [3:0][15:0] seed_sum;                // seed rates in carry-save form
  logic [3:0][15:0] seed_carry;
  logic [3:0]       seed_valid;
  logic             seed_force;

  for (genvar base = 0; base < 3; base++) begin : g_seed
    logic [14:0] row_rate;
    logic [14:0] col_rate;

    assign row_rate = 15'(class_rate(class_row[base], mvd_rate));
    assign col_rate = 15'(class_rate(class_col[base], mvd_rate));
    assign seed_sum[base] = 16'(newmv_rate[base]) ^ 16'(row_rate) ^ 16'(col_rate);
    assign seed_carry[base] = ((16'(newmv_rate[base]) & 16'(row_rate)) | (16'(newmv_rate[base]) & 16'(col_rate))
                               | (16'(row_rate) & 16'(col_rate))) << 1;
    assign seed_valid[base] = predictor_valid[base];
    assign seed[base] = seed_valid[base] ? 15'(seed_sum[base] + seed_carry[base]) : 15'h7FFF;
  end

  assign seed_sum[3] = 16'(mode_rate);
  assign seed_carry[3] = 16'd0;
  assign seed_valid[3] = mode_valid;
  assign seed[3] = mode_valid ? mode_rate : 15'h7FFF;
  assign seed_force = !class_in_list
                      || class_mv.row > 4095 || class_mv.row < -4095
                      || class_mv.col > 4095 || class_mv.col < -4095;

  // The seeds are compared here, in carry-save form beside their carry-propagate adds, and the
  // least is picked in the next stage. first < second when the difference of the two pairs is
  // negative, and only its sign needs a carry chain. The two ones of -second come in at the
  // free low bits of the carry rows.
  function automatic logic below(input logic [15:0] first_sum, input logic [15:0] first_carry,
                                 input logic [15:0] second_sum, input logic [15:0] second_carry);
    logic [17:0] level_sum;
    logic [17:0] level_carry;
    logic [17:0] final_sum;
    logic [17:0] final_carry;
    logic [17:0] total;
    level_sum = 18'(first_sum) ^ 18'(first_carry) ^ ~18'(second_sum);
    level_carry = (((18'(first_sum) & 18'(first_carry)) | (18'(first_sum) & ~18'(second_sum))
                    | (18'(first_carry) & ~18'(second_sum))) << 1) | 18'd1;
    final_sum = level_sum ^ level_carry ^ ~18'(second_carry);
    final_carry = (((level_sum & level_carry) | (level_sum & ~18'(second_carry))
                    | (level_carry & ~18'(second_carry))) << 1) | 18'd1;
    total = final_sum + final_carry;
    return total[17];
  endfunction

  // A pair's bit is set when its second seed is strictly below its first, so ties go to the
  // lower index. A valid seed is below every invalid one. The pairs are (0,1), (0,2), (0,3),
  // (1,2), (1,3) and (2,3).
  function automatic int pair_index(input int first, input int second);
    return first == 0 ? second - 1 : first + second;
  endfunction

  logic [5:0] later;

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        later[pair_index(first, second)] = seed_valid[second]
                                           && (!seed_valid[first]
                                               || below(seed_sum[second], seed_carry[second], seed_sum[first], seed_carry[first]));
      end
    end
  end

  logic [3:0][14:0] candidate;
  logic [5:0]       candidate_later;
  logic             candidate_force;
  mv_t              candidate_mv;
  logic             candidate_clk;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= seed;
    candidate_later <= later;
    candidate_force <= seed_force;
    candidate_mv <= class_mv;
  end

  // LAMBDA DIGITS

  // Lambda is recoded into radix-4 digits of -2..2 in a register of the lane's own, so the rate
  // alone arrives late and the long wire from the configuration ends here. The configuration
  // changes only while no list is in flight, and the next list reaches the lanes many cycles
  // after that, so the register is never stale when read.
  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
  } digits_t;

  function automatic digits_t recode(input logic [15:0] value);
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [2:0]        window;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = 3'({2'b00, value, 1'b0} >> (2 * digit));
      one[digit] = window[1] ^ window[0];
      two[digit] = window == 3'b011 || window == 3'b100;
      negative[digit] = window[2] && window[1:0] != 2'b11;
    end
    return {one, two, negative};
  endfunction

  digits_t lambda_digits;

  always_ff @(posedge clk) begin
    lambda_digits <= recode(lambda);
  end

  // STAGE 2: LEAST RATE AND PRODUCT IN CARRY-SAVE FORM

  logic [3:0]  wins;
  logic [14:0] least;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      wins[index] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < index) begin
          wins[index] = wins[index] && candidate_later[pair_index(other, index)];
        end else if (other > index) begin
          wins[index] = wins[index] && !candidate_later[pair_index(index, other)];
        end
      end
    end
    least = '0;
    for (int index = 0; index < 4; index++) begin
      least = least | ({15{wins[index]}} & candidate[index]);
    end
  end

  // A negative digit adds the inverted row and a one at the row's lowest bit. That one goes into
  // the free low bits of the next row, and the rounding constant 2048 into those of row 6. The
  // product plus 2048 is below 2^31, so the rows add up exactly modulo 2^31.
  product_t [DIGITS-1:0] row;
  product_t [2:0]        compressed;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [15:0] multiple;
    product_t    shifted;

    always_comb begin
      multiple = '0;
      if (lambda_digits.one[digit]) begin
        multiple = 16'(least);
      end else if (lambda_digits.two[digit]) begin
        multiple = {least, 1'b0};
      end
    end

    assign shifted = lambda_digits.negative[digit] ? ~(product_t'(multiple)) << (2 * digit)
                                                   : product_t'(multiple) << (2 * digit);

    if (digit == 0) begin : g_first
      assign row[digit] = shifted;
    end else if (digit == 6) begin : g_rounding
      assign row[digit] = shifted | product_t'(2048) | (product_t'(lambda_digits.negative[digit - 1]) << (2 * digit - 2));
    end else begin : g_other
      assign row[digit] = shifted | (product_t'(lambda_digits.negative[digit - 1]) << (2 * digit - 2));
    end
  end

  function automatic logic [2 * PRODUCT_BITS - 1:0] add_three(input product_t first, input product_t second,
                                                             input product_t third);
    product_t total;
    product_t carries;
    total = first ^ second ^ third;
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    return {total, carries};
  endfunction

  // Nine rows to three: the last step to two rows and the carry-propagate add are done in the
  // output link.
  product_t [5:0] level_one;
  product_t [3:0] level_two;

  always_comb begin
    {level_one[0], level_one[1]} = add_three(row[0], row[1], row[2]);
    {level_one[2], level_one[3]} = add_three(row[3], row[4], row[5]);
    {level_one[4], level_one[5]} = add_three(row[6], row[7], row[8]);
    {level_two[0], level_two[1]} = add_three(level_one[0], level_one[1], level_one[2]);
    {level_two[2], level_two[3]} = add_three(level_one[3], level_one[4], level_one[5]);
    {compressed[0], compressed[1]} = add_three(level_two[0], level_two[1], level_two[2]);
    compressed[2] = level_two[3];
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rows <= compressed;
    product_force <= candidate_force;
    product_mv <= candidate_mv;
  end

endmodule
