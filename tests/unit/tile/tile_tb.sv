// Unit testbench of tcm_tile: noise-free blocks at every rate, decoded words and tile period
`timescale 1ns / 1ps

module tile_tb #(
  parameter int ACS_WIDTH = 8
);

  localparam int Blocks = 5;
  localparam int Steps = 176 * (Blocks - 1) + 224;
  localparam int WatchdogCycles = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dp_rst_n = 1'b0;
  logic [1:0]  rate = '0;
  logic        load_ready;
  logic        load_valid = 1'b0;
  logic        load_start = 1'b0;
  logic        load_last = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [47:0] load_word = '0;
  logic [3:0]  slot_free = '1;
  logic        out_grant = 1'b0;
  logic        out_valid;
  logic [1:0]  out_slot;
  logic [5:0]  out_addr;
  logic [31:0] out_data;
  logic        out_last;
  logic [5:0]  bist_fail;
  logic        busy;

  tcm_tile #(
    .ACS_WIDTH(ACS_WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .rate       (rate),
    .load_ready (load_ready),
    .load_valid (load_valid),
    .load_start (load_start),
    .load_last  (load_last),
    .load_addr  (load_addr),
    .load_word  (load_word),
    .slot_free  (slot_free),
    .out_grant  (out_grant),
    .out_valid  (out_valid),
    .out_slot   (out_slot),
    .out_addr   (out_addr),
    .out_data   (out_data),
    .out_last   (out_last),
    .bist_en    (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_cmp   (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_grant <= !out_grant;
    if (cycle > WatchdogCycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Encoder, mapping and ideal channel symbols
  int generator [12][4] = '{
    '{0, 0, 0, 1}, '{0, 0, 1, 1}, '{0, 1, 0, 1}, '{1, 1, 1, 1},
    '{0, 0, 0, 2}, '{0, 0, 2, 2}, '{0, 2, 0, 2}, '{2, 2, 2, 2},
    '{0, 0, 0, 4}, '{0, 0, 4, 4}, '{0, 4, 0, 4}, '{4, 4, 4, 4}
  };
  int point_i [8] = '{15, 11, 0, -11, -15, -11, 0, 11};
  int point_q [8] = '{0, 11, 15, 11, 0, -11, -15, -11};

  int          bits_per_step;
  int          word_of_step [Steps];
  logic [43:0] symbol_of_step [Steps];
  int          expected_word [Blocks][176];

  function automatic int bit_of(int value, int index);
    return (value >> index) & 1;
  endfunction

  task automatic make_stream(int seed);
    int high;
    int low;
    int uncoded_count;
    high = 0;
    low = 0;
    uncoded_count = bits_per_step - 3;
    for (int s = 0; s < Steps; s++) begin
      int w;
      int x;
      int u;
      int z;
      int next;
      int point [4];
      w = $urandom() & ((1 << bits_per_step) - 1);
      word_of_step[s] = w;
      x = w & 7;
      u = 0;
      for (int m = 0; m < uncoded_count; m++) begin
        u |= bit_of(w, 3 + m) << (8 - uncoded_count + m);
      end
      z = bit_of(low, 0) | (x << 1);
      next = (bit_of(low, 1) ^ bit_of(high, 0) ^ bit_of(high, 2) ^ bit_of(x, 0) ^ bit_of(x, 1) ^ bit_of(x, 2))
           | ((bit_of(low, 1) ^ bit_of(low, 2) ^ bit_of(high, 0) ^ bit_of(x, 2)) << 1)
           | ((bit_of(low, 0) ^ bit_of(low, 2) ^ bit_of(high, 1) ^ bit_of(x, 0) ^ bit_of(x, 2)) << 2);
      high = low;
      low = next;
      for (int k = 0; k < 4; k++) begin
        point[k] = 0;
      end
      for (int g = 0; g < 12; g++) begin
        int label_bit;
        label_bit = g < 4 ? bit_of(z, g) : bit_of(u, g - 4);
        if (label_bit != 0) begin
          for (int k = 0; k < 4; k++) begin
            point[k] = (point[k] + generator[g][k]) % 8;
          end
        end
      end
      symbol_of_step[s] = '0;
      for (int k = 0; k < 4; k++) begin
        symbol_of_step[s][10*k +: 5] = 5'(point_i[point[k]]);
        symbol_of_step[s][10*k+5 +: 5] = 5'(point_q[point[k]]);
      end
    end
    for (int block = 0; block < Blocks; block++) begin
      for (int i = 0; i < 176; i++) begin
        expected_word[block][i] = word_of_step[176 * block + i];
      end
    end
  endtask

  // Noisy steps with erasures and the reference model's decoded words
  string suffix [2] = '{"sym", "exp"};

  task automatic read_vectors(string directory);
    logic [11:0] words [Blocks * 176];
    foreach (suffix[i]) begin
      int handle;
      handle = $fopen($sformatf("%s/rate%0d.%s", directory, rate, suffix[i]), "r");
      if (handle == 0) begin
        $display("BENCH FAIL cannot read %s/rate%0d.%s", directory, rate, suffix[i]);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh($sformatf("%s/rate%0d.sym", directory, rate), symbol_of_step);
    $readmemh($sformatf("%s/rate%0d.exp", directory, rate), words);
    for (int block = 0; block < Blocks; block++) begin
      for (int i = 0; i < 176; i++) begin
        expected_word[block][i] = int'(words[176 * block + i]);
      end
    end
  endtask

  // Block loader, in the splitter's order, with gaps between the words of the model's streams
  task automatic load_block(int block);
    int first;
    first = block == 0 ? 32 : 0;
    while (!load_ready) begin
      @(posedge clk);
    end
    for (int a = first; a < 256; a++) begin
      int s;
      s = 176 * block - 32 + a;
      load_valid <= 1'b1;
      load_start <= a == first;
      load_last <= a == 255;
      load_addr <= 8'(a);
      load_word <= {1'b0, 2'(block % 4), block == 0, symbol_of_step[s]};
      @(posedge clk);
      if (source == "model" && a != 255) begin
        int gap;
        gap = $urandom_range(3);
        load_valid <= 1'b0;
        repeat (gap) @(posedge clk);
      end
    end
    load_valid <= 1'b0;
    load_start <= 1'b0;
    load_last <= 1'b0;
  endtask

  // Reorder buffer model and block check
  logic [31:0] slot_word [4][64];
  int          next_word [4];
  int          blocks_done;
  int          last_block_cycle;
  int          period_min;
  int          period_max;
  int          expected_block;
  logic        slot_hold;

  function automatic int top_word();
    int bits;
    bits = 176 * bits_per_step + ((bits_per_step % 2) != 0 ? 16 : 0);
    return bits / 32 - 1;
  endfunction

  task automatic check_block(int block);
    int slot;
    int mismatches;
    slot = block % 4;
    mismatches = 0;
    for (int n = 0; n <= top_word(); n++) begin
      logic [31:0] expected;
      for (int b = 0; b < 32; b++) begin
        int q;
        int i;
        q = 32 * n + b;
        i = q / bits_per_step;
        expected[b] = i < 176 ? 1'(bit_of(expected_word[block][i], q % bits_per_step)) : 1'b0;
      end
      if (slot_word[slot][n] !== expected) begin
        if (mismatches < 4) begin
          $display("block %0d word %0d: got %h expected %h", block, n, slot_word[slot][n], expected);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("BENCH FAIL %s rate %0d width %0d block %0d: %0d words wrong", source, rate, ACS_WIDTH, block,
               mismatches);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (dp_rst_n && out_valid) begin
      if (!out_grant) begin
        $display("BENCH FAIL out_valid without out_grant at cycle %0d", cycle);
        errors++;
      end
      if (int'(out_slot) != expected_block % 4 || int'(out_addr) != next_word[out_slot]) begin
        $display("BENCH FAIL slot %0d word %0d out of order (expected slot %0d word %0d)", out_slot, out_addr,
                 expected_block % 4, next_word[out_slot]);
        errors++;
      end
      if (out_last != (out_addr == 6'd0)) begin
        $display("BENCH FAIL out_last with word %0d", out_addr);
        errors++;
      end
      slot_word[out_slot][out_addr] = out_data;
      next_word[out_slot] = int'(out_addr) - 1;
      if (out_last) begin
        check_block(expected_block);
        if (expected_block >= 2 && rate != 2'd2) begin
          int period;
          period = cycle - last_block_cycle;
          period_min = period < period_min ? period : period_min;
          period_max = period > period_max ? period : period_max;
        end
        last_block_cycle = cycle;
        expected_block++;
        next_word[out_slot] = top_word();
        blocks_done++;
      end
    end
  end

  // At rate 2 slot 1 is held busy for a while, so the tile must wait before its traceback
  always @(posedge clk) begin
    slot_free[1] <= !slot_hold;
  end

  // Datapath reset in the middle of a decode, with the next block already loaded
  task automatic abort_in_traffic();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    dp_rst_n <= 1'b1;
    expected_block = 0;
    load_block(0);
    load_block(1);
    repeat (500) @(posedge clk);
    dp_rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    if (load_ready || busy || out_valid) begin
      $display("BENCH FAIL load_ready, busy or out_valid high in datapath reset");
      errors++;
    end
    @(negedge clk);
    dp_rst_n <= 1'b1;
    #1;
    if (load_ready) begin
      $display("BENCH FAIL load_ready in the first cycle after reset");
      errors++;
    end
    repeat (5) @(posedge clk);
    dp_rst_n <= 1'b0;
  endtask

  int    all_period_max;
  string source;
  string directory;
  int    passes;

  initial begin
    all_period_max = 0;
    passes = $value$plusargs("vectors=%s", directory) ? 8 : 4;
    for (int run = 0; run < passes; run++) begin
      int r;
      r = run % 4;
      rst_n <= 1'b0;
      dp_rst_n <= 1'b0;
      rate <= 2'(r);
      bits_per_step = 8 + r;
      @(posedge clk);
      if (run < 4) begin
        source = "noise-free";
        make_stream(r);
      end else begin
        source = "model";
        read_vectors(directory);
      end
      if (run == 0) begin
        abort_in_traffic();
      end
      repeat (5) @(posedge clk);
      rst_n <= 1'b1;
      repeat (3) @(posedge clk);
      dp_rst_n <= 1'b1;
      @(posedge clk);
      blocks_done = 0;
      expected_block = 0;
      last_block_cycle = cycle;
      period_min = 1 << 30;
      period_max = 0;
      for (int s = 0; s < 4; s++) begin
        next_word[s] = top_word();
      end
      slot_hold = r == 2;
      fork
        begin
          for (int block = 0; block < Blocks; block++) begin
            load_block(block);
          end
        end
        begin
          repeat (6000) @(posedge clk);
          slot_hold = 1'b0;
        end
      join
      while (blocks_done < Blocks) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
      if (busy) begin
        $display("BENCH FAIL busy after the last block");
        errors++;
      end
      if (period_max > 0) begin
        $display("%s rate %0d width %0d: %0d blocks, tile period %0d to %0d cycles", source, r, ACS_WIDTH,
                 blocks_done, period_min, period_max);
      end else begin
        $display("%s rate %0d width %0d: %0d blocks, tile period not measured (slot 1 held)", source, r,
                 ACS_WIDTH, blocks_done);
      end
      all_period_max = period_max > all_period_max ? period_max : all_period_max;
    end
    $display("FIGURE tile_period_cycles %0d", all_period_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
