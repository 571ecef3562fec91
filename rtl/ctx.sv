// Superblock context: current superblock records, neighbor windows and the above store sequencing.
module ctx
  import mvref_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [6:0]        tile_cols,

  input  logic              wb_valid,
  input  logic [5:0]        wb_x8,
  input  logic [11:0]       wb_y8,
  input  logic [1:0]        wb_width,
  input  logic [1:0]        wb_height,
  input  record_t           wb_record,

  input  logic              sb_start_valid,
  input  logic [5:0]        sb_x8,
  input  logic [11:0]       sb_y8,
  output logic              window_ready,
  output logic              sb_start_ready,

  input  logic [9:0]        row_read_select,   // rows -3 to 6, one-hot
  input  logic [7:0]        row_read_shift,    // block column x, one-hot
  input  logic [7:0]        row_end_select,    // column x + w (1 to 8), one-hot
  output record_t [8:0]     row_read_data,     // columns x - 1 to x + 7
  output record_t           row_end_data,
  input  logic [9:0]        col_read_select,   // columns -3 to 6, one-hot
  input  logic [7:0]        col_read_shift,    // block row y, one-hot
  output record_t [7:0]     col_read_data,     // rows y to y + 7

  output logic [1:0]        above_ce,
  output logic [1:0]        above_we,
  output logic [1:0][7:0]   above_addr,
  output logic [1:0][63:0]  above_wdata,
  input  logic [1:0][63:0]  above_rdata
);

  // Bits 63:62 of a record are always zero and are not stored.
  typedef logic [61:0] cell_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WRITE,
    ENGINE_FETCH
  } engine_t;

  localparam logic [3:0] WRITE_LAST = 4'd11;
  localparam logic [3:0] FETCH_TOP_RIGHT = 4'd12;
  localparam logic [3:0] FETCH_LAST = 4'd13;

  cell_t superblock [8][8];         // [row][column] of the current superblock
  cell_t [23:0] left_window;        // [row * 3 + column + 3]
  cell_t above_window [3][8];       // [row select][column], row select 0 is row -1
  cell_t above_window_n [3][8];     // inverted
  cell_t corner;                    // (-1, -1)
  cell_t fetched_corner;            // row -1, column 7 of the window fetched before the prefetch buffer's
  cell_t top_right;                 // (-1, 8)
  cell_t top_right_n;               // inverted
  cell_t prefetch [3][8];
  cell_t prefetch_top_right;
  cell_t write_buffer [3][8];       // rows 7, 6, 5 of the last superblock

  logic       current_valid;
  logic [2:0] current_column;       // superblock column in the tile
  logic [8:0] current_row;          // superblock row in the frame
  logic       window_ready_q;
  logic       write_pending;
  logic [2:0] write_column;
  logic       prefetch_valid;
  logic [2:0] prefetch_column;
  logic [8:0] prefetch_row;
  logic       fetch_stale;          // the running fetch started before a restart of the tile
  engine_t    engine_state;
  logic [3:0] engine_step;
  logic [2:0] fetch_column;
  logic [8:0] fetch_row;

  // WRITE-BACKS

  logic [63:0] cell_write;                  // bit 8 * row + column

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        cell_write[8 * row + column] = wb_valid
                               && (3'(row) >> wb_height) == (wb_y8[2:0] >> wb_height)
                               && (3'(column) >> wb_width) == (wb_x8[2:0] >> wb_width);
      end
    end
  end

  // Every cell is a record register behind its own clock gate.
  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic  cell_clock;
      cell_t stored;

      clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (cell_write[8 * row + column]),
        .test_enable (test_enable),
        .gated_clk   (cell_clock)
      );

      always_ff @(posedge cell_clock) begin
        stored <= wb_record[61:0];
      end

      assign superblock[row][column] = stored;
    end
  end

  // SUPERBLOCK START

  logic [2:0] start_column;
  logic [8:0] start_row;
  logic       activate_at_start;
  logic       activate_later;
  logic       activate;
  logic       restart;

  assign start_column = sb_x8[5:3];
  assign start_row = sb_y8[11:3];

  // No window of row 0 is ever fetched, so a window held or being fetched at a start in row 0 belongs to
  // an earlier frame or tile and is dropped.
  assign restart = sb_start_valid && start_row == 9'd0;

  assign activate_at_start = sb_start_valid
                          && start_row != 9'd0
                          && prefetch_valid
                          && prefetch_column == start_column
                          && prefetch_row == start_row;
  assign activate_later = !sb_start_valid
                       && current_valid
                       && !window_ready_q
                       && prefetch_valid
                       && prefetch_column == current_column
                       && prefetch_row == current_row;
  assign activate = activate_at_start || activate_later;

  logic start_clock;
  logic activate_clock;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (sb_start_valid),
    .test_enable (test_enable),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 3; column++) begin
        left_window[row * 3 + column] <= superblock[row][column + 5];
      end
    end
    for (int select = 0; select < 3; select++) begin
      for (int column = 0; column < 8; column++) begin
        write_buffer[select][column] <= superblock[7 - select][column];
      end
    end
  end

  clock_gate u_activate_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_enable),
    .gated_clk   (activate_clock)
  );

  // The kit's flops have only an inverted output. The active window is held inverted, so that it
  // takes the prefetch flops' output as it is and its own flop output drives the read
  // multiplexers, without an inverter on either side.
  always_ff @(posedge activate_clock) begin
    for (int select = 0; select < 3; select++) begin
      for (int column = 0; column < 8; column++) begin
        above_window_n[select][column] <= ~prefetch[select][column];
      end
    end
    top_right_n <= ~prefetch_top_right;
    corner <= fetched_corner;
  end

  always_comb begin
    for (int select = 0; select < 3; select++) begin
      for (int column = 0; column < 8; column++) begin
        above_window[select][column] = ~above_window_n[select][column];
      end
    end
  end

  assign top_right = ~top_right_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_column <= 3'd0;
      current_row <= 9'd0;
      window_ready_q <= 1'b0;
    end else if (sb_start_valid) begin
      current_valid <= 1'b1;
      current_column <= start_column;
      current_row <= start_row;
      window_ready_q <= start_row == 9'd0 || activate_at_start;
    end else if (activate_later) begin
      window_ready_q <= 1'b1;
    end
  end

  assign window_ready = window_ready_q;
  assign sb_start_ready = !write_pending;

  // ABOVE STORE SEQUENCING

  logic [3:0] next_column_start;
  logic       next_in_row;
  logic [2:0] next_column;
  logic [8:0] next_row;
  logic       next_allowed;
  logic       need_current;
  logic       need_next;

  assign next_column_start = {1'b0, current_column} + 4'd1;
  assign next_in_row = {1'b0, next_column_start, 3'b000} < {1'b0, tile_cols};
  assign next_column = next_in_row ? current_column + 3'd1 : 3'd0;
  assign next_row = next_in_row ? current_row : current_row + 9'd1;

  // A new superblock row's window needs the first two superblocks above it written back.
  assign next_allowed = next_row != 9'd0 && (next_in_row || current_column >= 3'd2);

  assign need_current = current_valid
                     && !window_ready_q
                     && !(prefetch_valid && prefetch_column == current_column && prefetch_row == current_row);
  assign need_next = current_valid
                  && window_ready_q
                  && next_allowed
                  && !(prefetch_valid && prefetch_column == next_column && prefetch_row == next_row);

  // The corner of a window is row -1 of the left window's column 7, which the above store has already lost
  // to the left superblock's write-back. Because windows are fetched in raster order, it is kept from the
  // prefetch buffer when the next fetch starts. This also covers a superblock that ended before its window
  // was activated.
  logic fetch_start;
  logic corner_clock;

  assign fetch_start = engine_state == ENGINE_IDLE && !write_pending && (need_current || need_next);

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (test_enable),
    .gated_clk   (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    fetched_corner <= prefetch[0][7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_step <= 4'd0;
      write_pending <= 1'b0;
      write_column <= 3'd0;
      prefetch_valid <= 1'b0;
      prefetch_column <= 3'd0;
      prefetch_row <= 9'd0;
      fetch_stale <= 1'b0;
      fetch_column <= 3'd0;
      fetch_row <= 9'd0;
    end else begin
      if (sb_start_valid) begin
        write_pending <= current_valid;
        write_column <= current_column;
      end
      if (restart) begin
        prefetch_valid <= 1'b0;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          engine_step <= 4'd0;
          fetch_stale <= restart;
          if (write_pending) begin
            engine_state <= ENGINE_WRITE;
          end else if (need_current) begin
            engine_state <= ENGINE_FETCH;
            fetch_column <= current_column;
            fetch_row <= current_row;
            prefetch_valid <= 1'b0;
          end else if (need_next) begin
            engine_state <= ENGINE_FETCH;
            fetch_column <= next_column;
            fetch_row <= next_row;
            prefetch_valid <= 1'b0;
          end
        end
        ENGINE_WRITE: begin
          engine_step <= engine_step + 4'd1;
          if (engine_step == WRITE_LAST) begin
            engine_state <= ENGINE_IDLE;
            write_pending <= 1'b0;
          end
        end
        ENGINE_FETCH: begin
          engine_step <= engine_step + 4'd1;
          if (restart) begin
            fetch_stale <= 1'b1;
          end
          if (engine_step == FETCH_LAST) begin
            engine_state <= ENGINE_IDLE;
            prefetch_valid <= !fetch_stale && !restart;
            prefetch_column <= fetch_column;
            prefetch_row <= fetch_row;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Step s moves row select s / 4 and columns 2 (s % 4) and 2 (s % 4) + 1, even column in SRAM 0.
  logic [1:0] step_select;
  logic [1:0] step_pair;

  assign step_select = engine_step[3:2];
  assign step_pair = engine_step[1:0];

  always_comb begin
    above_ce = 2'b00;
    above_we = 2'b00;
    above_addr[0] = {1'b0, step_select, fetch_column, step_pair};
    above_addr[1] = {1'b0, step_select, fetch_column, step_pair};
    above_wdata[0] = {2'b00, write_buffer[step_select][{step_pair, 1'b0}]};
    above_wdata[1] = {2'b00, write_buffer[step_select][{step_pair, 1'b1}]};
    if (engine_state == ENGINE_WRITE) begin
      above_ce = 2'b11;
      above_we = 2'b11;
      above_addr[0] = {1'b0, step_select, write_column, step_pair};
      above_addr[1] = {1'b0, step_select, write_column, step_pair};
    end else if (engine_state == ENGINE_FETCH && engine_step < FETCH_TOP_RIGHT) begin
      above_ce = 2'b11;
    end else if (engine_state == ENGINE_FETCH && engine_step == FETCH_TOP_RIGHT) begin
      above_ce = 2'b01;
      above_addr[0] = {1'b0, 2'd0, fetch_column + 3'd1, 2'd0};
    end
  end

  // Read data of step s is taken at the end of step s + 1, one clock gate per step.
  for (genvar step = 1; step <= 13; step++) begin : g_capture
    logic capture_clock;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (engine_state == ENGINE_FETCH && engine_step == 4'(step)),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    if (step == 13) begin : g_top_right
      cell_t stored;

      always_ff @(posedge capture_clock) begin
        stored <= above_rdata[0][61:0];
      end

      assign prefetch_top_right = stored;
    end else begin : g_pair
      cell_t even_stored;
      cell_t odd_stored;

      always_ff @(posedge capture_clock) begin
        even_stored <= above_rdata[0][61:0];
        odd_stored <= above_rdata[1][61:0];
      end

      assign prefetch[(step - 1) / 4][2 * ((step - 1) % 4)] = even_stored;
      assign prefetch[(step - 1) / 4][2 * ((step - 1) % 4) + 1] = odd_stored;
    end
  end

  // ROW READ PORT

  // The selects are one-hot, so every multiplexer is a flat AND-OR.
  cell_t [9:0] row_cells;   // columns -1 to 8 of the selected row

  always_comb begin
    row_cells = '0;
    for (int select = 0; select < 3; select++) begin
      for (int column = 0; column < 8; column++) begin
        row_cells[column + 1] = row_cells[column + 1] | (row_read_select[select] ? above_window[2 - select][column] : '0);
      end
    end
    row_cells[0] = row_read_select[2] ? corner : '0;
    row_cells[9] = row_read_select[2] ? top_right : '0;
    for (int row = 0; row < 7; row++) begin
      row_cells[0] = row_cells[0] | (row_read_select[row + 3] ? left_window[row * 3 + 2] : '0);
      for (int column = 0; column < 8; column++) begin
        row_cells[column + 1] = row_cells[column + 1] | (row_read_select[row + 3] ? superblock[row][column] : '0);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      row_read_data[index] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (shift + index <= 9) begin
          row_read_data[index] = row_read_data[index] | (row_read_shift[shift] ? {2'b00, row_cells[shift + index]} : '0);
        end
      end
    end
    row_end_data = '0;
    for (int column = 1; column <= 8; column++) begin
      row_end_data = row_end_data | (row_end_select[column - 1] ? {2'b00, row_cells[column + 1]} : '0);
    end
  end

  // COLUMN READ PORT

  cell_t [7:0] column_cells;   // rows 0 to 7 of the selected column

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      column_cells[row] = '0;
      for (int select = 0; select < 3; select++) begin
        column_cells[row] = column_cells[row] | (col_read_select[select] ? left_window[row * 3 + select] : '0);
      end
      for (int column = 0; column < 7; column++) begin
        column_cells[row] = column_cells[row] | (col_read_select[column + 3] ? superblock[row][column] : '0);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      col_read_data[index] = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (shift + index <= 7) begin
          col_read_data[index] = col_read_data[index] | (col_read_shift[shift] ? {2'b00, column_cells[shift + index]} : '0);
        end
      end
    end
  end

endmodule
