// SRAM wrapper read register: 0 after a reset, then the word of the last read

module symbol_buffer_read #(
  parameter bit AFTER_FIRST_READ = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [7:0]  addr,
  input logic [47:0] din,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [7:0]  bist_addr,
  input logic        bist_data,
  input logic        bist_cmp,
  input logic        bist_expect,
  input logic        bist_clear
);

  logic        scan_en;
  logic        bist_en;
  logic [47:0] dout;
  logic        bist_fail;

  assign scan_en = 1'b0;
  assign bist_en = 1'b0;

  sram_sp_256x48 u_dut (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // No access while the wrapper is in reset
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (!u_dut.local_rst_n)
      assume (!men);
  end

  // Expected read data
  // The macro word is taken on the edge after a read, which is when the
  // macro has put it out.
  logic        read_issued;
  logic        read_returned;
  logic [47:0] expected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      expected <= '0;
    end else begin
      read_issued <= men && ren;
      if (read_issued) begin
        read_returned <= 1'b1;
        expected <= u_dut.macro_dout;
      end
    end

  always_comb
    if (!AFTER_FIRST_READ || read_returned)
      read_data_held : assert (dout == expected);

endmodule
