// Input link receiver: input registers, flow control and the FIFO write side.
//
// Every link cycle the pads are registered, and a valid symbol is pushed into
// the input FIFO until the stream's LENGTH symbols have been taken. Ready is a
// registered level that falls with 16 entries still free. A valid symbol that
// finds the FIFO full is lost and sets a sticky overflow flag, which the core
// reads through a synchronizer. The count and the flag start over whenever
// the FIFO's write side is held in reset, also by a reset of the core side.
module tcm_link_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_in_valid,
  input  logic [4:0]  link_in_i,
  input  logic [4:0]  link_in_q,
  output logic        link_in_ready,

  input  logic [31:0] length,

  output logic        fifo_wr_en,
  output logic [9:0]  fifo_wr_data,
  input  logic        fifo_wr_active,
  input  logic        fifo_wr_full,
  input  logic [5:0]  fifo_wr_level,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        overflow
);

  // Input registers
  logic       valid_q;
  logic [4:0] i_q;
  logic [4:0] q_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      i_q <= '0;
      q_q <= '0;
    end else begin
      valid_q <= link_in_valid;
      i_q <= link_in_i;
      q_q <= link_in_q;
    end

  // Stream length
  // LENGTH is static while the link part runs, so its derived values are registered. They are
  // valid one edge after reset, and the FIFO's write side opens two edges later at the earliest.
  logic        finite;
  logic [31:0] last_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      finite <= 1'b0;
      last_index <= '0;
    end else begin
      finite <= length != 32'd0;
      last_index <= length - 32'd1;
    end

  // Accepted-symbol count
  logic        stream_full;
  logic [31:0] accepted;
  logic        taking;
  logic        last_symbol;

  assign last_symbol = finite && accepted == last_index;
  assign taking = valid_q && !stream_full && fifo_wr_active;
  assign fifo_wr_en = taking && !fifo_wr_full;
  assign fifo_wr_data = {q_q, i_q};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepted <= '0;
      stream_full <= 1'b0;
    end else if (!fifo_wr_active) begin
      accepted <= '0;
      stream_full <= 1'b0;
    end else if (fifo_wr_en) begin
      accepted <= accepted + 32'd1;
      if (last_symbol)
        stream_full <= 1'b1;
    end

  // Ready level
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      link_in_ready <= 1'b0;
    else
      link_in_ready <= fifo_wr_active && !stream_full && !(fifo_wr_en && last_symbol) && fifo_wr_level < 6'd16;

  // Overflow flag
  logic overflow_link;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      overflow_link <= 1'b0;
    else if (!fifo_wr_active)
      overflow_link <= 1'b0;
    else if (taking && fifo_wr_full)
      overflow_link <= 1'b1;

  sync_2ff u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_link),
    .q     (overflow)
  );

endmodule
