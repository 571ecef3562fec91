// Candidate stack of one reference, merging up to four candidates a cycle.
module stack
  import mvref_pkg::*;
#(
  parameter int REFERENCE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            use_temporal,

  // Candidate groups of all references, of which this stack takes its own. Every input is registered
  // here, a cycle ahead of its merge.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       sp_start,     // the first group of a descriptor merges in the next cycle
  input  logic [REFS-1:0][3:0]       sp_valid,     // slot carries a candidate of the reference
  input  logic [REFS-1:0][3:0][12:0] sp_row,
  input  logic [REFS-1:0][3:0][12:0] sp_col,
  input  logic [REFS-1:0][3:0][3:0]  sp_weight,    // in units of 4, zero for a slot without a candidate
  input  logic [REFS-1:0][3:0][3:0]  sp_same,      // [s][o], o < s: both valid with one MV
  input  logic [REFS-1:0]            sp_above,
  input  logic [REFS-1:0]            sp_left,
  input  logic [REFS-1:0]            sp_newmv,
  input  logic                       sp_nearest_last,

  input  logic                       tp_valid,
  input  logic [3:0]                 tp_slot_valid,
  input  mv_t [3:0][REFS-1:0]        tp_mv,
  input  logic [3:0]                 tp_first,
  /* verilator lint_on UNUSEDSIGNAL */

  output mv_t [7:0]       entry_mv,
  output logic [7:0][7:0] entry_weight,
  output logic [3:0]      entry_count,
  output logic [3:0]      nearest_count,
  output logic            numnew_nonzero,
  output logic [1:0]      close_matches,
  output logic [1:0]      total_matches,
  output logic            zero_ctx
);

  // OWN REFERENCE

  localparam int INDEX = REFERENCE - 1;

  logic            start;                    // the first group of a descriptor merges in this cycle
  logic [3:0]      spatial_valid;
  logic [3:0][3:0] spatial_weight;
  logic [3:0][3:0] spatial_pairs;
  logic            spatial_above;
  logic            spatial_left;
  logic            spatial_newmv;
  logic            nearest_last;             // the top-right group merges in this cycle
  logic            temporal_valid;
  logic [3:0]      temporal_slot_valid;
  logic [3:0]      temporal_first;
  mv_t [3:0]       candidate_mv;

  always_ff @(posedge clk) begin
    spatial_weight <= sp_weight[INDEX];
    spatial_pairs <= sp_same[INDEX];
  end

  // Spatial and temporal groups never arrive in the same cycle, and a slot without a candidate of either
  // kind comes as a zero MV, so one register takes both.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      candidate_mv[slot].row <= (sp_valid[INDEX][slot] ? 16'($signed(sp_row[INDEX][slot])) : 16'sd0) | tp_mv[slot][INDEX].row;
      candidate_mv[slot].col <= (sp_valid[INDEX][slot] ? 16'($signed(sp_col[INDEX][slot])) : 16'sd0) | tp_mv[slot][INDEX].col;
    end
  end

  // The control flops below have the same inputs in every stack. Each stack keeps its own copies next to
  // its merge, which synthesis must not share between stacks.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      nearest_last <= 1'b0;
      temporal_valid <= 1'b0;
      temporal_slot_valid <= 4'b0000;
      temporal_first <= 4'b0000;
    end else begin
      start <= sp_start;
      nearest_last <= sp_nearest_last;
      temporal_valid <= tp_valid;
      temporal_slot_valid <= tp_slot_valid;
      temporal_first <= tp_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spatial_valid <= 4'b0000;
      spatial_above <= 1'b0;
      spatial_left <= 1'b0;
      spatial_newmv <= 1'b0;
    end else begin
      spatial_valid <= sp_valid[INDEX];
      spatial_above <= sp_above[INDEX];
      spatial_left <= sp_left[INDEX];
      spatial_newmv <= sp_newmv[INDEX];
    end
  end

  // WEIGHT ADDERS

  // Every weight is even, so weights are kept and added in units of 2. The entry sum follows the entry
  // compare, so it is written out as a Kogge-Stone adder.
  typedef logic [6:0] half_t;

  function automatic half_t add_weight(input half_t first, input half_t second);
    half_t carry_out;
    half_t propagate;
    carry_out = first & second;
    propagate = first ^ second;
    for (int span = 1; span < 7; span = span * 2) begin
      for (int bit_index = 6; bit_index >= span; bit_index--) begin
        carry_out[bit_index] = carry_out[bit_index] || propagate[bit_index] && carry_out[bit_index - span];
        propagate[bit_index] = propagate[bit_index] && propagate[bit_index - span];
      end
    end
    return first ^ second ^ {carry_out[5:0], 1'b0};
  endfunction

  function automatic half_t add_four(input half_t first, input half_t second, input half_t third, input half_t fourth);
    half_t sum;
    half_t carry;
    half_t last_sum;
    half_t last_carry;
    sum = first ^ second ^ third;
    carry = {(first[5:0] & second[5:0]) | (first[5:0] & third[5:0]) | (second[5:0] & third[5:0]), 1'b0};
    last_sum = sum ^ carry ^ fourth;
    last_carry = {(sum[5:0] & carry[5:0]) | (sum[5:0] & fourth[5:0]) | (carry[5:0] & fourth[5:0]), 1'b0};
    return add_weight(last_sum, last_carry);
  endfunction

  // GROUP HEADS AND WEIGHTS

  // Weight of a temporal head, in units of 2, from the later slots with its MV
  function automatic half_t temporal_weight(input logic [2:0] later);
    half_t weight;
    case (later)
      3'b000:                 weight = 7'd1;
      3'b001, 3'b010, 3'b100: weight = 7'd2;
      3'b111:                 weight = 7'd4;
      default:                weight = 7'd3;
    endcase
    return weight;
  endfunction

  // Spatial groups come decoded from scan with their slot matches. A temporal group is compared here,
  // beside the compare against the entries, and every temporal weight is 2.
  logic [3:0]      temporal;                 // slot carries a temporal candidate
  logic [3:0]      spatial_same [4];
  logic [3:0]      temporal_same [4];
  logic [3:0]      spatial_head;
  logic [3:0]      temporal_head;
  half_t [3:0]     spatial_group;
  half_t [3:0]     later_weight;
  half_t [3:0]     temporal_group;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      temporal[slot] = temporal_valid && temporal_slot_valid[slot];
    end

    for (int slot = 0; slot < 4; slot++) begin
      spatial_same[slot] = spatial_pairs[slot];
      for (int other = 0; other < 4; other++) begin
        temporal_same[slot][other] = other < slot && temporal[slot] && temporal[other] && candidate_mv[slot] == candidate_mv[other];
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      spatial_head[slot] = spatial_valid[slot] && !(|spatial_same[slot]);
      temporal_head[slot] = temporal[slot] && !(|temporal_same[slot]);
    end

    // A head carries the weights of the later slots with its MV.
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++) begin
        later_weight[other] = spatial_same[other][slot] ? {2'b00, spatial_weight[other], 1'b0} : 7'd0;
      end
      later_weight[slot] = {2'b00, spatial_weight[slot], 1'b0};
      spatial_group[slot] = add_four(later_weight[0], later_weight[1], later_weight[2], later_weight[3]);
      temporal_group[slot] = temporal_weight({temporal_same[3][slot], temporal_same[2][slot], temporal_same[1][slot]});
    end
  end

  // CANDIDATES

  // The registered spatial slot valid alone picks the group weight, because the kinds never meet.
  logic [3:0]      candidate_valid;
  logic [3:0]      head;                     // first slot of its group with this MV
  half_t [3:0]     group_weight;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      candidate_valid[slot] = spatial_valid[slot] || temporal[slot];
      head[slot] = spatial_head[slot] || temporal_head[slot];
      group_weight[slot] = spatial_valid[slot] ? spatial_group[slot] : temporal_group[slot];
    end
  end

  // MATCHES AGAINST THE STACK

  // The count is also kept as a thermometer code so that placement needs no adder.
  logic [7:0]      filled;                   // entry i is in use
  logic [7:0]      existing;
  logic [7:0]      hit [4];
  logic [3:0]      fresh;                    // head with an MV not yet in the stack

  assign existing = start ? 8'h00 : filled;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int index = 0; index < 8; index++) begin
        hit[slot][index] = candidate_valid[slot] && existing[index] && candidate_mv[slot] == entry_mv[index];
      end
      fresh[slot] = head[slot] && !(|hit[slot]);
    end
  end

  // PLACEMENT OF FRESH CANDIDATES

  function automatic logic [3:0] count_one_hot(input logic [2:0] bits);
    logic [3:0] count;
    case (bits)
      3'b000:                 count = 4'b0001;
      3'b001, 3'b010, 3'b100: count = 4'b0010;
      3'b111:                 count = 4'b1000;
      default:                count = 4'b0100;
    endcase
    return count;
  endfunction

  // Slot s lands on the first free entry moved on by the fresh slots before it.
  logic [7:0] place [4];
  logic [7:0] free_shifted [4];              // first free entry moved on by 0 to 3
  logic [3:0] fresh_before [4];              // one-hot count of earlier fresh slots

  always_comb begin
    free_shifted[0] = ~existing & {existing[6:0], 1'b1};
    for (int shift = 1; shift < 4; shift++) begin
      free_shifted[shift] = free_shifted[shift - 1] << 1;
    end

    for (int slot = 0; slot < 4; slot++) begin
      fresh_before[slot] = count_one_hot(fresh[2:0] & 3'((4'd1 << slot) - 4'd1));
    end

    for (int slot = 0; slot < 4; slot++) begin
      place[slot] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        place[slot] = place[slot] | (fresh_before[slot][shift] ? free_shifted[shift] : 8'h00);
      end
      place[slot] = fresh[slot] ? place[slot] : 8'h00;
    end
  end

  // NEXT STATE

  // Every temporal slot that meets an entry adds 2. That sum is held back a cycle in pending_hits and
  // added with the next group, to keep an adder off the temporal input path. The cycle after the last
  // temporal group never brings temporal candidates, so every sum is in the weights before the copy.
  // In a spatial group a head that meets an entry brings its whole group weight, and no other head
  // meets that entry.
  logic            merge;
  logic [7:0][2:0] pending_hits;
  logic            pending;
  logic [7:0][2:0] next_pending;
  half_t [7:0]     incoming_weight;          // spatial only
  mv_t [7:0]       next_mv;
  half_t [7:0]     next_weight;
  half_t [7:0]     weight_half;
  logic [7:0]      next_filled;

  assign merge = start || spatial_valid != 4'b0000 || temporal_valid;
  assign pending = pending_hits != '0;

  // Free entries take whatever lands on them, zero when nothing does, because entries beyond the count
  // are never read.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      next_pending[index] = 3'd0;
      incoming_weight[index] = 7'd0;
      for (int slot = 0; slot < 4; slot++) begin
        next_pending[index] = next_pending[index] + {2'b00, temporal[slot] && hit[slot][index]};
        incoming_weight[index] = incoming_weight[index] | (spatial_head[slot] && hit[slot][index] ? spatial_group[slot] : 7'd0);
      end

      next_mv[index] = '0;
      next_weight[index] = 7'd0;
      for (int slot = 0; slot < 4; slot++) begin
        next_mv[index] = next_mv[index] | (place[slot][index] ? candidate_mv[slot] : '0);
        next_weight[index] = next_weight[index] | (place[slot][index] ? group_weight[slot] : 7'd0);
      end
      if (existing[index]) begin
        next_mv[index] = entry_mv[index];
        next_weight[index] = add_weight(weight_half[index] + {4'd0, pending_hits[index]}, incoming_weight[index]);
      end
    end
  end

  // The count and the fill move on by the number of fresh slots, found beside the placement rather
  // than after it.
  logic [3:0]      existing_count;
  logic [4:0]      fresh_total;              // one-hot number of fresh slots
  logic [3:0][3:0] moved_count;              // existing count plus 1 to 4, at most 8
  logic [3:0]      next_count;

  assign existing_count = start ? 4'd0 : entry_count;

  always_comb begin
    case (fresh)
      4'b0000:                                                 fresh_total = 5'b00001;
      4'b0001, 4'b0010, 4'b0100, 4'b1000:                      fresh_total = 5'b00010;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100:    fresh_total = 5'b00100;
      4'b1111:                                                 fresh_total = 5'b10000;
      default:                                                 fresh_total = 5'b01000;
    endcase
    for (int step = 0; step < 4; step++) begin
      moved_count[step] = existing_count + 4'(step + 1);
      if (moved_count[step] > 4'd8) begin
        moved_count[step] = 4'd8;
      end
    end
    next_count = fresh_total[0] ? existing_count : 4'd0;
    next_filled = existing;
    for (int step = 0; step < 4; step++) begin
      next_count = next_count | (fresh_total[step + 1] ? moved_count[step] : 4'd0);
      if ((fresh_total >> (step + 1)) != 5'b00000) begin
        next_filled = next_filled | free_shifted[step];
      end
    end
  end

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (merge || pending),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entry_mv <= next_mv;
    weight_half <= next_weight;
  end

  for (genvar index = 0; index < 8; index++) begin : g_weight
    assign entry_weight[index] = {weight_half[index], 1'b0};
  end

  // FOUND FLAGS, NEAREST SECTION AND CONTEXTS

  logic found_above;
  logic found_left;
  logic newmv_seen;
  logic next_above;
  logic next_left;
  logic nearest_pending;                     // the top-right group merged in the last cycle

  assign next_above = !start && found_above || spatial_above;
  assign next_left = !start && found_left || spatial_left;

  // The first sample decides the zero-MV context only when it is valid.
  logic [3:0] first_valid;
  logic       first_far;
  mv_t        sample;

  always_comb begin
    first_valid = temporal_first & temporal_slot_valid & {4{temporal_valid}};
    first_far = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      sample = candidate_mv[slot];
      if (first_valid[slot]) begin
        first_far = sample.row >= 16 || sample.row <= -16 || sample.col >= 16 || sample.col <= -16;
      end
    end
  end

  // The nearest section is taken from the registered stack a cycle after its last group, off the merge path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 8'h00;
      entry_count <= 4'd0;
      nearest_count <= 4'd0;
      numnew_nonzero <= 1'b0;
      close_matches <= 2'd0;
      total_matches <= 2'd0;
      zero_ctx <= 1'b0;
      found_above <= 1'b0;
      found_left <= 1'b0;
      newmv_seen <= 1'b0;
      nearest_pending <= 1'b0;
      pending_hits <= '0;
    end else begin
      pending_hits <= next_pending;
      nearest_pending <= nearest_last;
      if (merge) begin
        filled <= next_filled;
        entry_count <= next_count;
        found_above <= next_above;
        found_left <= next_left;
        newmv_seen <= !start && newmv_seen || spatial_newmv;
        total_matches <= {1'b0, next_above} + {1'b0, next_left};
      end
      if (nearest_pending) begin
        nearest_count <= entry_count;
        numnew_nonzero <= newmv_seen;
        close_matches <= {1'b0, found_above} + {1'b0, found_left};
      end
      if (|first_valid) begin
        zero_ctx <= first_far;
      end else if (start) begin
        zero_ctx <= use_temporal;
      end
    end
  end

endmodule
