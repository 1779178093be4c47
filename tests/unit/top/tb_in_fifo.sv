// Input FIFO on two asynchronous clocks, with resets of either side in mid-traffic.
module tb_in_fifo;

  logic       wr_clk = 1'b0;
  logic       rd_clk = 1'b0;
  logic       wr_rst_n = 1'b0;
  logic       rd_rst_n = 1'b0;
  logic       wr_en = 1'b0;
  logic [9:0] wr_data = '0;
  logic       wr_active;
  logic       wr_full;
  logic [5:0] wr_level;
  logic       rd_en = 1'b0;
  logic       rd_empty;
  logic [9:0] rd_data;

  real wr_half = 5.0;
  real rd_half = 3.6363;
  int  errors = 0;
  int  reads = 0;
  int  writes = 0;
  int  resets = 0;

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  tcm_in_fifo dut (
    .test_mode (1'b0),
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_active (wr_active),
    .wr_full   (wr_full),
    .wr_level  (wr_level),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_en     (rd_en),
    .rd_empty  (rd_empty),
    .rd_data   (rd_data)
  );

  // Reference queue, emptied by every reset
  logic [9:0] expected [$];
  int         write_percent = 70;
  int         read_percent = 70;

  always @(negedge wr_rst_n or negedge rd_rst_n)
    expected.delete();

  always @(posedge wr_clk) begin
    automatic logic accepted = wr_en && !wr_full;
    if (wr_rst_n && rd_rst_n && accepted) begin
      expected.push_back(wr_data);
      writes++;
    end
    if (wr_level > 6'd32) begin
      $display("ERROR: level %0d", wr_level);
      errors++;
    end
    #0.5;
    if ((!wr_rst_n || !rd_rst_n) && !wr_full) begin
      $display("ERROR: write side not full while a side is in reset");
      errors++;
    end
    wr_en <= ($urandom_range(99) < write_percent);
    if (accepted)
      wr_data <= wr_data + 10'd1;
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && wr_rst_n && rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR: read %h from a FIFO that should be empty", rd_data);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("ERROR: read %h, expected %h", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      reads++;
    end
    #0.5;
    if ((!wr_rst_n || !rd_rst_n) && !rd_empty) begin
      $display("ERROR: read side not empty while a side is in reset");
      errors++;
    end
    rd_en <= ($urandom_range(99) < read_percent);
  end

  task automatic pulse_reset(input bit write_side, input real length_ns);
    if (write_side)
      wr_rst_n = 1'b0;
    else
      rd_rst_n = 1'b0;
    #(length_ns);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    resets++;
  endtask

  // Fill test: with the reader stopped the FIFO takes exactly 32 entries
  task automatic fill_check;
    int taken;
    read_percent = 0;
    #800;
    write_percent = 0;
    #100;
    taken = expected.size();
    if (taken != 32 || !wr_full || wr_level != 6'd32) begin
      $display("ERROR: full FIFO holds %0d, level %0d, full %b", taken, wr_level, wr_full);
      errors++;
    end
    read_percent = 100;
    #400;
    if (expected.size() != 0 || !rd_empty) begin
      $display("ERROR: %0d entries left after draining", expected.size());
      errors++;
    end
  endtask

  initial begin
    #40;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    fill_check();

    // Random traffic with resets of either side at random points
    write_percent = 70;
    read_percent = 70;
    for (int round = 0; round < 100; round++) begin
      #($urandom_range(400, 50));
      pulse_reset(round[0], 40.0 + real'($urandom_range(30)));
      if (round == 50) begin
        wr_half = 3.3;
        rd_half = 4.9;
      end
    end

    // Slow reader after a change of clock ratio
    write_percent = 90;
    read_percent = 30;
    #2000;
    fill_check();

    $display("fifo: %0d writes, %0d reads, %0d resets", writes, reads, resets);
    if (errors == 0 && reads > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
