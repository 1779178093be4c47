// Reorder buffer and link transmitter: two tile writers on the core clock, bytes on the link clock.
module tb_reorder;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_dp_rst_n = 1'b0;
  logic        link_dp_rst_n = 1'b0;
  logic [1:0]  rate = 2'd3;
  logic [31:0] length = '0;

  logic        out_grant [2];
  logic        out_valid [2];
  logic [1:0]  out_slot [2];
  logic [5:0]  out_addr [2];
  logic [31:0] out_data [2];
  logic        out_last [2];
  logic [3:0]  slot_free;
  logic        block_sent;
  logic        rd_active;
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
  logic        bist_fail;

  real link_half = 5.0;
  int  errors = 0;

  always #3.6363 core_clk = !core_clk;
  always #(link_half) link_clk = !link_clk;

  tcm_reorder u_reorder (
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_dp_rst_n  (core_dp_rst_n),
    .out0_grant     (out_grant[0]),
    .out0_valid     (out_valid[0]),
    .out0_slot      (out_slot[0]),
    .out0_addr      (out_addr[0]),
    .out0_data      (out_data[0]),
    .out0_last      (out_last[0]),
    .out1_grant     (out_grant[1]),
    .out1_valid     (out_valid[1]),
    .out1_slot      (out_slot[1]),
    .out1_addr      (out_addr[1]),
    .out1_data      (out_data[1]),
    .out1_last      (out_last[1]),
    .slot_free      (slot_free),
    .block_sent     (block_sent),
    .link_clk       (link_clk),
    .link_dp_rst_n  (link_dp_rst_n),
    .link_stopped   (1'b0),
    .rd_active      (rd_active),
    .rd_avail       (rd_avail),
    .rd_slot        (rd_slot),
    .rd_men         (rd_men),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_done        (rd_done),
    .portb_core_sel (1'b0),
    .a_bist_en      (1'b0),
    .a_bist_men     (1'b0),
    .a_bist_wen     (1'b0),
    .a_bist_ren     (1'b0),
    .a_bist_addr    (8'd0),
    .a_bist_data    (1'b0),
    .a_bist_cmp     (1'b0),
    .a_bist_expect  (1'b0),
    .a_bist_clear   (1'b0),
    .b_bist_en      (1'b0),
    .b_bist_men     (1'b0),
    .b_bist_wen     (1'b0),
    .b_bist_ren     (1'b0),
    .b_bist_addr    (8'd0),
    .b_bist_data    (1'b0),
    .b_bist_cmp     (1'b0),
    .b_bist_expect  (1'b0),
    .b_bist_clear   (1'b0),
    .bist_fail      (bist_fail)
  );

  tcm_link_tx u_link_tx (
    .clk            (link_clk),
    .rst_n          (link_dp_rst_n),
    .rate           (rate),
    .length         (length),
    .rd_active      (rd_active),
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
    .core_rst_n     (core_rst_n),
    .stream_done    (stream_done)
  );

  // Tile writers: tile t writes blocks t, t + 2, ... from word 63 down after a random delay
  logic [31:0] block_words [64][64];
  int          blocks = 0;
  int          delay_max = 3000;
  int          written [2];
  int          sent = 0;

  always @(posedge core_clk)
    if (block_sent)
      sent++;

  // A writer restarts whenever either side is in reset, as a tile does under the datapath reset.
  for (genvar t = 0; t < 2; t++) begin : g_tile
    int block;
    int word;
    int delay;

    always @(negedge core_clk) begin
      if (!core_dp_rst_n || !link_dp_rst_n || blocks == 0) begin
        block = t;
        word = 63;
        delay = $urandom_range(delay_max);
        out_valid[t] = 1'b0;
      end else begin
        if (out_valid[t]) begin
          if (word == 0) begin
            written[t]++;
            block += 2;
            word = 63;
            delay = $urandom_range(delay_max);
          end else begin
            word--;
          end
        end
        out_valid[t] = 1'b0;
        if (block < blocks) begin
          if (delay > 0)
            delay--;
          else if ((word != 63 || slot_free[block % 4]) && out_grant[t]) begin
            out_valid[t] = 1'b1;
            out_slot[t] = 2'(block % 4);
            out_addr[t] = 6'(word);
            out_data[t] = block_words[block][word];
            out_last[t] = word == 0;
          end
        end
      end
    end
  end

  // Output capture
  logic [7:0] bytes [$];
  int         target_bytes;

  always @(posedge link_out_clk)
    if (link_out_valid)
      bytes.push_back(link_out_data);

  task automatic run_stream(input int total, input int rate_code, input real half_period);
    int steps;
    int bits_per_step;
    int block_bytes;
    int tail_bits;
    int expected;

    bits_per_step = rate_code + 8;
    block_bytes = 22 * bits_per_step;
    steps = (total + 3) / 4;
    target_bytes = (steps * bits_per_step + 7) / 8;
    tail_bits = (steps * bits_per_step) % 8;

    core_dp_rst_n = 1'b0;
    link_dp_rst_n = 1'b0;
    blocks = 0;
    #50;
    link_half = half_period;
    rate = 2'(rate_code);
    length = total;
    bytes.delete();
    sent = 0;
    written[0] = 0;
    written[1] = 0;
    for (int k = 0; k < 64; k++)
      for (int w = 0; w < 64; w++)
        block_words[k][w] = $urandom;
    core_dp_rst_n = 1'b1;
    #30;
    link_dp_rst_n = 1'b1;
    blocks = (target_bytes + block_bytes - 1) / block_bytes;

    fork
      wait (stream_done);
      begin
        #2000000;
        $display("ERROR: stream %0d rate %0d timed out with %0d bytes", total, rate_code, bytes.size());
        errors++;
      end
    join_any
    disable fork;
    #200;

    if (bytes.size() != target_bytes) begin
      $display("ERROR: stream %0d rate %0d sent %0d bytes, expected %0d", total, rate_code, bytes.size(),
               target_bytes);
      errors++;
    end
    if (sent != blocks) begin
      $display("ERROR: stream %0d: %0d blocks counted as sent, expected %0d", total, sent, blocks);
      errors++;
    end
    for (int n = 0; n < bytes.size() && n < target_bytes; n++) begin
      int block = n / block_bytes;
      int offset = n % block_bytes;
      expected = (block_words[block][offset / 4] >> (8 * (offset % 4))) & 32'hff;
      if (n == target_bytes - 1 && tail_bits != 0)
        expected = expected & ((1 << tail_bits) - 1);
      if (bytes[n] !== 8'(expected)) begin
        $display("ERROR: stream %0d rate %0d byte %0d (block %0d) is %h, expected %h", total, rate_code, n,
                 block, bytes[n], 8'(expected));
        errors++;
        break;
      end
    end
    $display("stream %0d rate %0d: %0d bytes, %0d blocks sent", total, rate_code, bytes.size(), sent);
    blocks = 0;
  endtask

  // A reset of one side in mid-stream empties the buffer on both sides
  task automatic cut_stream(input int side);
    int steps = 1000;
    int bytes_before;
    core_dp_rst_n = 1'b0;
    link_dp_rst_n = 1'b0;
    blocks = 0;
    #50;
    rate = 2'd3;
    length = 4 * steps;
    bytes.delete();
    core_dp_rst_n = 1'b1;
    #30;
    link_dp_rst_n = 1'b1;
    blocks = 6;
    wait (bytes.size() > 100 + 37 * side);
    #($urandom_range(200));
    if (side != 1)
      core_dp_rst_n = 1'b0;
    if (side != 0)
      link_dp_rst_n = 1'b0;
    #5;
    if (slot_free !== 4'b0000 || rd_avail !== 1'b0 || out_grant[0] || out_grant[1]) begin
      $display("ERROR: side %0d reset: slot_free %b, rd_avail %b", side, slot_free, rd_avail);
      errors++;
    end
    #40;
    blocks = 0;
    core_dp_rst_n = 1'b1;
    link_dp_rst_n = 1'b1;
    #200;
    bytes_before = bytes.size();
    if (slot_free !== 4'b1111 || rd_avail !== 1'b0) begin
      $display("ERROR: after side %0d reset: slot_free %b, rd_avail %b", side, slot_free, rd_avail);
      errors++;
    end
    #20000;
    if (bytes.size() != bytes_before) begin
      $display("ERROR: %0d bytes sent after the reset of side %0d", bytes.size() - bytes_before, side);
      errors++;
    end
    $display("cut by side %0d reset after %0d bytes", side, bytes_before);
  endtask

  initial begin
    #20;
    core_rst_n = 1'b1;
    run_stream(5633, 3, 5.0);
    run_stream(4000, 1, 5.0);
    delay_max = 200;
    run_stream(9000, 2, 5.0);
    run_stream(7041, 3, 11.3);
    delay_max = 3000;
    run_stream(6000, 0, 3.1);
    for (int side = 0; side < 3; side++) begin
      cut_stream(side);
      run_stream(2000 + 4 * side, side, 5.0);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
