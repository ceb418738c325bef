// Scan shift test of the routed netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam real HALF_PERIOD = 5.0;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cluster_first;
  logic        cluster_valid;
  logic [31:0] cluster_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  cluster_refiner dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .node_sof      (1'b0),
    .node_valid    (1'b0),
    .node_data     (28'd0),
    .cluster_first (cluster_first),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "chains.svh"

  // Each pass shifts a little over the longest chain, so that every chain shows at least 64 known bits.
  // Pass 0 shifts random bits, and its scan outputs are judged. Passes 1 to CODE_BITS load every flop
  // with one bit of its index among all chained flops, and the last pass loads all zeros, so that two
  // flops that exchange places, in one chain or across two, differ from the trace in at least one pass
  // (by a code bit, or by the inversion that the all-zero pass shows).
  localparam int CYCLES = LONGEST + 100;
  localparam int WINDOW = 64;
  localparam int CORE_CHAINS = CHAINS - 1;
  localparam int CODE_BITS = 15;
  localparam int PASSES = CODE_BITS + 2;
  localparam int TOTAL = PASSES * CYCLES;
  localparam int SHOWN = 3;

  bit   pattern  [CHAINS][TOTAL + 2];
  logic captured [CHAINS][CYCLES + 1];
  int   wrong_passes [CHAINS][LONGEST];
  int   errors = 0;
  int   passes_read = 0;
  bit   core_done = 1'b0;
  bit   fab_done = 1'b0;

  // Run each clock for exactly TOTAL rising edges, fab_clk a quarter period behind
  initial begin
    repeat (2 * TOTAL) #(HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    #(HALF_PERIOD / 2);
    repeat (2 * TOTAL) #(HALF_PERIOD) fab_clk = ~fab_clk;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 40) begin
      $display("scan_tb: error: %s", message);
    end
  endfunction

  // Index of a flop among all chained flops, chain by chain
  function automatic int flop_index(int chain, int position);
    int index = position;
    for (int earlier = 0; earlier < chain; earlier++) begin
      index += CHAIN_LENGTH[earlier];
    end
    return index;
  endfunction

  // Bit that the flop at a position must see at its own input when a pass ends (before its inversion)
  function automatic bit code_bit(int pass, int chain, int position);
    if (pass > CODE_BITS || position >= CHAIN_LENGTH[chain]) begin
      return 1'b0;
    end
    return flop_index(chain, position) >> (pass - 1);
  endfunction

  // Pass 0: each chain's bits from a 32-bit LFSR with a seed of its own. Later passes: in the cycle that
  // leaves a bit at a position when the pass ends, drive that position's code bit
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES + 2; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
      for (int pass = 1; pass < PASSES; pass++) begin
        for (int cycle = pass * CYCLES + 1; cycle <= (pass + 1) * CYCLES; cycle++) begin
          pattern[chain][cycle] = code_bit(pass, chain, (pass + 1) * CYCLES - cycle);
        end
      end
      pattern[chain][TOTAL + 1] = 1'b0;
    end
  endfunction

  // Sample the outputs after a rising edge and drive the bits for the next one
  function automatic void step(int first, int last, int cycle);
    for (int chain = first; chain <= last; chain++) begin
      if (cycle <= CYCLES) begin
        captured[chain][cycle] = scan_out[chain];
      end
      scan_in[chain] = pattern[chain][cycle + 1];
    end
  endfunction

  initial begin : core_shift
    @(negedge core_clk);
    for (int cycle = 1; cycle <= TOTAL; cycle++) begin
      step(0, CORE_CHAINS - 1, cycle);
      if (cycle % 2000 == 0) begin
        $display("scan_tb: core_clk shift cycle %0d of %0d", cycle, TOTAL);
      end
      if (cycle < TOTAL) begin
        @(negedge core_clk);
      end
    end
    core_done = 1'b1;
  end

  // The falling edge of fab_clk after a pass's last rising edge lies between that core_clk edge and the
  // next, so every flop then holds the pass's last bits
  initial begin : fab_shift
    logic [LONGEST-1:0] state [CHAINS];
    @(negedge fab_clk);
    for (int cycle = 1; cycle <= TOTAL; cycle++) begin
      step(CORE_CHAINS, CHAINS - 1, cycle);
      if (cycle % CYCLES == 0) begin
        read_flops(state);
        check_flops(cycle / CYCLES - 1, state);
      end
      if (cycle < TOTAL) begin
        @(negedge fab_clk);
      end
    end
    fab_done = 1'b1;
  end

  // Count the cycles until the first known bit leaves the chain, all earlier ones being unknown
  function automatic int flush_length(int chain);
    int first = 0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      if (!$isunknown(captured[chain][cycle]) && first == 0) begin
        first = cycle;
      end
      if ($isunknown(captured[chain][cycle]) && first != 0) begin
        report($sformatf("chain %0d: unknown bit at scan_out in cycle %0d, after known bits from cycle %0d",
                         chain, cycle, first));
        return -1;
      end
    end
    return first;
  endfunction

  // Find the delay and polarity at which the last WINDOW output bits match the input pattern
  function automatic int pattern_length(int chain, output bit inverts);
    int found = -1;
    for (int delay = 1; delay <= CYCLES - WINDOW + 1; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit equal = 1'b1;
        for (int cycle = CYCLES - WINDOW + 1; cycle <= CYCLES && equal; cycle++) begin
          equal = captured[chain][cycle] === (pattern[chain][cycle - delay + 1] ^ polarity[0]);
        end
        if (equal) begin
          if (found != -1) begin
            report($sformatf("chain %0d: the output matches the input at two delays, %0d and %0d", chain, found,
                             delay));
          end
          found = delay;
          inverts = polarity[0];
        end
      end
    end
    return found;
  endfunction

  // Judge one chain at its scan output
  function automatic void check_output(int chain);
    int  length = CHAIN_LENGTH[chain];
    int  flushed = flush_length(chain);
    bit  inverts;
    int  delayed = pattern_length(chain, inverts);
    int  wrong = 0;
    if (flushed != length) begin
      report($sformatf("chain %0d: first known bit after %0d cycles, traced length %0d", chain, flushed, length));
    end
    if (delayed != length || inverts != CHAIN_INVERTS[chain]) begin
      report($sformatf("chain %0d: pattern leaves after %0d cycles %0s, traced %0d cycles %0s", chain, delayed,
                       inverts ? "inverted" : "not inverted", length, CHAIN_INVERTS[chain] ? "inverted" : "not inverted"));
    end
    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      if (cycle >= 1 && captured[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain])) begin
        wrong++;
      end
    end
    if (wrong) begin
      report($sformatf("chain %0d: %0d of %0d output bits differ from the traced chain", chain, wrong,
                       CYCLES - length + 1));
    end
    $display("scan_tb: chain %2d traced %4d flops %0s, shifted out after %4d cycles (pattern %4d, %0s), %0d bits wrong",
             chain, length, CHAIN_INVERTS[chain] ? "inverting" : "not inverting", flushed, delayed,
             inverts ? "inverted" : "not inverted", wrong);
  endfunction

  function automatic string pass_name(int pass);
    if (pass == 0) return "random bits";
    if (pass <= CODE_BITS) return $sformatf("index bit %0d", pass - 1);
    return "all zeros";
  endfunction

  // Judge every flop against the bit that it must hold after the last edge of a pass
  function automatic void check_flops(int pass, const ref logic [LONGEST-1:0] state [CHAINS]);
    int wrong = 0;
    int last = (pass + 1) * CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shown = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = pattern[chain][last - position] ^ FLOP_INVERTS[chain][position];
        if (state[chain][position] !== expected) begin
          wrong++;
          wrong_passes[chain][position]++;
          if (shown < SHOWN) begin
            shown++;
            $display("scan_tb: error: pass %0d (%0s): chain %0d position %0d (%0s) holds %b, expected %b", pass,
                     pass_name(pass), chain, position, flop_name(chain, position), state[chain][position], expected);
          end
        end
      end
    end
    if (wrong) begin
      errors++;
    end
    passes_read++;
    $display("scan_tb: pass %2d (%0s): %0d flops read in chain order, %0d hold a wrong or unknown bit", pass,
             pass_name(pass), total_flops(), wrong);
  endfunction

  // Sum up, chain by chain, the flops that held a wrong bit in any pass
  function automatic void summarize_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops = 0;
      int first = -1;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (wrong_passes[chain][position]) begin
          flops++;
          if (first < 0) first = position;
        end
      end
      if (flops) begin
        report($sformatf("chain %0d: %0d flops wrong in some pass, the first at position %0d (%0s) in %0d of %0d passes",
                         chain, flops, first, flop_name(chain, first), wrong_passes[chain][first], PASSES));
      end
    end
  endfunction

  function automatic int total_flops();
    int total = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      total += CHAIN_LENGTH[chain];
    end
    return total;
  endfunction

  initial begin : main
    // Shift the patterns through all chains at once
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    if (total_flops() > (1 << CODE_BITS)) begin
      report($sformatf("%0d chained flops need more than %0d code bits", total_flops(), CODE_BITS));
    end
    $display("scan_tb: scan_en 1, both clocks at %0.1f ns, %0d passes of %0d cycles through %0d chains of %0d flops",
             2 * HALF_PERIOD, PASSES, CYCLES, CHAINS, total_flops());
    wait (core_done && fab_done);
    #(HALF_PERIOD);

    // Check the outputs of the first pass, then sum up the flops of every pass
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_output(chain);
    end
    if (passes_read != PASSES) begin
      report($sformatf("%0d of %0d passes read", passes_read, PASSES));
    end
    summarize_flops();

    if (errors) begin
      $error("scan_tb: FAIL: %0d errors", errors);
    end else begin
      $display("scan_tb: PASS: %0d chains shift with their traced lengths and polarities, every flop in its traced place in %0d passes",
               CHAINS, PASSES);
    end
    $finish;
  end

endmodule
