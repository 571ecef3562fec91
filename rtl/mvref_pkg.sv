// Shared widths, record layout and configuration of mvref.
package mvref_pkg;

  // SIZES
  localparam int REFS        = 7;
  localparam int STACK_SIZE  = 8;
  localparam int RATES       = 50;
  localparam int GROUP_SIZE  = 4;

  // INPUT BEAT KINDS
  localparam logic [3:0] KIND_DESCRIPTOR = 4'd1;
  localparam logic [3:0] KIND_WRITEBACK  = 4'd2;
  localparam logic [3:0] KIND_LOAD       = 4'd3;
  localparam logic [3:0] KIND_SWAP       = 4'd4;
  localparam logic [3:0] KIND_SB_START   = 4'd5;

  // NEIGHBOR RECORD, 64 BITS
  typedef struct packed {
    logic [1:0]         zero;
    logic [1:0]         height;     // 0 for 8 pixels up to 3 for 64
    logic [1:0]         width;
    logic signed [12:0] mv1_col;
    logic signed [12:0] mv1_row;
    logic signed [12:0] mv0_col;
    logic signed [12:0] mv0_row;
    logic               newmv;
    logic [4:0]         ref_code;   // 0 intra, 1..7 single, 8..23 compound
  } record_t;

  // STACK MV, 16-BIT COMPONENTS
  // A forced-integer projection clamped at 16383 rounds to 16384, so 15 bits are not enough.
  typedef struct packed {
    logic signed [15:0] row;
    logic signed [15:0] col;
  } mv_t;

  // CORE CONFIGURATION COPY
  typedef struct packed {
    logic                   allow_high_precision;
    logic                   force_integer;
    logic                   use_temporal;
    logic [6:0]             tile_cols;        // 8x8 columns, 1..64
    logic [8:0]             tile_col_start;   // 8x8 columns into the frame
    logic [8:0]             frame_cols;
    logic [11:0]            frame_rows;
    logic [15:0]            lambda;
    logic [REFS-1:0][5:0]   ref_distance;     // signed, -31..31
    logic [REFS-1:0]        sign_bias;
    logic [RATES-1:0][11:0] rate;
  } config_t;

  // RATE TABLE INDICES
  localparam int RATE_NEWMV  = 0;
  localparam int RATE_GLOBAL = 12;
  localparam int RATE_REFMV  = 16;
  localparam int RATE_DRL    = 28;
  localparam int RATE_MVD    = 34;

  // An MV equals the negation of another when their sum is zero, which is checked bit by bit
  // without a carry chain: bit 0 of a ^ b is clear and every higher bit of a ^ b equals the
  // OR of a and b one bit below.
  function automatic logic sum_zero(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] carry_in;
    carry_in = {(first[14:0] | second[14:0]), 1'b0};
    return ((first ^ second) ^ carry_in) == '0;
  endfunction

  // value, negated when negate is set, equals other
  function automatic logic same_oriented(input mv_t value, input logic negate, input mv_t other);
    if (negate) begin
      return sum_zero(value.row, other.row) && sum_zero(value.col, other.col);
    end
    return value == other;
  endfunction

  // First reference of a record, 0 for intra.
  function automatic logic [2:0] first_ref(input logic [4:0] code);
    logic [2:0] reference;
    if (code == 5'd0 || code > 5'd23)
      reference = 3'd0;
    else if (code <= 5'd7)
      reference = code[2:0];
    else if (code <= 5'd19)
      reference = 3'(((code - 5'd8) / 5'd3) + 5'd1);
    else if (code == 5'd23)
      reference = 3'd5;
    else
      reference = 3'd1;
    return reference;
  endfunction

  // Second reference of a record, 0 when single or intra.
  function automatic logic [2:0] second_ref(input logic [4:0] code);
    logic [2:0] reference;
    if (code < 5'd8 || code > 5'd23)
      reference = 3'd0;
    else if (code <= 5'd19)
      reference = 3'(((code - 5'd8) % 5'd3) + 5'd5);
    else if (code == 5'd20)
      reference = 3'd2;
    else if (code == 5'd21)
      reference = 3'd3;
    else if (code == 5'd22)
      reference = 3'd4;
    else
      reference = 3'd7;
    return reference;
  endfunction

endpackage
