// Input FIFO: 32 channel symbols from the link clock to the core clock.
//
// The entries are flip-flops written on the link clock and read through a
// multiplexer on the core clock. Each side keeps a binary pointer and a
// registered Gray copy, which the other side samples through two-flop
// synchronizers. Both sides are reset by the AND of the two domain resets,
// released separately in each domain, so a reset of either side empties the
// FIFO on both and neither port moves until both sides have left reset.
module tcm_in_fifo (
  input  logic       test_mode,

  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [9:0] wr_data,
  output logic       wr_active,
  output logic       wr_full,
  output logic [5:0] wr_level,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_en,
  output logic       rd_empty,
  output logic [9:0] rd_data
);

  // Joint reset, released per domain
  logic both_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_side_rst_n)
  );

  reset_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_side_rst_n)
  );

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Write side
  logic [5:0] wr_ptr;
  logic [5:0] wr_ptr_gray;
  logic [5:0] rd_ptr_gray_sync;
  logic [5:0] rd_ptr_at_wr;
  logic       wr_push;
  logic [9:0] entry [32];

  assign rd_ptr_at_wr = from_gray(rd_ptr_gray_sync);
  assign wr_level = wr_ptr - rd_ptr_at_wr;
  assign wr_full = !wr_active || wr_level[5];
  assign wr_push = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n)
      wr_active <= 1'b0;
    else
      wr_active <= 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr + 6'd1;
      wr_ptr_gray <= to_gray(wr_ptr + 6'd1);
    end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      for (int i = 0; i < 32; i++)
        entry[i] <= '0;
    end else if (wr_push) begin
      entry[wr_ptr[4:0]] <= wr_data;
    end

  // Read side
  logic       rd_active;
  logic [5:0] rd_ptr;
  logic [5:0] rd_ptr_gray;
  logic [5:0] wr_ptr_gray_sync;

  assign rd_empty = !rd_active || (rd_ptr_gray == wr_ptr_gray_sync);
  assign rd_data = entry[rd_ptr[4:0]];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n)
      rd_active <= 1'b0;
    else
      rd_active <= 1'b1;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_ptr <= rd_ptr + 6'd1;
      rd_ptr_gray <= to_gray(rd_ptr + 6'd1);
    end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sync
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (wr_ptr_gray[bit_index]),
      .q     (wr_ptr_gray_sync[bit_index])
    );

    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_ptr_gray[bit_index]),
      .q     (rd_ptr_gray_sync[bit_index])
    );
  end

endmodule
