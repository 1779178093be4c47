// Reset check of a tcm_chip netlist in four states: no control output is unknown after rst_n
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 3.63635;
  localparam real LINK_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real WATCH_NS = 1500.0;

  logic core_clk = 1'b0;
  logic link_in_clk = 1'b0;
  logic rst_n = 1'b0;

  wire irq, link_in_ready, link_out_clk, link_out_valid, spi_miso;
  wire [7:0] link_out_data;
  wire [2:0] scan_out;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LINK_HALF_NS) link_in_clk = ~link_in_clk;

  // Every other input rests at its idle level: no link traffic, no SPI
  // frame, functional mode.
  tcm_chip dut (
    .core_clk(core_clk),
    .irq(irq),
    .link_in_clk(link_in_clk),
    .link_in_ready(link_in_ready),
    .link_in_valid(1'b0),
    .link_out_clk(link_out_clk),
    .link_out_valid(link_out_valid),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .spi_cs_n(1'b1),
    .spi_miso(spi_miso),
    .spi_mosi(1'b0),
    .spi_sck(1'b0),
    .test_mode(1'b0),
    .link_in_i(5'd0),
    .link_in_q(5'd0),
    .link_out_data(link_out_data),
    .scan_in(3'd0),
    .scan_out(scan_out)
  );

  wire [6:0] controls = {link_in_ready, link_out_valid, irq, spi_miso, scan_out};
  int unknowns = 0;
  int samples = 0;

  // Outputs are sampled at both clocks' falling edges, away from the
  // rising edges at which the registers behind them change.
  task automatic sample(string clock);
    samples++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $error("xcheck: unknown control output at %0.3f ns (%s): link_in_ready=%b link_out_valid=%b irq=%b spi_miso=%b scan_out=%b",
               $realtime, clock, link_in_ready, link_out_valid, irq, spi_miso, scan_out);
    end
  endtask

  initial begin
    #(RESET_NS) rst_n = 1'b1;
    fork
      forever @(negedge core_clk) sample("core_clk");
      forever @(negedge link_in_clk) sample("link_in_clk");
      #(WATCH_NS);
    join_any
    disable fork;
    if (unknowns == 0 && samples > 0)
      $display("xcheck: PASS, %0d samples in %0.0f ns after rst_n rose", samples, WATCH_NS);
    else
      $error("xcheck: FAIL, %0d of %0d samples unknown", unknowns, samples);
    $finish;
  end

endmodule
