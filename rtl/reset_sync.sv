// Reset synchronizer with asynchronous assertion and two-edge release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic port_rst_n
);

  logic stage1;
  logic stage2;
  logic port_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The handshake outputs take their reset from a copy of the last stage, because the buffer tree
  // of the core's reset is too slow for the output budget. Both release on the same edge.
  (* keep *) always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      port_stage <= 1'b0;
    end else begin
      port_stage <= stage1;
    end
  end

  assign rst_out_n = stage2;
  assign port_rst_n = port_stage;

endmodule
