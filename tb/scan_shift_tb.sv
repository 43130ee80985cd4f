// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pseudo-random stream through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------- constants
  localparam int    CHAINS     = 16;
  localparam int    CAL_CHAIN  = 15;
  localparam real   CORE_HALF  = 5.0;
  localparam real   CAL_HALF   = 5.0;
  localparam real   CAL_OFFSET = 2.0;

  // ---------------------------------------------------------------- ports
  logic         core_clk = 1'b0;
  logic         cal_clk = 1'b0;
  wire  [15:0]  scan_in;
  wire  [15:0]  scan_out;

  precoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cal_clk        (cal_clk),
    .cal_rst_n      (1'b1),
    .layer_tdata    (32'd0),
    .layer_tuser    (1'b0),
    .layer_tlast    (1'b0),
    .layer_tvalid   (1'b0),
    .layer_tready   (),
    .weight_tdata   (64'd0),
    .weight_tlast   (1'b0),
    .weight_tvalid  (1'b0),
    .weight_tready  (),
    .capture_tdata  (64'd0),
    .capture_tlast  (1'b0),
    .capture_tvalid (1'b0),
    .capture_tready (),
    .antenna_tdata  (),
    .antenna_tuser  (),
    .antenna_tlast  (),
    .antenna_tvalid (),
    .antenna_tready (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  // Both clocks shift at 100 MHz. The cal_clk edges trail the core_clk edges
  // by 2 ns, so a flop of the other clock on a chain makes the data skip one
  // stage and the chain fails as one flop short.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CAL_OFFSET);
    forever #(CAL_HALF) cal_clk = ~cal_clk;
  end

  // ---------------------------------------------------------------- settings
  int length [CHAINS];
  int invert [CHAINS];
  int bits;
  int seed;
  int value;

  initial begin
    if (!$value$plusargs("bits=%d", bits))
      bits = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      invert[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
    end
  end

  // ---------------------------------------------------------------- chains
  // Each chain sends a 31-bit LFSR stream into scan_in on the falling edge and
  // reads scan_out on the next falling edge. A second copy of the LFSR starts
  // once the chain is full, so it gives the bit expected at scan_out.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  bit finished   [CHAINS];
  int done;

  initial done = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire        clock = (chain == CAL_CHAIN) ? cal_clk : core_clk;
    logic        scan_bit;
    logic [30:0] send;
    logic [30:0] expect_bits;
    int          edges;
    logic        expected;

    // The seed is read after the settings block has run.
    initial begin
      #0.1;
      send = 31'h1 + 31'(seed) * 31'd7919 + 31'(chain) * 31'd104729;
      expect_bits = send;
      edges = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      finished[chain] = 1'b0;
      scan_bit = send[30];
    end

    assign scan_in[chain] = scan_bit;

    always @(negedge clock) begin
      if (!finished[chain] && length[chain] > 0) begin
        edges = edges + 1;

        // check
        if (edges >= length[chain]) begin
          expected = expect_bits[30] ^ invert[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain] = unknowns[chain] + 1;
            if (unknowns[chain] <= 3)
              $display("chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], edges);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("chain %0d: scan_out %b, expected %b after %0d shifts", chain,
                       scan_out[chain], expected, edges);
          end
          checked[chain] = checked[chain] + 1;
          expect_bits = {expect_bits[29:0], expect_bits[30] ^ expect_bits[27]};
          if (checked[chain] == bits) begin
            finished[chain] = 1'b1;
            done = done + 1;
          end
        end

        // send
        send = {send[29:0], send[30] ^ send[27]};
        scan_bit = send[30];
      end
    end
  end

  // ---------------------------------------------------------------- result
  int failures;
  int longest;

  initial begin
    #1;
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0 || invert[chain] < 0) begin
        $display("chain %0d: no length or inversion given", chain);
        failures = failures + 1;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (failures == 0)
      wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && invert[chain] >= 0) begin
        $display("chain %2d  %5d flops  %s  %4d bits checked  %4d mismatches  %4d unknown",
                 chain, length[chain], invert[chain] ? "inverting    " : "non-inverting",
                 checked[chain], mismatches[chain], unknowns[chain]);
        if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != bits)
          failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each, longest chain %0d flops",
               CHAINS, bits, longest);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
