// Scan shift of tcm_chip: a pseudo-random pattern through each chain, checked at its scan_out

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 3;
  localparam realtime HalfPeriod = 20.0;
  localparam realtime InputDelay = 5.0;
  localparam realtime StrobeAhead = 5.0;

  logic       core_clk = 1'b0;
  logic       rst_n;
  logic [2:0] scan_in = '0;
  wire  [2:0] scan_out;
  wire        link_in_ready;
  wire        link_out_clk;
  wire        link_out_valid;
  wire  [7:0] link_out_data;
  wire        spi_miso;
  wire        irq;

  tcm_chip dut (
    .link_in_clk    (1'b0),
    .link_in_valid  (1'b0),
    .link_in_i      (5'd0),
    .link_in_q      (5'd0),
    .link_in_ready  (link_in_ready),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .spi_sck        (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [Chains];
  int bits;
  int cycles;
  int seed;
  // Flat arrays, chain after chain: Verilator loses writes into a fixed
  // array of dynamic arrays.
  bit pattern [];
  bit seen [];

  always #(HalfPeriod) core_clk = ~core_clk;

  // xorshift32, one generator a chain so that chains swapped between pads show
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Cycles after which the pattern came out best, to tell a wrong length from lost bits
  function automatic int best_delay(int chain, output int hits);
    int best;
    best = -1;
    hits = -1;
    for (int delay = 0; delay + bits <= cycles; delay++) begin
      int count;
      count = 0;
      for (int index = 0; index < bits; index++)
        if (seen[chain * cycles + delay + index] == pattern[chain * bits + index])
          count++;
      if (count > hits) begin
        hits = count;
        best = delay;
      end
    end
    return best;
  endfunction

  initial begin
    int longest;
    int failures;
    int ones;
    int unsigned state;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan shift: no +length%0d given", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rst_n=%b", rst_n))
      rst_n = 1'b1;
    bits = longest + 16;
    cycles = longest + bits + 1;

    pattern = new[Chains * bits];
    seen = new[Chains * cycles];
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h9e3779b9 * (seed + chain + 1);
      ones = 0;
      for (int index = 0; index < bits; index++) begin
        state = next_state(state);
        pattern[chain * bits + index] = state[31];
        ones += state[31];
      end
      if (ones < bits / 4 || ones > bits - bits / 4) begin
        $display("scan shift: pattern of chain %0d has %0d ones in %0d bits", chain, ones, bits);
        $fatal(1);
      end
    end

    // bit k goes in after rising edge k, and scan_out is strobed ahead of
    // every edge, so bit k of a chain of length L is seen ahead of edge k + L + 1
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(InputDelay);
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = cycle < bits ? pattern[chain * bits + cycle] : 1'b0;
      #(2 * HalfPeriod - InputDelay - StrobeAhead);
      for (int chain = 0; chain < Chains; chain++)
        seen[chain * cycles + cycle] = scan_out[chain];
      @(posedge core_clk);
    end

    // each chain against its own pattern after exactly its length
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int wrong;
      int first;
      int delay;
      int hits;
      wrong = 0;
      first = -1;
      for (int index = 0; index < bits; index++)
        if (seen[chain * cycles + length[chain] + index] != pattern[chain * bits + index]) begin
          wrong++;
          if (first < 0)
            first = index;
        end
      if (wrong == 0) begin
        $display("scan shift: chain %0d passes, %0d bits after %0d cycles", chain, bits, length[chain]);
      end else begin
        failures++;
        delay = best_delay(chain, hits);
        $display("scan shift: chain %0d FAILS, %0d of %0d bits wrong after %0d cycles, first at bit %0d; best match %0d of %0d bits after %0d cycles",
                 chain, wrong, bits, length[chain], first, hits, bits, delay);
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d chains", failures);
      $fatal(1);
    end
  end

endmodule
