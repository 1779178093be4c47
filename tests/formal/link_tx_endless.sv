// Endless stream at the link transmitter: the output never reaches an end

module link_tx_endless (
  input logic        clk,
  input logic        core_clk,
  input logic        rst_n,
  input logic        core_rst_n,
  input logic [1:0]  rate,
  input logic [31:0] length,
  input logic        rd_active,
  input logic        rd_avail,
  input logic [1:0]  rd_slot,
  input logic [31:0] rd_data
);

  logic       rd_men;
  logic [7:0] rd_addr;
  logic       rd_done;
  logic       link_out_clk;
  logic       link_out_valid;
  logic [7:0] link_out_data;
  logic       stream_done;

  tcm_link_tx u_dut (.*);

  // Start in reset, endless stream
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n && !core_rst_n);
    assume (length == 32'd0);
  end

  // No end of stream
  // Done is the seventh state of the transmitter's sequence, and its name
  // cannot be reached through the hierarchy.
  localparam logic [2:0] DoneState = 3'd6;

  always_comb begin
    never_done : assert (u_dut.state != DoneState);
    never_last_byte : assert (!u_dut.stream_sent);
    never_stream_done : assert (!stream_done);
  end

endmodule
