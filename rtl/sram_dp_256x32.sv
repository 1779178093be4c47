// 256x32 two-port SRAM: macro, clock gates, read registers and BIST compare of both ports.
//
// Port A runs on the core clock, and port B on b_clk, which the glitch-free mux takes from the
// link clock in use and from the core clock while BIST tests port B. Both BIST bundles pass one
// register on the core clock beside the macro, so BIST acts one cycle after the controller
// drives it. Each port's macro clock runs only in cycles with an access, and each read register
// loads on the edge after a read. Both ports compare their read register in BIST and share one
// sticky fail flag.
module sram_dp_256x32 (
  input  logic        a_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic        a_bist_data,
  input  logic        a_bist_cmp,
  input  logic        a_bist_expect,
  input  logic        a_bist_clear,

  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic        b_bist_data,
  input  logic        b_bist_cmp,
  input  logic        b_bist_expect,
  input  logic        b_bist_clear,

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
    .clk   (a_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (local_released)
  );

  assign local_rst_n = local_released | scan_en;

  // BIST bundle registers
  // Port B's bundle is taken on the core clock as well. In BIST its pins are timed on the core
  // clock through the mux, and in function they are held low, as the controller's were.
  logic       a_macro_bist_en;
  logic       a_macro_bist_men;
  logic       a_macro_bist_wen;
  logic       a_macro_bist_ren;
  logic [7:0] a_macro_bist_addr;
  logic       a_macro_bist_data;
  logic       a_compare_strobe;
  logic       a_compare_expect;
  logic       b_macro_bist_en;
  logic       b_macro_bist_men;
  logic       b_macro_bist_wen;
  logic       b_macro_bist_ren;
  logic [7:0] b_macro_bist_addr;
  logic       b_macro_bist_data;
  logic       b_compare_strobe;
  logic       b_compare_expect;

  always_ff @(posedge a_clk or negedge local_rst_n)
    if (!local_rst_n) begin
      a_macro_bist_en <= 1'b0;
      a_macro_bist_men <= 1'b0;
      a_macro_bist_wen <= 1'b0;
      a_macro_bist_ren <= 1'b0;
      a_macro_bist_addr <= '0;
      a_macro_bist_data <= 1'b0;
      a_compare_strobe <= 1'b0;
      a_compare_expect <= 1'b0;
      b_macro_bist_en <= 1'b0;
      b_macro_bist_men <= 1'b0;
      b_macro_bist_wen <= 1'b0;
      b_macro_bist_ren <= 1'b0;
      b_macro_bist_addr <= '0;
      b_macro_bist_data <= 1'b0;
      b_compare_strobe <= 1'b0;
      b_compare_expect <= 1'b0;
    end else begin
      a_macro_bist_en <= a_bist_en;
      a_macro_bist_men <= a_bist_men;
      a_macro_bist_wen <= a_bist_wen;
      a_macro_bist_ren <= a_bist_ren;
      a_macro_bist_addr <= a_bist_addr;
      a_macro_bist_data <= a_bist_data;
      a_compare_strobe <= a_bist_cmp;
      a_compare_expect <= a_bist_expect;
      b_macro_bist_en <= b_bist_en;
      b_macro_bist_men <= b_bist_men;
      b_macro_bist_wen <= b_bist_wen;
      b_macro_bist_ren <= b_bist_ren;
      b_macro_bist_addr <= b_bist_addr;
      b_macro_bist_data <= b_bist_data;
      b_compare_strobe <= b_bist_cmp;
      b_compare_expect <= b_bist_expect;
    end

  // Enables seen by the macro
  logic a_access;
  logic a_read;
  logic b_access;
  logic b_read;

  assign a_access = a_macro_bist_en ? a_macro_bist_men : a_men;
  assign a_read = a_access & (a_macro_bist_en ? a_macro_bist_ren : a_ren);
  assign b_access = b_macro_bist_en ? b_macro_bist_men : b_men;
  assign b_read = b_access & (b_macro_bist_en ? b_macro_bist_ren : b_ren);

  // Macro
  logic        a_macro_clk;
  logic        b_macro_clk;
  logic [31:0] a_macro_dout;
  logic [31:0] b_macro_dout;

  clock_gate u_a_macro_gate (
    .clk         (a_clk),
    .enable      (a_access),
    .test_enable (scan_en),
    .gated_clk   (a_macro_clk)
  );

  clock_gate u_b_macro_gate (
    .clk         (b_clk),
    .enable      (b_access),
    .test_enable (scan_en),
    .gated_clk   (b_macro_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_macro_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_macro_clk),
    .A_BIST_EN   (a_macro_bist_en),
    .A_BIST_MEN  (a_macro_bist_men),
    .A_BIST_WEN  (a_macro_bist_wen),
    .A_BIST_REN  (a_macro_bist_ren),
    .A_BIST_ADDR (a_macro_bist_addr),
    .A_BIST_DIN  ({32{a_macro_bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_macro_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_macro_clk),
    .B_BIST_EN   (b_macro_bist_en),
    .B_BIST_MEN  (b_macro_bist_men),
    .B_BIST_WEN  (b_macro_bist_wen),
    .B_BIST_REN  (b_macro_bist_ren),
    .B_BIST_ADDR (b_macro_bist_addr),
    .B_BIST_DIN  ({32{b_macro_bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Port A read register
  logic a_read_pending;
  logic a_read_clk;

  always_ff @(posedge a_clk or negedge local_rst_n)
    if (!local_rst_n)
      a_read_pending <= 1'b0;
    else
      a_read_pending <= a_read;

  clock_gate u_a_read_gate (
    .clk         (a_clk),
    .enable      (a_read_pending),
    .test_enable (scan_en),
    .gated_clk   (a_read_clk)
  );

  always_ff @(posedge a_read_clk or negedge local_rst_n)
    if (!local_rst_n)
      a_dout <= '0;
    else
      a_dout <= a_macro_dout;

  // Port B read register
  // These flops take the core-domain rst_n because the link domain's own reset never leaves
  // reset while link_clk is stopped, and BIST must still test port B then. The release is safe:
  // port B is idle around every rst_n release, so read_pending holds 0 and its gate is shut.
  logic b_read_pending;
  logic b_read_clk;

  always_ff @(posedge b_clk or negedge local_rst_n)
    if (!local_rst_n)
      b_read_pending <= 1'b0;
    else
      b_read_pending <= b_read;

  clock_gate u_b_read_gate (
    .clk         (b_clk),
    .enable      (b_read_pending),
    .test_enable (scan_en),
    .gated_clk   (b_read_clk)
  );

  always_ff @(posedge b_read_clk or negedge local_rst_n)
    if (!local_rst_n)
      b_dout <= '0;
    else
      b_dout <= b_macro_dout;

  // BIST compare
  // The port B term is live only while port B's BIST_EN is high, when b_clk runs on the core
  // clock, so it is a core-to-core path into the flag.
  logic a_mismatch;
  logic b_mismatch;

  assign a_mismatch = a_macro_bist_en & a_compare_strobe & (a_dout != {32{a_compare_expect}});
  assign b_mismatch = b_macro_bist_en & b_compare_strobe & (b_dout != {32{b_compare_expect}});

  always_ff @(posedge a_clk or negedge local_rst_n)
    if (!local_rst_n)
      bist_fail <= 1'b0;
    else if (a_bist_clear | b_bist_clear)
      bist_fail <= 1'b0;
    else if (a_mismatch | b_mismatch)
      bist_fail <= 1'b1;

endmodule
