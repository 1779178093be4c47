// Block packer: information words of steps 175 down to 0 into 32-bit slot words.
//
// Words come from the highest block bits down, so each step is shifted in at
// the bottom of an accumulator and a slot word is taken from the top of the
// filled part once 32 bits are in. At odd b the block ends 16 bits into its
// top word, so the accumulator starts with 16 zero bits there.
module tcm_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rate,

  input  logic        start,
  input  logic [1:0]  slot,
  input  logic        word_valid,
  input  logic [10:0] word,

  input  logic        out_grant,
  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic [5:0]  out_addr,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        busy
);

  localparam int AccumulatorBits = 42;

  function automatic logic [5:0] top_word(input logic [1:0] code);
    int bits;
    bits = 176 * (8 + int'(code)) + (code[0] ? 16 : 0);
    return 6'(bits / 32 - 1);
  endfunction

  logic [AccumulatorBits-1:0] accumulator;
  logic [5:0]                 count;
  logic [5:0]                 word_index;
  logic                       pending;
  logic                       full;
  logic                       take;
  logic [3:0]                 step_bits;
  logic [AccumulatorBits-1:0] shifted;
  logic [31:0]                aligned;

  assign step_bits = 4'(8 + int'(rate));
  assign full = count >= 6'd32;
  assign take = full && !pending;
  assign shifted = (accumulator << step_bits) | AccumulatorBits'(word);
  assign aligned = 32'(accumulator >> (count - 6'd32));
  assign out_valid = pending && out_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      count <= '0;
      word_index <= '0;
      pending <= 1'b0;
      busy <= 1'b0;
      out_slot <= '0;
      out_addr <= '0;
      out_data <= '0;
      out_last <= 1'b0;
    end else if (start) begin
      accumulator <= '0;
      count <= rate[0] ? 6'd16 : 6'd0;
      word_index <= top_word(rate);
      pending <= 1'b0;
      busy <= 1'b1;
      out_slot <= slot;
    end else begin
      if (word_valid) begin
        accumulator <= shifted;
      end
      count <= count + (word_valid ? 6'(step_bits) : 6'd0) - (take ? 6'd32 : 6'd0);
      if (take) begin
        out_data <= aligned;
        out_addr <= word_index;
        out_last <= word_index == 6'd0;
        word_index <= word_index - 6'd1;
      end
      if (take) begin
        pending <= 1'b1;
      end else if (out_valid) begin
        pending <= 1'b0;
      end
      if (out_valid && out_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (word_valid) begin
      accumulator_room : assert (int'(count) + int'(step_bits) <= AccumulatorBits);
    end
  end

endmodule
