// Link transmitter byte counts, byte order and last-byte masking at every rate.
module tb_link_tx;

  logic        clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  rate = '0;
  logic [31:0] length = '0;
  logic        rd_avail;
  logic [1:0]  rd_slot;
  logic        rd_men;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_done;
  logic        link_out_clk;
  logic        link_out_valid;
  logic [7:0]  link_out_data;
  logic        stream_done;

  int errors = 0;

  always #5 clk = !clk;
  always #3.6363 core_clk = !core_clk;

  tcm_link_tx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rate           (rate),
    .length         (length),
    .rd_active      (rst_n),
    .rd_avail       (rd_avail),
    .rd_slot        (rd_slot),
    .rd_men         (rd_men),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_done        (rd_done),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .stream_done    (stream_done)
  );

  // Port B model: the macro reads at one edge, the read register loads at the next
  logic [31:0] memory [256];
  logic [31:0] macro_out;
  logic        read_pending = 1'b0;

  always @(posedge clk) begin
    if (read_pending)
      rd_data <= macro_out;
    if (rd_men)
      macro_out <= memory[rd_addr];
    read_pending <= rd_men;
  end

  // Finished and freed block counts of the reorder buffer
  int finished = 0;
  int freed = 0;
  int blocks_to_offer = 0;
  logic [31:0] block_words [int][64];

  assign rd_avail = finished > freed;
  assign rd_slot = 2'(freed % 4);

  always @(posedge clk) begin
    if (rd_done)
      freed <= freed + 1;
    if (finished < blocks_to_offer && finished - freed < 4 && $urandom_range(99) < 5) begin
      for (int w = 0; w < 64; w++) begin
        block_words[finished][w] = $urandom;
        memory[(finished % 4) * 64 + w] = block_words[finished][w];
      end
      finished <= finished + 1;
    end
  end

  // Byte capture on the forwarded clock
  logic [7:0] bytes [$];
  int         target_bytes;

  always @(posedge link_out_clk)
    if (link_out_valid)
      bytes.push_back(link_out_data);

  task automatic run_stream(input int total, input int rate_code, input int endless_blocks = 0);
    int steps;
    int bits_per_step;
    int stream_bytes;
    int block_bytes;
    int blocks;
    int tail_bits;
    int expected;

    bits_per_step = rate_code + 8;
    block_bytes = 22 * bits_per_step;
    steps = (total + 3) / 4;
    stream_bytes = total == 0 ? block_bytes * endless_blocks : (steps * bits_per_step + 7) / 8;
    tail_bits = total == 0 ? 0 : (steps * bits_per_step) % 8;
    blocks = (stream_bytes + block_bytes - 1) / block_bytes;

    rst_n = 1'b0;
    rate = 2'(rate_code);
    length = total;
    bytes.delete();
    finished = 0;
    freed = 0;
    blocks_to_offer = blocks;
    target_bytes = stream_bytes;
    #40;
    @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        if (total == 0)
          wait (bytes.size() >= target_bytes);
        else
          wait (stream_done);
        repeat (300) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: stream %0d rate %0d timed out with %0d bytes", total, rate_code, bytes.size());
        errors++;
      end
    join_any
    disable fork;

    if (total != 0 && bytes.size() != stream_bytes) begin
      $display("ERROR: stream %0d rate %0d sent %0d bytes, expected %0d", total, rate_code, bytes.size(),
               stream_bytes);
      errors++;
    end
    if (total != 0 && freed != blocks) begin
      $display("ERROR: stream %0d rate %0d freed %0d slots, expected %0d", total, rate_code, freed, blocks);
      errors++;
    end
    if (total == 0 && freed < endless_blocks) begin
      $display("ERROR: endless stream freed %0d slots", freed);
      errors++;
    end
    for (int n = 0; n < bytes.size() && n < stream_bytes; n++) begin
      int block = n / block_bytes;
      int offset = n % block_bytes;
      expected = (block_words[block][offset / 4] >> (8 * (offset % 4))) & 32'hff;
      if (n == stream_bytes - 1 && tail_bits != 0)
        expected = expected & ((1 << tail_bits) - 1);
      if (bytes[n] !== 8'(expected)) begin
        $display("ERROR: stream %0d rate %0d byte %0d is %h, expected %h", total, rate_code, n, bytes[n],
                 8'(expected));
        errors++;
        break;
      end
    end
    $display("stream %0d rate %0d: %0d bytes in %0d blocks", total, rate_code, bytes.size(), freed);
  endtask

  initial begin
    int lengths [] = '{1, 4, 5, 700, 704, 705, 1408, 2817};
    for (int r = 0; r < 4; r++)
      foreach (lengths[n])
        run_stream(lengths[n], r);
    run_stream(0, 3, 6);
    run_stream(0, 1, 5);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
