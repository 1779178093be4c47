// SPI slave and register file: frames, aborted frames, resets cut into frames, W1C races.
module tb_spi_regs;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        stream_done = 1'b0;
  logic        overflow = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [12:0] bist_fail = '0;
  logic        block_sent = 1'b0;

  logic        core_rst_n;
  logic        reg_access;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;
  logic [1:0]  rate;
  logic [31:0] length;
  logic        soft_reset;
  logic        bist_start;
  logic        irq;

  int errors = 0;
  int checks = 0;
  int bist_starts = 0;

  always #3.6363 core_clk = !core_clk;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tcm_spi u_spi (
    .test_mode  (1'b0),
    .spi_clk    (spi_sck),
    .spi_rst_n  (rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  tcm_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .rate        (rate),
    .length      (length),
    .soft_reset  (soft_reset),
    .bist_start  (bist_start),
    .stream_done (stream_done),
    .overflow    (overflow),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .block_sent  (block_sent),
    .irq         (irq)
  );

  int accesses = 0;

  always @(posedge core_clk) begin
    if (bist_start)
      bist_starts++;
    if (reg_access)
      accesses++;
  end

  // SPI host, mode 0 at 20 MHz. A frame of total_edges rising edges is sent;
  // reset_at > 0 drops rst_n before edge reset_at - 2 and raises it just
  // before edge reset_at.
  localparam real SckHalf = 25.0;

  task automatic frame(input logic [23:0] mosi_bits, input int total_edges, output logic [7:0] miso_byte,
                       input int reset_at = 0);
    logic [23:0] sampled = '0;
    spi_cs_n = 1'b0;
    #(SckHalf);
    for (int e = 1; e <= total_edges; e++) begin
      spi_mosi = mosi_bits[24 - e];
      if (reset_at > 0 && e == reset_at - 2)
        rst_n = 1'b0;
      if (reset_at > 0 && e == reset_at)
        rst_n = 1'b1;
      #(SckHalf);
      spi_sck = 1'b1;
      sampled[24 - e] = spi_miso;
      #(SckHalf);
      spi_sck = 1'b0;
    end
    #(SckHalf);
    spi_cs_n = 1'b1;
    #(2.0 * SckHalf);
    miso_byte = sampled[7:0];
    if (sampled[23:8] !== 16'h0000) begin
      $display("ERROR: MISO not 0 outside the data byte (%h)", sampled);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [7:0] data);
    logic [7:0] unused;
    frame({1'b0, addr, data, 8'h00}, 16, unused);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [7:0] data);
    frame({1'b1, addr, 8'h00, 8'h00}, 24, data);
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [7:0] value, input string what);
    logic [7:0] data;
    read_reg(addr, data);
    checks++;
    if (data !== value) begin
      $display("ERROR: %s: register %h reads %h, expected %h", what, addr, data, value);
      errors++;
    end
  endtask

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  initial begin
    logic [7:0] data;
    int         access_mark;

    #60;
    rst_n = 1'b1;
    #100;

    // Reset values
    expect_reg(7'h00, 8'hd4, "ID");
    expect_reg(7'h01, 8'h01, "CTRL after reset");
    expect_reg(7'h02, 8'h03, "RATE after reset");
    expect_reg(7'h04, 8'h00, "LENGTH0 after reset");
    expect_reg(7'h03, 8'h00, "STATUS after reset");
    check(soft_reset, "soft reset after rst_n");

    // Configuration in soft reset
    write_reg(7'h02, 8'h01);
    write_reg(7'h04, 8'h78);
    write_reg(7'h05, 8'h56);
    write_reg(7'h06, 8'h34);
    write_reg(7'h07, 8'h12);
    expect_reg(7'h02, 8'h01, "RATE written");
    check(length == 32'h12345678 && rate == 2'd1, "length and rate outputs");
    expect_reg(7'h06, 8'h34, "LENGTH2 written");

    // Release, then configuration writes are ignored
    write_reg(7'h01, 8'h00);
    check(!soft_reset, "soft reset released");
    write_reg(7'h02, 8'h02);
    write_reg(7'h04, 8'h00);
    expect_reg(7'h02, 8'h01, "RATE write outside soft reset");
    expect_reg(7'h04, 8'h78, "LENGTH0 write outside soft reset");
    expect_reg(7'h03, 8'h10, "STATUS busy while running");

    // Aborted frames
    frame({1'b0, 7'h09, 8'h03, 8'h00}, 15, data);
    expect_reg(7'h09, 8'h00, "write frame cut after 15 edges");
    frame({1'b1, 7'h00, 16'h0000}, 5, data);
    frame({1'b1, 7'h00, 16'h0000}, 20, data);
    expect_reg(7'h00, 8'hd4, "read after aborted frames");

    // Long write frame writes once
    frame({1'b0, 7'h09, 8'h01, 8'hff}, 24, data);
    expect_reg(7'h09, 8'h01, "write frame with extra bits");

    // Status inputs
    overflow = 1'b1;
    bist_fail = 13'h1041;
    #20;
    expect_reg(7'h03, 8'h1c, "STATUS overflow and fail");
    expect_reg(7'h0a, 8'h01, "BIST_FAIL0");
    expect_reg(7'h0b, 8'h01, "BIST_FAIL1");
    expect_reg(7'h0c, 8'h01, "BIST_FAIL2");
    overflow = 1'b0;
    bist_fail = '0;

    // Stream done interrupt, enable and clear
    stream_done = 1'b1;
    #50;
    check(irq, "irq on stream done with enable set");
    expect_reg(7'h08, 8'h01, "IRQ_STATUS stream done");
    expect_reg(7'h03, 8'h01, "STATUS stream done");
    write_reg(7'h08, 8'h01);
    #20;
    check(!irq, "irq cleared by W1C");
    expect_reg(7'h08, 8'h00, "IRQ_STATUS cleared");
    stream_done = 1'b0;

    // A set in the same cycle as the clear wins
    fork
      write_reg(7'h08, 8'h01);
      begin
        @(posedge reg_access);
        stream_done = 1'b1;
      end
    join
    expect_reg(7'h08, 8'h01, "set wins over W1C in the same cycle");
    write_reg(7'h08, 8'h01);
    expect_reg(7'h08, 8'h00, "IRQ_STATUS cleared again");
    stream_done = 1'b0;

    // Sent-block counter, read low byte first
    for (int n = 0; n < 300; n++) begin
      @(negedge core_clk);
      block_sent = 1'b1;
      @(negedge core_clk);
      block_sent = 1'b0;
    end
    expect_reg(7'h0d, 8'd44, "BLOCKS0");
    expect_reg(7'h0e, 8'd1, "BLOCKS1");

    // BIST start sets the soft reset, and a start while busy is ignored
    write_reg(7'h01, 8'h02);
    check(bist_starts == 1, "one BIST start pulse");
    check(soft_reset, "soft reset with BIST start");
    expect_reg(7'h01, 8'h01, "CTRL after BIST start");
    expect_reg(7'h0d, 8'h00, "BLOCKS cleared by soft reset");
    bist_busy = 1'b1;
    write_reg(7'h01, 8'h00);
    check(soft_reset, "soft reset held while BIST runs");
    write_reg(7'h01, 8'h02);
    check(bist_starts == 1, "start ignored while BIST runs");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    #30;
    expect_reg(7'h08, 8'h02, "IRQ_STATUS BIST done");
    bist_done = 1'b0;
    write_reg(7'h01, 8'h00);

    // rst_n released at each edge of a write frame and of a read frame
    for (int edge_index = 3; edge_index <= 24; edge_index++) begin
      // No access may follow the release of rst_n inside the frame.
      access_mark = accesses;
      frame({1'b0, 7'h09, 8'h02, 8'h00}, 24, data, edge_index);
      check(accesses - access_mark == (edge_index - 2 > 16 ? 1 : 0), $sformatf("accesses of write frame cut at edge %0d", edge_index));
      expect_reg(7'h09, 8'h00, $sformatf("write frame cut by rst_n at edge %0d", edge_index));
      // Bits that the host sampled before rst_n fell are real data.
      access_mark = accesses;
      frame({1'b1, 7'h00, 16'h0000}, 24, data, edge_index);
      check(accesses - access_mark == (edge_index - 2 > 8 ? 1 : 0), $sformatf("accesses of read frame cut at edge %0d", edge_index));
      checks++;
      if (data !== (8'hd4 & ~(8'hff >> (edge_index > 19 ? edge_index - 19 : 0)))) begin
        $display("ERROR: read frame cut by rst_n at edge %0d returned %h", edge_index, data);
        errors++;
      end
      write_reg(7'h09, 8'h03);
      expect_reg(7'h09, 8'h03, $sformatf("first frame after rst_n at edge %0d", edge_index));
    end

    $display("spi_regs: %0d checks", checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
