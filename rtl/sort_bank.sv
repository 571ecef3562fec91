// One bank of the sorted buffer, loaded through its own clock gate.
module sort_bank #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out_n        // inverted
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [WIDTH-1:0] data;

  // The kit's flops have only an inverted output. The bank hands that output on as it is and the
  // reader's multiplexer takes the inversion, which saves an inverter on every bit.
  always_ff @(posedge gated_clk) begin
    data <= data_in;
  end

  assign data_out_n = ~data;

endmodule
