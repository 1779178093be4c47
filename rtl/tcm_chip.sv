// Stratford-TCMD chip: pad ring and core.
module tcm_chip (
  input  logic       link_in_clk,
  input  logic       link_in_valid,
  input  logic [4:0] link_in_i,
  input  logic [4:0] link_in_q,
  output logic       link_in_ready,

  output logic       link_out_clk,
  output logic       link_out_valid,
  output logic [7:0] link_out_data,

  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

  // Core side of the pads
  logic       link_in_clk_core;
  logic       link_in_valid_core;
  logic [4:0] link_in_i_core;
  logic [4:0] link_in_q_core;
  logic       link_in_ready_core;
  logic       link_out_clk_core;
  logic       link_out_valid_core;
  logic [7:0] link_out_data_core;
  logic       core_clk_core;
  logic       rst_n_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       irq_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [2:0] scan_in_core;
  logic [2:0] scan_out_core;

  // Supply pins stay open here, because the pad ring and the grid join them
  // in the layout. Each side lists its pads in placement order, from its
  // south or west end, as the pinout table does.

  // West side
  sg13g2_IOPadOut16mA u_pad_link_in_ready (
    .pad (link_in_ready),
    .c2p (link_in_ready_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  sg13g2_IOPadIn u_pad_link_in_valid (
    .pad (link_in_valid),
    .p2c (link_in_valid_core)
  );

  sg13g2_IOPadIn u_pad_link_in_i_0 (
    .pad (link_in_i[0]),
    .p2c (link_in_i_core[0])
  );

  sg13g2_IOPadIn u_pad_link_in_i_1 (
    .pad (link_in_i[1]),
    .p2c (link_in_i_core[1])
  );

  sg13g2_IOPadIn u_pad_link_in_i_2 (
    .pad (link_in_i[2]),
    .p2c (link_in_i_core[2])
  );

  sg13g2_IOPadIn u_pad_link_in_i_3 (
    .pad (link_in_i[3]),
    .p2c (link_in_i_core[3])
  );

  sg13g2_IOPadIn u_pad_link_in_i_4 (
    .pad (link_in_i[4]),
    .p2c (link_in_i_core[4])
  );

  sg13g2_IOPadIn u_pad_link_in_clk (
    .pad (link_in_clk),
    .p2c (link_in_clk_core)
  );

  sg13g2_IOPadIn u_pad_link_in_q_0 (
    .pad (link_in_q[0]),
    .p2c (link_in_q_core[0])
  );

  sg13g2_IOPadIn u_pad_link_in_q_1 (
    .pad (link_in_q[1]),
    .p2c (link_in_q_core[1])
  );

  sg13g2_IOPadIn u_pad_link_in_q_2 (
    .pad (link_in_q[2]),
    .p2c (link_in_q_core[2])
  );

  sg13g2_IOPadIn u_pad_link_in_q_3 (
    .pad (link_in_q[3]),
    .p2c (link_in_q_core[3])
  );

  sg13g2_IOPadIn u_pad_link_in_q_4 (
    .pad (link_in_q[4]),
    .p2c (link_in_q_core[4])
  );

  // East side
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  sg13g2_IOPadOut16mA u_pad_link_out_data_0 (
    .pad (link_out_data[0]),
    .c2p (link_out_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_data_1 (
    .pad (link_out_data[1]),
    .c2p (link_out_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_data_2 (
    .pad (link_out_data[2]),
    .c2p (link_out_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  sg13g2_IOPadOut16mA u_pad_link_out_data_3 (
    .pad (link_out_data[3]),
    .c2p (link_out_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_clk (
    .pad (link_out_clk),
    .c2p (link_out_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_link_out_valid (
    .pad (link_out_valid),
    .c2p (link_out_valid_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  sg13g2_IOPadOut16mA u_pad_link_out_data_4 (
    .pad (link_out_data[4]),
    .c2p (link_out_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_data_5 (
    .pad (link_out_data[5]),
    .c2p (link_out_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_data_6 (
    .pad (link_out_data[6]),
    .c2p (link_out_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_link_out_data_7 (
    .pad (link_out_data[7]),
    .c2p (link_out_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // South side
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut4mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  // North side
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  tcm_core u_core (
    .link_in_clk    (link_in_clk_core),
    .link_in_valid  (link_in_valid_core),
    .link_in_i      (link_in_i_core),
    .link_in_q      (link_in_q_core),
    .link_in_ready  (link_in_ready_core),
    .link_out_clk   (link_out_clk_core),
    .link_out_valid (link_out_valid_core),
    .link_out_data  (link_out_data_core),
    .core_clk_in    (core_clk_core),
    .rst_n          (rst_n_core),
    .spi_sck        (spi_sck_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .irq            (irq_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        (scan_in_core),
    .scan_out       (scan_out_core)
  );

endmodule
