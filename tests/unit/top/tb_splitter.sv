// Splitter block cutting and padding against a reference of the block scheme.
module tb_splitter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] length = '0;
  logic        fifo_empty;
  logic [9:0]  fifo_data;
  logic        fifo_pop;
  logic        load_ready [2];
  logic        load_valid [2];
  logic        load_start [2];
  logic        load_last [2];
  logic [7:0]  load_addr [2];
  logic [47:0] load_word [2];

  int errors = 0;
  int cycle = 0;

  always #3.6363 clk = !clk;

  always @(posedge clk)
    cycle++;

  tcm_splitter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .length      (length),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .load0_ready (load_ready[0]),
    .load0_valid (load_valid[0]),
    .load0_start (load_start[0]),
    .load0_last  (load_last[0]),
    .load0_addr  (load_addr[0]),
    .load0_word  (load_word[0]),
    .load1_ready (load_ready[1]),
    .load1_valid (load_valid[1]),
    .load1_start (load_start[1]),
    .load1_last  (load_last[1]),
    .load1_addr  (load_addr[1]),
    .load1_word  (load_word[1])
  );

  // Input FIFO model
  logic [9:0] source [$];
  int         fifo_percent = 80;
  logic       fifo_hold = 1'b0;

  always @(posedge clk) begin
    if (fifo_pop) begin
      if (fifo_empty) begin
        $display("ERROR: pop from an empty FIFO");
        errors++;
      end else begin
        void'(source.pop_front());
      end
    end
    #0.5;
    fifo_hold = $urandom_range(99) >= fifo_percent;
    fifo_empty = source.size() == 0 || fifo_hold;
    fifo_data = source.size() == 0 ? 10'd0 : source[0];
  end

  // Tile models: two symbol buffers each, released after a random time
  int free_buffers [2];
  int release_at [2][$];
  int busy_max = 600;

  typedef struct {
    logic [7:0]  addr;
    logic        start;
    logic        last;
    logic [47:0] word;
    int          cycle;
  } load_t;

  load_t seen [2][$];

  for (genvar t = 0; t < 2; t++) begin : g_tile
    assign load_ready[t] = free_buffers[t] > 0;

    always @(posedge clk) begin
      if (rst_n && load_valid[t]) begin
        seen[t].push_back('{load_addr[t], load_start[t], load_last[t], load_word[t], cycle});
        if (load_start[t]) begin
          if (free_buffers[t] == 0) begin
            $display("ERROR: tile %0d started without a free buffer", t);
            errors++;
          end
          free_buffers[t]--;
        end
        if (load_last[t])
          release_at[t].push_back(cycle + $urandom_range(busy_max));
      end
      if (release_at[t].size() > 0 && cycle >= release_at[t][0]) begin
        void'(release_at[t].pop_front());
        free_buffers[t]++;
      end
    end
  end

  // Reference of the block scheme
  load_t expected [2][$];
  int    expected_step [2][$];

  function automatic logic [47:0] step_word(input logic [9:0] symbols [$], input int step, input int total,
                                            input int block);
    logic [47:0] word;
    word = '0;
    word[46:45] = 2'(block % 4);
    word[44] = block == 0;
    for (int c = 0; c < 4; c++) begin
      int index = 4 * step + c;
      if (total != 0 && index >= total)
        word[40 + c] = 1'b1;
      else
        word[10 * c +: 10] = symbols[index];
    end
    return word;
  endfunction

  task automatic build_reference(input logic [9:0] symbols [$], input int total, input int blocks);
    int steps;
    int last_block;
    steps = (total + 3) / 4;
    last_block = total == 0 ? blocks - 1 : (steps - 1) / 176;
    for (int t = 0; t < 2; t++) begin
      expected[t].delete();
      expected_step[t].delete();
    end
    for (int k = 0; k <= last_block; k++) begin
      for (int a = k == 0 ? 32 : 0; a < 256; a++) begin
        int step = 176 * k - 32 + a;
        expected[k % 2].push_back('{8'(a), a == (k == 0 ? 32 : 0), a == 255,
                                   step_word(symbols, step, total, k), 0});
        expected_step[k % 2].push_back(step);
      end
    end
  endtask

  // One stream: L symbols (0 for an endless stream, checked over the given blocks)
  task automatic run_stream(input int total, input int blocks, input int seed);
    logic [9:0] symbols [$];
    int         feed;
    int         overlap_cycle [int];
    void'($urandom(seed));
    feed = total == 0 ? 176 * 4 * blocks + 400 : total + 40;
    for (int n = 0; n < feed; n++)
      symbols.push_back(10'($urandom));

    rst_n = 1'b0;
    length = total;
    source.delete();
    for (int t = 0; t < 2; t++) begin
      seen[t].delete();
      release_at[t].delete();
      free_buffers[t] = 2;
    end
    #30;
    @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < feed; n++)
      source.push_back(symbols[n]);

    build_reference(symbols, total, blocks);

    // Run until both tiles have received the expected words and a bit more
    fork
      begin
        wait (seen[0].size() >= expected[0].size() && seen[1].size() >= expected[1].size());
        repeat (400) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR: stream %0d timed out (%0d of %0d, %0d of %0d)", total, seen[0].size(),
                 expected[0].size(), seen[1].size(), expected[1].size());
        errors++;
      end
    join_any
    disable fork;

    // Compare word by word and check that overlap steps are written in one cycle
    for (int t = 0; t < 2; t++) begin
      if (total != 0 && seen[t].size() != expected[t].size()) begin
        $display("ERROR: stream %0d tile %0d got %0d words, expected %0d", total, t, seen[t].size(),
                 expected[t].size());
        errors++;
      end
      for (int n = 0; n < expected[t].size() && n < seen[t].size(); n++) begin
        load_t e = expected[t][n];
        load_t s = seen[t][n];
        if (s.addr !== e.addr || s.start !== e.start || s.last !== e.last || s.word !== e.word) begin
          $display("ERROR: stream %0d tile %0d word %0d: addr %0d start %b last %b word %h, expected %0d %b %b %h",
                   total, t, n, s.addr, s.start, s.last, s.word, e.addr, e.start, e.last, e.word);
          errors++;
          break;
        end
        if (overlap_cycle.exists(expected_step[t][n])) begin
          if (overlap_cycle[expected_step[t][n]] != s.cycle) begin
            $display("ERROR: stream %0d step %0d written to the tiles in different cycles", total,
                     expected_step[t][n]);
            errors++;
          end
        end else begin
          overlap_cycle[expected_step[t][n]] = s.cycle;
        end
      end
    end

    if (total != 0 && source.size() != feed - total) begin
      $display("ERROR: stream %0d took %0d symbols", total, feed - source.size());
      errors++;
    end
    $display("stream %0d: %0d + %0d words", total, seen[0].size(), seen[1].size());
  endtask

  initial begin
    int lengths [] = '{1, 3, 4, 5, 127, 700, 704, 705, 707, 1281, 1408, 1410, 2816, 4003};
    foreach (lengths[n])
      run_stream(lengths[n], 0, n + 1);
    busy_max = 4000;
    fifo_percent = 40;
    run_stream(1411, 0, 77);
    run_stream(0, 5, 78);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
