// Reset and test control: test clock muxes, reset synchronizers, the datapath soft reset and
// the link clock watchdog.
//
// The datapath soft reset takes the core part at the next core edge and the link part at once,
// through the asynchronous assert of its reset synchronizer. When soft_reset falls, the core
// part leaves reset only after the link part's reset has come back through a synchronizer into
// the core domain, and the link part follows two link edges after the core part. The link part
// asserts without its clock, so the acknowledge returns within three core cycles even when
// link_clk has stopped, and the core part never waits for link_clk.
module tcm_rst (
  input  logic core_clk_in,
  input  logic link_in_clk,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic soft_reset,

  output logic core_clk,
  output logic link_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic core_dp_rst_n,
  output logic link_rst_n,
  output logic link_dp_rst_n,
  output logic spi_rst_n,
  output logic link_stopped
);

  // Clocks
  assign core_clk = core_clk_in;

  clock_mux u_link_clk_mux (
    .clk0    (link_in_clk),
    .clk1    (core_clk_in),
    .sel     (test_mode),
    .clk_out (link_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (core_clk_in),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // Chip reset
  // In test mode scan_en holds every reset inactive, so that a shift never passes through a
  // flop that rst_n is clearing. The SPI front end takes rst_n directly and waits for
  // spi_cs_n high before its first frame.
  logic chip_rst_n;

  assign chip_rst_n = rst_n | (test_mode & scan_en);
  assign spi_rst_n = chip_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk_in),
    .rst_n     (chip_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_rst (
    .clk       (link_clk),
    .rst_n     (chip_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // Datapath reset, core part
  logic core_dp_active;
  logic link_dp_seen_active;

  always_ff @(posedge core_clk_in or negedge core_rst_n)
    if (!core_rst_n)
      core_dp_active <= 1'b0;
    else if (soft_reset)
      core_dp_active <= 1'b0;
    else if (!link_dp_seen_active)
      core_dp_active <= 1'b1;

  assign core_dp_rst_n = test_mode ? chip_rst_n : core_dp_active;

  // Datapath reset, link part and its acknowledge
  reset_sync u_link_dp_rst (
    .clk       (link_clk),
    .rst_n     (core_dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_dp_rst_n)
  );

  sync_2ff u_link_dp_ack (
    .clk   (core_clk_in),
    .rst_n (core_rst_n),
    .d     (link_dp_rst_n),
    .q     (link_dp_seen_active)
  );

  // Link clock watchdog
  logic       link_toggle;
  logic       link_toggle_sync;
  logic       link_toggle_seen;
  logic [5:0] idle_cycles;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n)
      link_toggle <= 1'b0;
    else
      link_toggle <= !link_toggle;

  sync_2ff u_link_toggle_sync (
    .clk   (core_clk_in),
    .rst_n (core_rst_n),
    .d     (link_toggle),
    .q     (link_toggle_sync)
  );

  always_ff @(posedge core_clk_in or negedge core_rst_n)
    if (!core_rst_n) begin
      link_toggle_seen <= 1'b0;
      idle_cycles <= '0;
      link_stopped <= 1'b0;
    end else begin
      link_toggle_seen <= link_toggle_sync;
      if (link_toggle_sync != link_toggle_seen) begin
        idle_cycles <= '0;
        link_stopped <= 1'b0;
      end else if (idle_cycles == 6'd63) begin
        link_stopped <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end

endmodule
