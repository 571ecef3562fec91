// Input link registers, beat decoding, descriptor admission and the in-order beat queue.
module link_in
  import mvref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,     // the same reset, for the ready outputs alone
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         in_desc_ready,

  input  logic         config_valid,
  input  logic         commit_hold,
  input  logic         window_ready,
  input  logic         sb_start_ready,
  input  logic         bank_free,
  output logic         front_busy,

  output logic         desc_valid,
  output logic [5:0]   desc_x8,
  output logic [11:0]  desc_y8,
  output logic [1:0]   desc_width,
  output logic [1:0]   desc_height,
  output logic         desc_top_right,

  output logic [9:0]   row_read_select,
  output logic [7:0]   row_read_shift,
  output logic [7:0]   row_end_select,
  output logic [9:0]   col_read_select,
  output logic [7:0]   col_read_shift,

  output logic         wb_valid,
  output logic [5:0]   wb_x8,
  output logic [11:0]  wb_y8,
  output logic [1:0]   wb_width,
  output logic [1:0]   wb_height,
  output record_t      wb_record,

  output logic         sb_start_valid,
  output logic [5:0]   sb_x8,
  output logic [11:0]  sb_y8,

  output logic         load_valid,
  output logic [123:0] load_entries,
  input  logic         load_ready,

  output logic         swap_valid,
  input  logic         swap_ready
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] QUEUED_WRITEBACK = 2'd0;
  localparam logic [1:0] QUEUED_LOAD      = 2'd1;
  localparam logic [1:0] QUEUED_SWAP      = 2'd2;
  localparam logic [1:0] QUEUED_SB_START  = 2'd3;

  // PORT DECODE

  logic       in_ready_q;
  logic       in_desc_ready_q;
  logic [3:0] port_kind;
  logic       port_descriptor;
  logic       port_other;
  logic       port_ordered;

  assign port_kind = in_data[127:124];
  assign port_descriptor = in_valid && in_desc_ready_q && port_kind == KIND_DESCRIPTOR;
  assign port_other = in_valid && in_ready_q && port_kind != KIND_DESCRIPTOR;
  assign port_ordered = port_other && (port_kind == KIND_WRITEBACK || port_kind == KIND_SWAP || port_kind == KIND_SB_START);

  // PORT REGISTERS

  logic         beat_descriptor_q;   // descriptor taken at the last edge
  logic         beat_other_q;        // other beat taken at the last edge
  logic [127:0] beat_q;

  always_ff @(posedge clk) begin
    beat_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_descriptor_q <= 1'b0;
      beat_other_q <= 1'b0;
    end else begin
      beat_descriptor_q <= port_descriptor;
      beat_other_q <= port_other;
    end
  end

  // BEAT DECODE

  logic [3:0] beat_kind;
  logic       push;
  logic [1:0] push_type;
  logic       push_ordered;

  assign beat_kind = beat_q[127:124];

  always_comb begin
    push = beat_other_q;
    push_type = QUEUED_WRITEBACK;
    case (beat_kind)
      KIND_WRITEBACK: push_type = QUEUED_WRITEBACK;
      KIND_LOAD:      push_type = QUEUED_LOAD;
      KIND_SWAP:      push_type = QUEUED_SWAP;
      KIND_SB_START:  push_type = QUEUED_SB_START;
      default:        push = 1'b0;
    endcase
  end

  assign push_ordered = push && push_type != QUEUED_LOAD;

  // DESCRIPTOR

  // Every reader of these fields qualifies them with desc_valid, so they come straight from the port register.
  assign desc_valid = beat_descriptor_q;
  assign desc_x8 = beat_q[69:64];
  assign desc_y8 = beat_q[81:70];
  assign desc_height = beat_q[83:82];
  assign desc_width = beat_q[85:84];
  assign desc_top_right = beat_q[86];

  // Age is 2 in a descriptor's cycle 2 and saturates at 31, the value reset loads.
  logic [4:0] descriptor_age;
  logic       descriptor_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_age <= 5'd31;
    end else if (beat_descriptor_q) begin
      descriptor_age <= 5'd2;
    end else if (descriptor_age != 5'd31) begin
      descriptor_age <= descriptor_age + 5'd1;
    end
  end

  assign descriptor_early = beat_descriptor_q || descriptor_age == 5'd2 || descriptor_age == 5'd3;
  assign front_busy = beat_descriptor_q || descriptor_age <= 5'd17;

  // CONTEXT READ SELECTS

  // A descriptor reads rows -1, -3 and -5 and columns -1, -3 and -5 of its block in cycles 1 to 3. The
  // selects are decoded one-hot from every beat at the port and step outwards in cycles 1 and 2, so the
  // context multiplexers are driven from flops.
  logic [7:0] beat_x_one_hot;
  logic [7:0] beat_y_one_hot;
  logic [7:0] beat_end_one_hot;              // column x + w, 1 to 8
  logic [4:0] beat_end_column;
  logic       read_step;

  assign beat_x_one_hot = 8'd1 << in_data[66:64];
  assign beat_y_one_hot = 8'd1 << in_data[72:70];
  assign beat_end_column = {2'b00, in_data[66:64]} + (5'd1 << in_data[85:84]);

  always_comb begin
    for (int column = 1; column <= 8; column++) begin
      beat_end_one_hot[column - 1] = beat_end_column == 5'(column);
    end
  end

  assign read_step = beat_descriptor_q || descriptor_age == 5'd2;

  always_ff @(posedge clk) begin
    row_end_select <= beat_end_one_hot;
    if (read_step) begin
      row_read_select <= row_read_select >> 1;
      col_read_select <= col_read_select >> 1;
    end else begin
      row_read_select <= {beat_y_one_hot, 2'b00};
      row_read_shift <= beat_x_one_hot;
      col_read_select <= {beat_x_one_hot, 2'b00};
      col_read_shift <= beat_y_one_hot;
    end
  end

  // QUEUE

  logic [1:0]   queue_type [QUEUE_DEPTH];
  logic [123:0] queue_payload [QUEUE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic [2:0]   ordered_count;   // write-backs, swaps and superblock starts queued
  logic [1:0]   head_type;
  logic [123:0] head_payload;
  logic         head_valid;
  logic         pop;
  logic         pop_ordered;
  logic [2:0]   queue_count_next;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [1:0]   stored_type;
    logic [123:0] stored_payload;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_type <= push_type;
      stored_payload <= beat_q[123:0];
    end

    assign queue_type[entry] = stored_type;
    assign queue_payload[entry] = stored_payload;
  end

  assign head_valid = queue_count != 3'd0;
  assign head_type = queue_type[read_pointer];
  assign head_payload = queue_payload[read_pointer];

  // Write-backs and superblock starts wait while a descriptor reads the context (cycles 1 to 3).
  assign wb_valid = head_valid && head_type == QUEUED_WRITEBACK && !descriptor_early;
  assign sb_start_valid = head_valid && head_type == QUEUED_SB_START && !descriptor_early && sb_start_ready;
  assign load_valid = head_valid && head_type == QUEUED_LOAD;
  assign swap_valid = head_valid && head_type == QUEUED_SWAP;

  assign pop = wb_valid || sb_start_valid || (load_valid && load_ready) || (swap_valid && swap_ready);
  assign pop_ordered = pop && head_type != QUEUED_LOAD;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      ordered_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      ordered_count <= ordered_count + 3'(push_ordered) - 3'(pop_ordered);
    end
  end

  assign wb_x8 = head_payload[69:64];
  assign wb_y8 = head_payload[81:70];
  assign wb_height = head_payload[83:82];
  assign wb_width = head_payload[85:84];
  assign wb_record = {2'b00, head_payload[83:82], head_payload[85:84], head_payload[57:0]};
  assign sb_x8 = head_payload[69:64];
  assign sb_y8 = head_payload[81:70];
  assign load_entries = head_payload;

  // READIES

  // Room is kept for two more beats, the one taken at this edge and the next.
  logic in_ready_next;
  logic in_desc_ready_next;

  assign in_ready_next = 4'(queue_count_next) + 4'(in_ready_q) <= 4'(QUEUE_DEPTH - 1);

  // Every earlier write-back, swap and superblock start must have taken effect before a descriptor's cycle 1.
  assign in_desc_ready_next = config_valid
                           && !commit_hold
                           && window_ready
                           && bank_free
                           && !beat_descriptor_q
                           && descriptor_age >= 5'd13
                           && !port_descriptor
                           && ordered_count == 3'd0
                           && !push_ordered
                           && !port_ordered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      in_desc_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      in_desc_ready_q <= in_desc_ready_next;
    end
  end

  assign in_ready = in_ready_q && port_rst_n;
  assign in_desc_ready = in_desc_ready_q && port_rst_n;

endmodule
