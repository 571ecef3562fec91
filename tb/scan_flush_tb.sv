// Scan flush of an mvref netlist: a random pattern through all nine chains at once.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam int MAX_STEPS = 16384;
  localparam int EXTRA_STEPS = 256;
  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.7; // the tester clocks are not aligned

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_desc_ready;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [383:0] out_data;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  mvref dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_desc_ready (in_desc_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // PATTERN AND RESULTS
  int unsigned length [CHAINS];
  bit          pattern [CHAINS][MAX_STEPS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  string       lengths;
  int          lengths_read;
  int unsigned seed;
  int unsigned state;

  // The chain's stages all invert, so a bit leaves inverted when the length is odd.
  function automatic bit expected(int chain, int step);
    return pattern[chain][step - length[chain] + 1] ^ length[chain][0];
  endfunction

  task automatic shift(input bit apb_side);
    int unsigned first;
    int unsigned last;
    int unsigned steps;

    first = apb_side ? CLK_CHAINS : 0;
    last = apb_side ? CHAINS - 1 : CLK_CHAINS - 1;
    steps = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] + EXTRA_STEPS > steps)
        steps = length[chain] + EXTRA_STEPS;
    end

    if (apb_side)
      @(negedge pclk);
    else
      @(negedge clk);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = pattern[chain][0];

    // Step k ends with the k-th rising edge. The bit shifted in on edge j leaves the chain's
    // last stage after edge j + length - 1.
    for (int step = 0; step < steps; step++) begin
      if (apb_side)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        if (step + 1 >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected(chain, step))
            mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][step + 1];
      end
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("lengths=%s", lengths))
      lengths = "";
    lengths_read = $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                           length[3], length[4], length[5], length[6], length[7], length[8]);
    if (lengths_read != CHAINS) begin
      $display("ERROR: +lengths must give %0d chain lengths, got '%s'", CHAINS, lengths);
      $display("RESULT FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] + EXTRA_STEPS >= MAX_STEPS) begin
        $display("ERROR: chain %0d length %0d is outside 1 to %0d", chain, length[chain],
                 MAX_STEPS - EXTRA_STEPS - 1);
        $display("RESULT FAIL");
        $finish;
      end
    end

    // Xorshift, so that every simulator draws the same pattern from a seed.
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed == 0 ? 1 : seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < MAX_STEPS; step++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][step] = state[31];
      end
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    repeat (4) @(posedge clk);
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    @(posedge pclk);
    #1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d %s", chain,
               length[chain], compared[chain], mismatches[chain], unknown[chain],
               compared[chain] >= EXTRA_STEPS && mismatches[chain] == 0 && unknown[chain] == 0 ?
               "PASS" : "FAIL");
    end
    $display("RESULT DONE");
    $finish;
  end

endmodule
