// Scan shift through every chain of a netlist, against the lengths and polarities traced from it.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam real PERIOD_NS = 10.0;     // 100 MHz on both clocks in shift mode
  localparam int PATTERN_BITS = 96;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // The fabric clock runs at the same rate with its own phase, as the two are unrelated
  initial begin
    #(PERIOD_NS * 0.3);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  silvereye_hsr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .rast_valid    (1'b0),
    .rast_ready    (),
    .rast_depth    ('0),
    .rast_mask     ('0),
    .rast_tag      ('0),
    .rast_addr     ('0),
    .rast_last     (1'b0),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     ('0),
    .wave_valid    (),
    .wave_data     (),
    .wave_credit   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $display("BENCH FAIL chain %0d has no expected length and polarity", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // Each chain is first flushed with zeros for longer than the longest chain, so that its
  // output is known. A marker bit and a pseudo-random pattern then follow, and every output
  // bit is compared with the input bit from exactly length[chain] shifts before.
  int errors [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain == FABRIC_CHAIN) ? hclk : clk;

    initial begin : shift
      bit pattern [PATTERN_BITS];
      bit history [$];
      logic observed;
      bit expected;
      int flush;
      int shifts;
      logic [15:0] lfsr;

      errors[chain] = 0;
      lfsr = 16'hACE1 ^ chain;
      pattern[0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[bit_index] = lfsr[0];
      end

      #1;
      flush = longest + 16;
      shifts = length[chain] + PATTERN_BITS + 8;
      for (int step = 0; step < flush + shifts; step++) begin
        @(negedge chain_clock);
        if (step >= flush) begin
          observed = scan_out[chain];
          expected = (history.size() >= length[chain] ? history[history.size() - length[chain]] : 1'b0) ^ invert[chain];
          if (observed !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, step - flush, observed, expected);
            errors[chain]++;
          end
        end
        if (step < flush)
          scan_in[chain] = 1'b0;
        else
          scan_in[chain] = (step - flush < PATTERN_BITS) ? pattern[step - flush] : 1'b0;
        if (step >= flush) history.push_back(scan_in[chain]);
      end
      done[chain] = 1'b1;
    end
  end

  // RESULT
  initial begin
    int failed;
    int timeout_ns;
    wait (longest > 0);
    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) wait (done[chain]);
      end
      begin
        timeout_ns = int'((2 * longest + 2 * PATTERN_BITS + 100) * PERIOD_NS * 1.5);
        #(timeout_ns * 1ns);
        $display("BENCH FAIL watchdog after %0d ns", timeout_ns);
        $fatal(1);
      end
    join_any
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", errors[chain]);
      if (errors[chain]) failed++;
    end
    if (failed) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
