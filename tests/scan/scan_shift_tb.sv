// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 4;
  parameter int FLOPS = 1;
  parameter int MARGIN = 300;
  localparam int LIMIT = FLOPS + MARGIN;
  localparam int CHECK_EVERY = 256;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  bit   sent     [CHAINS][LIMIT];
  logic seen     [CHAINS][LIMIT];
  bit   [31:0] state [CHAINS];
  int   length   [CHAINS];
  bit   inverted [CHAINS];
  int   cycles;

  // Return 1 if seen[chain] equals sent[chain] delayed by delay and XORed with flip
  function automatic bit fits(int chain, int delay, bit flip, int count);
    for (int sample = count - 1; sample >= delay; sample--)
      if (seen[chain][sample] !== (sent[chain][sample - delay] ^ flip)) return 0;
    return 1;
  endfunction

  // Find the delay and polarity of a chain with at least MARGIN samples behind it
  function automatic void settle(int chain, int count);
    for (int delay = 0; delay <= count - MARGIN; delay++)
      for (int flip = 0; flip < 2; flip++)
        if (fits(chain, delay, flip[0], count)) begin
          length[chain] = delay;
          inverted[chain] = flip[0];
          return;
        end
  endfunction

  function automatic bit xorshift(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  int settled;
  int total;
  int failures;
  int first_full;
  int start [CHAINS];
  bit broken [CHAINS];
  int differences [CHAINS];
  int reference_cycles;
  int trace;
  string trace_file;
  logic [CHAINS-1:0] line;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      length[chain] = -1;
    end
    $display("shifting %0d chains, at most %0d cycles", CHAINS, LIMIT);

    // Shift with both clocks at 10 ns, driving after the rise and sampling before it
    cycles = 0;
    settled = 0;
    while (cycles < LIMIT && settled < CHAINS) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycles] = xorshift(chain);
        scan_in[chain] = sent[chain][cycles];
      end
      #2.5 clk = 0; reg_clk = 0;
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles] = scan_out[chain];
      #2.5 clk = 1; reg_clk = 1;
      cycles++;

      if (cycles % CHECK_EVERY == 0 || cycles == LIMIT) begin
        settled = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] < 0) settle(chain, cycles);
          if (length[chain] >= 0) settled++;
        end
        if (cycles % 1024 == 0 || settled == CHAINS || cycles == LIMIT)
          $display("cycle %0d: %0d of %0d chains show their pattern", cycles, settled, CHAINS);
      end
    end

    // Judge every chain over the whole run
    total = 0;
    first_full = 0;
    settled = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      settle(chain, cycles);
      if (length[chain] >= 0) settled++;
      if (length[chain] > first_full) first_full = length[chain];
    end
    if (settled == 0) first_full = cycles - MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      broken[chain] = 1;
      if (length[chain] < 0)
        $display("chain %0d: FAIL, scan_out[%0d] shows no delayed copy of scan_in[%0d]", chain, chain, chain);
      else if (inverted[chain] != length[chain][0])
        $display("chain %0d: FAIL, %0d flops but the output is %0s", chain, length[chain],
                 inverted[chain] ? "inverted" : "true");
      else begin
        $display("chain %0d: %0d flops, output %0s", chain, length[chain], inverted[chain] ? "inverted" : "true");
        broken[chain] = 0;
      end
      start[chain] = length[chain] >= 0 ? length[chain] : first_full;
      if (length[chain] >= 0) total += length[chain];
    end

    // Keep this run's outputs for a run from another initial state
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0) $fatal(1, "scan shift FAIL: cannot write %0s", trace_file);
      for (int sample = 0; sample < cycles; sample++) begin
        for (int chain = 0; chain < CHAINS; chain++) line[chain] = seen[chain][sample];
        $fdisplay(trace, "%b", line);
      end
      $fclose(trace);
      $display("wrote %0d cycles of scan_out to %0s", cycles, trace_file);
    end

    // Compare with the run from the other initial state, where a difference stands for an X or Z
    if ($value$plusargs("reference=%s", trace_file)) begin
      trace = $fopen(trace_file, "r");
      if (trace == 0) $fatal(1, "scan shift FAIL: cannot read %0s", trace_file);
      for (int chain = 0; chain < CHAINS; chain++) differences[chain] = 0;
      reference_cycles = 0;
      while (reference_cycles < cycles && $fscanf(trace, "%b\n", line) == 1) begin
        for (int chain = 0; chain < CHAINS; chain++)
          if (reference_cycles >= start[chain] && line[chain] !== seen[chain][reference_cycles])
            differences[chain]++;
        reference_cycles++;
      end
      $fclose(trace);
      $display("compared %0d cycles of scan_out with %0s", reference_cycles, trace_file);
      for (int chain = 0; chain < CHAINS; chain++)
        if (differences[chain] != 0) begin
          $display("chain %0d: FAIL, scan_out[%0d] follows the initial state or an undriven net in %0d cycles after the first full shift",
                   chain, chain, differences[chain]);
          broken[chain] = 1;
        end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) failures += broken[chain];
    $display("chain lengths add up to %0d, the netlist has %0d scan flops", total, FLOPS);
    if (failures != 0)
      $display("scan shift FAIL: %0d of %0d chains are broken", failures, CHAINS);
    else if (total != FLOPS)
      $display("scan shift FAIL: the chains hold %0d scan flops, the netlist %0d", total, FLOPS);
    else
      $display("scan shift PASS");
    $finish;
  end
endmodule
