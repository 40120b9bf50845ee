`timescale 1ns/1ps

module txp_scan_tb;

  localparam int  CHAINS = 8;
  localparam real TEST_PERIOD = 40.0;      // shift clock on both clock ports
  localparam int  EXTRA_CYCLES = 64;       // pattern bits checked beyond the longest chain

  // PORTS
  logic        test_clock = 1'b0;
  logic        pix_clk;
  logic        me_clk;
  logic        pix_rst_n = 1'b1;
  logic        me_rst_n = 1'b1;
  logic [39:0] src_prev_data = '0;
  logic        src_prev_valid = 1'b0;
  logic        src_prev_sof = 1'b0;
  logic        src_prev_sol = 1'b0;
  logic [39:0] src_next_data = '0;
  logic        src_next_valid = 1'b0;
  logic        src_next_sof = 1'b0;
  logic        src_next_sol = 1'b0;
  logic [39:0] interp_data = '0;
  logic        interp_valid = 1'b0;
  logic        interp_sof = 1'b0;
  logic        interp_sol = 1'b0;
  logic [39:0] out_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [31:0] vec_in_data = '0;
  logic        vec_in_valid = 1'b0;
  logic        vec_in_ready;
  logic [31:0] vec_out_data;
  logic        vec_out_valid;
  logic        vec_out_ready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  txp dut (.*);

  // CLOCK
  // One tester clock drives both clock ports, as in shift mode.
  always #(TEST_PERIOD / 2) test_clock = ~test_clock;
  assign pix_clk = test_clock;
  assign me_clk = test_clock;

  // CHAINS
  // Lengths and parities come from the chain trace of the same netlist.
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("no length for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      if (length[chain] > cycles)
        cycles = length[chain];
    end
    cycles += EXTRA_CYCLES;
  end

  // PATTERN
  // Each chain gets its own pseudo-random bits, so that a chain that is
  // shorter, longer or crossed with another shows a wrong bit.
  int unsigned state [CHAINS];
  bit history [CHAINS][$];

  function automatic bit next_bit(input int chain);
    int unsigned value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[7];
  endfunction

  // SHIFT AND CHECK
  // After edge n the last flop of a chain of length L holds the bit applied
  // before edge n - L + 1. Until then it still holds its power-up unknown.
  int failures;
  int edges;
  int first_known [CHAINS];
  int mismatches [CHAINS];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30)
      $display("[%0.1f ns] FAIL %s", $realtime, message);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      first_known[chain] = -1;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain].push_back(next_bit(chain));
      scan_in[chain] = history[chain][0];
    end

    for (edges = 1; edges <= cycles; edges++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed))
          first_known[chain] = edges;
        if (edges < length[chain]) begin
          if (!$isunknown(observed))
            fail($sformatf("chain %0d: scan_out known after %0d edges, before its length %0d", chain, edges, length[chain]));
        end else if (observed !== (history[chain][edges - length[chain]] ^ inverted[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            fail($sformatf("chain %0d: edge %0d scan_out %b, expected %b", chain, edges,
                           observed, history[chain][edges - length[chain]] ^ inverted[chain]));
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, first known after %s edges, %0d of %0d bits wrong", chain, length[chain],
               first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]), mismatches[chain],
               cycles - length[chain] + 1);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    #(TEST_PERIOD * (cycles + 100));
    $display("watchdog: shift did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
