// Datasheet rule of one SRAM port: no access in the cycle before or after a BIST_EN change

module enable_check (
  input  logic clk,
  input  logic armed,
  input  logic bist_en,
  input  logic active,
  output int   errors,
  output int   changes
);

  logic bist_en_before;
  logic active_before;
  bit   started;

  initial begin
    errors = 0;
    changes = 0;
    started = 0;
  end

  // A stopped clock leaves no sample during rst_n, so the history starts again after it.
  always @(negedge armed)
    started = 0;

  always @(posedge clk) begin
    if (started && armed && bist_en !== bist_en_before) begin
      changes++;
      if (active || active_before) begin
        errors++;
        $display("%m: access next to a BIST_EN change at %0t", $time);
      end
    end
    bist_en_before = bist_en;
    active_before = active;
    started = 1;
  end

endmodule
