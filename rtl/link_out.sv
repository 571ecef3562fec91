// Output link: cost rounding, list assembly and the output register.
module link_out
  import mvref_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,       // the same reset, for out_valid alone

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [383:0]          out_data,

  input  logic [3:0][2:0][30:0] lane_rows,
  input  logic [3:0]            lane_force,
  input  mv_t [3:0]             lane_mv,
  input  logic                  hold_load,
  input  logic                  list_load,
  output logic                  output_busy
);

  // COSTS

  // The lanes deliver lambda * rate + 2048 as three rows. The cost is that sum shifted down by 12
  // and saturated at 0xFFFE.
  logic [3:0][47:0] lane_result;

  for (genvar lane = 0; lane < 4; lane++) begin : g_cost
    logic [30:0] first;
    logic [30:0] second;
    logic [30:0] third;
    logic [30:0] total;
    logic [15:0] cost;

    always_comb begin
      first = lane_rows[lane][0];
      second = lane_rows[lane][1];
      third = lane_rows[lane][2];
      total = (first ^ second ^ third) + (((first & second) | (first & third) | (second & third)) << 1);
      if (lane_force[lane]) begin
        cost = 16'hFFFF;
      end else if (total[30:28] != 3'b000 || total[27:12] == 16'hFFFF) begin
        cost = 16'hFFFE;
      end else begin
        cost = total[27:12];
      end
      lane_result[lane] = {cost, 16'(lane_mv[lane].col), 16'(lane_mv[lane].row)};
    end
  end

  // OUTPUT REGISTER

  // Entries 0 to 3 leave the lanes a cycle before entries 4 to 7 and wait here.
  logic [191:0] first_half;
  logic         valid;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      first_half <= lane_result;
    end
    if (list_load) begin
      out_data <= {lane_result, first_half};
    end
  end

  // out_ready reaches only the valid flop, so the data register never depends on the port in
  // the same cycle, and out_valid is low for at least a cycle after each taken list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= list_load || (valid && !out_ready);
    end
  end

  assign out_valid = valid && port_rst_n;
  assign output_busy = valid;

endmodule
