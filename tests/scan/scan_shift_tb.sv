// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int MAX_CYCLES = 1200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [15:0] length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int longest;
  int cycles;
  int seed;
  int failures;

  // Both clocks shift together; every chain is on one clock
  `DUT dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Count the cycles where a chain shifted out what went in delay cycles before
  function automatic int count_matches(int chain, int delay, logic invert);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain][t] === (sent[chain][t - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    $readmemh(`CHAIN_FILE, length);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern in and record what comes out before each edge
    seed = 1;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = $random(seed);
        scan_in[c] = sent[c][t];
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
    end

    // Judge each chain, and name the fault of a failing one
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int checked;
      int unknown;
      int found;
      checked = cycles - length[c];
      if (count_matches(c, length[c], 1'b0) == checked) begin
        $display("scan: chain %0d, %0d flops, passed", c, length[c]);
        continue;
      end
      failures++;
      unknown = 0;
      for (int t = length[c]; t < cycles; t++) begin
        if (seen[c][t] !== 1'b0 && seen[c][t] !== 1'b1) begin
          unknown++;
        end
      end
      found = -1;
      for (int delay = 1; delay < cycles - 8 && found < 0; delay++) begin
        if (count_matches(c, delay, 1'b0) == cycles - delay) begin
          found = delay;
        end
      end
      if (count_matches(c, length[c], 1'b1) == checked) begin
        $display("scan: FAIL chain %0d, %0d flops, shifts out the pattern inverted", c, length[c]);
      end else if (found > 0) begin
        $display("scan: FAIL chain %0d shifts through %0d flops, %0d expected", c, found, length[c]);
      end else if (unknown > 0) begin
        $display("scan: FAIL chain %0d, %0d flops, is broken: %0d of %0d bits out are unknown", c, length[c],
                 unknown, checked);
      end else begin
        $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits out are wrong", c, length[c],
                 checked - count_matches(c, length[c], 1'b0), checked);
      end
    end
    if (failures > 0) begin
      $display("scan: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan: every chain passed, %0d chains", CHAINS);
    $finish;
  end

endmodule
