// 256x48 single-port SRAM: macro, clock gates, read register and BIST compare.
//
// The functional pins go straight to the macro, and the BIST bundle passes one register beside
// the macro first, compare inputs included, so BIST acts one cycle after the controller drives
// it. The macro clock runs only in cycles with an access on the port that BIST_EN selects. The
// read register loads the macro output on the edge after a read and holds it until the next
// read returns. In BIST the word in the read register is compared with the expected bit
// whenever the compare strobe is high, and a mismatch sets bist_fail until rst_n or bist_clear.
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

  // Local reset
  // The wrapper's flops take rst_n from a stage of their own beside the macro, so the reset net
  // from the tile boundary ends at two flops. The stage's flops are in the scan chains, so
  // scan_en holds its output inactive during shift, when rst_n is inactive too. An OR is used
  // rather than a bypass mux, because synthesis merges such a mux with the one upstream and
  // leaves a timed arc from rst_n around the stage.
  logic local_released;
  logic local_rst_n;

  sync_2ff u_local_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (local_released)
  );

  assign local_rst_n = local_released | scan_en;

  // BIST bundle register
  // The controller drives all 13 macros from one place, so its nets cross the die. Taking them
  // into a register here leaves only a short net from the register to the macro pins.
  logic       macro_bist_en;
  logic       macro_bist_men;
  logic       macro_bist_wen;
  logic       macro_bist_ren;
  logic [7:0] macro_bist_addr;
  logic       macro_bist_data;
  logic       compare_strobe;
  logic       compare_expect;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      macro_bist_en <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
      macro_bist_addr <= '0;
      macro_bist_data <= 1'b0;
      compare_strobe <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      macro_bist_en <= bist_en;
      macro_bist_men <= bist_men;
      macro_bist_wen <= bist_wen;
      macro_bist_ren <= bist_ren;
      macro_bist_addr <= bist_addr;
      macro_bist_data <= bist_data;
      compare_strobe <= bist_cmp;
      compare_expect <= bist_expect;
    end

  // Enables seen by the macro
  logic access;
  logic read;

  assign access = macro_bist_en ? macro_bist_men : men;
  assign read = access & (macro_bist_en ? macro_bist_ren : ren);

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
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  ({48{macro_bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Read register
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge local_rst_n)
    if (!local_rst_n)
      dout <= '0;
    else
      dout <= macro_dout;

  // BIST compare
  logic mismatch;

  assign mismatch = macro_bist_en & compare_strobe & (dout != {48{compare_expect}});

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;

endmodule
