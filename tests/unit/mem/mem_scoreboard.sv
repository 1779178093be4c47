// Read-register check of one SRAM port against the macro model's own array
//
// A read at edge N must appear in the read register after edge N+1 and stay there until the
// next read returns. The expected word is the model array at the read address before the edge.

module mem_scoreboard #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check,
  input  logic             read,
  input  logic [WIDTH-1:0] word,
  input  logic [WIDTH-1:0] dout,
  output int               errors,
  output int               reads
);

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] returning;
  logic             pending;

  initial begin
    errors = 0;
    reads = 0;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected = '0;
      pending = 1'b0;
    end else begin
      if (pending)
        expected = returning;
      pending = read;
      returning = word;
      if (read)
        reads++;
    end

  always @(negedge clk)
    if (check && rst_n && dout !== expected) begin
      errors++;
      if (errors <= 5)
        $display("%m: dout %h, expected %h at %0t", dout, expected, $time);
    end

endmodule
