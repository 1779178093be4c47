// Output-only view of the 256x48 single-port SRAM for the proofs

// A_DOUT changes only at a clock edge with a read enabled on the port that
// A_BIST_EN selects, as in the bench's model. The word read is left free
// (the proof script makes read_word a cut point), and A_DOUT has no reset.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [47:0] read_word;
  logic        read;

  assign read_word = '0;
  assign read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;

  // A_CLK and A_BIST_CLK share one net in the wrapper
  always_ff @(posedge A_CLK)
    if (read)
      A_DOUT <= read_word;

endmodule
