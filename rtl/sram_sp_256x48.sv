// 256x48 single-port SRAM: macro, clock gates, read register and BIST compare.
//
// The functional and BIST pins go straight to the macro, whose clock runs only in cycles with
// an access on the port that BIST_EN selects. The read register loads the macro output on the
// edge after a read and holds it until the next read returns. In BIST the word in the read
// register is compared with the expected bit whenever bist_cmp is high, and a mismatch sets
// bist_fail until rst_n or bist_clear.
module sram_sp_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Enables seen by the macro
  logic access;
  logic read;

  assign access = bist_en ? bist_men : men;
  assign read = access & (bist_en ? bist_ren : ren);

  // Macro
  logic        macro_clk;
  logic [47:0] macro_dout;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({48{bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Read register
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n)
    if (!rst_n)
      dout <= '0;
    else
      dout <= macro_dout;

  // BIST compare
  logic mismatch;

  assign mismatch = bist_en & bist_cmp & (dout != {48{bist_expect}});

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;

endmodule
