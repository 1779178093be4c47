// Link receiver with the input FIFO: ready threshold, late stop, overflow and stream length.
module tb_link_rx;

  logic        link_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_side_rst_n = 1'b1;
  logic        link_in_valid = 1'b0;
  logic [4:0]  link_in_i = '0;
  logic [4:0]  link_in_q = '0;
  logic        link_in_ready;
  logic [31:0] length = '0;
  logic        fifo_wr_en;
  logic [9:0]  fifo_wr_data;
  logic        fifo_wr_active;
  logic        fifo_wr_full;
  logic [5:0]  fifo_wr_level;
  logic        fifo_rd_en = 1'b0;
  logic        fifo_rd_empty;
  logic [9:0]  fifo_rd_data;
  logic        overflow;

  int errors = 0;

  always #5 link_clk = !link_clk;
  always #3.6363 core_clk = !core_clk;

  tcm_link_rx dut (
    .clk            (link_clk),
    .rst_n          (rst_n),
    .link_in_valid  (link_in_valid),
    .link_in_i      (link_in_i),
    .link_in_q      (link_in_q),
    .link_in_ready  (link_in_ready),
    .length         (length),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_active (fifo_wr_active),
    .fifo_wr_full   (fifo_wr_full),
    .fifo_wr_level  (fifo_wr_level),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .overflow       (overflow)
  );

  tcm_in_fifo u_fifo (
    .test_mode (1'b0),
    .wr_clk    (link_clk),
    .wr_rst_n  (rst_n),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_active (fifo_wr_active),
    .wr_full   (fifo_wr_full),
    .wr_level  (fifo_wr_level),
    .rd_clk    (core_clk),
    .rd_rst_n  (rst_n && core_side_rst_n),
    .rd_en     (fifo_rd_en),
    .rd_empty  (fifo_rd_empty),
    .rd_data   (fifo_rd_data)
  );

  // Source: stops a given number of cycles after it sees ready low
  int         stop_delay = 8;
  bit         obey_ready = 1'b1;
  int         sent = 0;
  int         to_send = 0;
  logic [9:0] next_symbol = '0;
  logic [7:0] ready_history = '1;

  always @(posedge link_clk) begin
    ready_history <= {ready_history[6:0], link_in_ready};
    #0.5;
    if (sent < to_send && (!obey_ready || ready_history[stop_delay - 1] || link_in_ready)) begin
      link_in_valid = 1'b1;
      {link_in_q, link_in_i} = next_symbol;
      next_symbol = next_symbol + 10'd1;
      sent++;
    end else begin
      link_in_valid = 1'b0;
    end
  end

  // Reader on the core side
  int         read_percent = 100;
  int         received = 0;
  logic [9:0] expect_symbol = '0;
  bit         resync = 1'b0;

  always @(posedge core_clk) begin
    if (fifo_rd_en && !fifo_rd_empty) begin
      if (!resync && fifo_rd_data !== expect_symbol) begin
        $display("ERROR: symbol %0d is %h, expected %h", received, fifo_rd_data, expect_symbol);
        errors++;
      end
      expect_symbol = fifo_rd_data + 10'd1;
      resync = 1'b0;
      received++;
    end
    #0.5;
    fifo_rd_en = $urandom_range(99) < read_percent;
  end

  // Ready must be low whenever 16 or fewer entries are free
  always @(posedge link_clk)
    if (link_in_ready && fifo_wr_level > 6'd16) begin
      $display("ERROR: ready high with level %0d", fifo_wr_level);
      errors++;
    end

  task automatic restart(input int total);
    rst_n = 1'b0;
    length = total;
    sent = 0;
    received = 0;
    to_send = 0;
    next_symbol = '0;
    expect_symbol = '0;
    #40;
    if (link_in_ready) begin
      $display("ERROR: ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    #100;
  endtask

  initial begin
    // Slow reader with a source that stops 8 cycles late never overflows
    restart(0);
    read_percent = 10;
    to_send = 3000;
    #60000;
    if (overflow || received < 600) begin
      $display("ERROR: late stop run: overflow %b, %0d received", overflow, received);
      errors++;
    end
    read_percent = 100;
    #2000;

    // A source that ignores ready overflows, and the flag reaches the core
    restart(0);
    obey_ready = 1'b0;
    read_percent = 0;
    to_send = 50;
    #1000;
    if (!overflow) begin
      $display("ERROR: no overflow after 50 symbols into a stopped FIFO");
      errors++;
    end
    obey_ready = 1'b1;
    read_percent = 100;
    #500;

    // The stream length closes the input: ready stays low and extra symbols are dropped
    restart(437);
    obey_ready = 1'b0;
    to_send = 500;
    #8000;
    if (received != 437 || link_in_ready || overflow) begin
      $display("ERROR: length run: %0d received, ready %b, overflow %b", received, link_in_ready, overflow);
      errors++;
    end
    obey_ready = 1'b1;

    // A reset of the core side alone empties the FIFO and starts a new count
    restart(437);
    to_send = 2000;
    wait (received == 200);
    core_side_rst_n = 1'b0;
    #50;
    received = 0;
    resync = 1'b1;
    core_side_rst_n = 1'b1;
    #10000;
    if (received != 437 || link_in_ready) begin
      $display("ERROR: core side reset run: %0d received after the reset, ready %b", received, link_in_ready);
      errors++;
    end

    // A soft reset clears overflow and reopens the input
    restart(20);
    to_send = 20;
    #1000;
    if (received != 20 || overflow) begin
      $display("ERROR: restart run: %0d received, overflow %b", received, overflow);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
