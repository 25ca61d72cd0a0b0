// ============================================================================
// scan_flush_tb.sv
// Pattern shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS     = 80;
  localparam int EXTRA_BITS = 128;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  int                  length    [CHAINS];
  bit                  inverting [CHAINS];
  string               domain    [CHAINS];
  int                  mismatches[CHAINS];
  int                  first_bad [CHAINS];

  // Both clocks at the shift period
  always #5 clock = ~clock;

  // ==========================================================================
  // Design, shift mode
  // ==========================================================================

  mistelbach_ni dut (
    .clk            (clock),
    .hclk           (clock),
    .rst_n          (1'b1),
    .hresetn        (1'b1),
    .pl0_rx_valid   (1'b0),
    .pl0_rx_vc      (1'b0),
    .pl0_rx_flit    ('0),
    .pl0_tx_credit  ('0),
    .pl1_rx_valid   (1'b0),
    .pl1_rx_vc      (1'b0),
    .pl1_rx_flit    ('0),
    .pl1_tx_credit  ('0),
    .pl2_rx_valid   (1'b0),
    .pl2_rx_vc      (1'b0),
    .pl2_rx_flit    ('0),
    .pl2_tx_credit  ('0),
    .pl3_rx_valid   (1'b0),
    .pl3_rx_vc      (1'b0),
    .pl3_rx_flit    ('0),
    .pl3_tx_credit  ('0),
    .st_valid       (1'b0),
    .st_data        ('0),
    .st_ecc         ('0),
    .st_header      ('0),
    .sp0_ready      (1'b0),
    .sp1_ready      (1'b0),
    .sp2_ready      (1'b0),
    .sp3_ready      (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Bit n of a chain's pattern, different for every chain
  function automatic bit pattern(int chain, int n);
    logic [31:0] mix;
    mix = (chain + 1) * 32'h9E3779B9 ^ n * 32'h85EBCA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[16];
  endfunction

  // ==========================================================================
  // Chain table
  // ==========================================================================

  task automatic read_table();
    string  path;
    int     file;
    int     chain;
    int     fields;
    int     count;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan flush: no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan flush: cannot open %s", path);
    count = 0;
    while (!$feof(file)) begin
      string clock_name;
      int    len;
      int    parity;
      fields = $fscanf(file, "%d %d %d %s\n", chain, len, parity, clock_name);
      if (fields == 4 && chain >= 0 && chain < CHAINS) begin
        length[chain]    = len;
        inverting[chain] = parity[0];
        domain[chain]    = clock_name;
        count++;
      end else if (fields > 0) begin
        $fatal(1, "scan flush: bad line in %s", path);
      end
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan flush: %0d chains in %s, expected %0d", count, path, CHAINS);
  endtask

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    int   longest;
    int   cycles;
    int   flops;
    int   failed;
    bit   expected;

    read_table();
    longest = 0;
    flops   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops  += length[chain];
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    cycles = longest + EXTRA_BITS;

    // After the nth rising edge the last flop of a chain of length L holds
    // the bit shifted in before edge n - L + 1.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int n = 1; n <= cycles; n++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain] && length[chain] > 0) begin
          expected = pattern(chain, n - length[chain]) ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_bad[chain] = n - length[chain];
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, n);
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = cycles - length[chain] + 1;
      if (length[chain] == 0 || mismatches[chain] > 0)
        failed++;
      if (length[chain] == 0)
        $display("chain %2d  %s  length %3d  FAIL  empty", chain, padded(domain[chain], 4), length[chain]);
      else if (mismatches[chain] > 0)
        $display("chain %2d  %s  length %3d  %s  FAIL  %0d of %0d bits wrong, first bit %0d",
                 chain, padded(domain[chain], 4), length[chain], inverting[chain] ? "inverting    " : "non-inverting",
                 mismatches[chain], checked, first_bad[chain]);
      else
        $display("chain %2d  %s  length %3d  %s  pass  %0d bits",
                 chain, padded(domain[chain], 4), length[chain], inverting[chain] ? "inverting    " : "non-inverting", checked);
    end

    if (failed == 0) begin
      $display("scan flush: %0d chains, %0d flops, longest %0d, %0d shift cycles", CHAINS, flops, longest, cycles);
      $display("SCAN FLUSH PASS");
    end else begin
      $display("scan flush: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FLUSH FAIL");
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
