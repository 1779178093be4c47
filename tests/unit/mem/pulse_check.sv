// Shortest high and low phase seen on a switched clock

module pulse_check (
  input  logic clk,
  input  logic armed,
  output int   errors,
  output int   edges
);

  real     minimum_ns;
  realtime last_edge;
  bit      seen;

  initial begin
    errors = 0;
    edges = 0;
    seen = 0;
    minimum_ns = 3.6;
  end

  always @(clk) begin
    if (seen && armed && ($realtime - last_edge) < minimum_ns * 1.0ns) begin
      errors++;
      $display("%m: %s phase of %0.3f ns ending at %0t", clk ? "low" : "high", ($realtime - last_edge) / 1.0ns, $time);
    end
    last_edge = $realtime;
    seen = 1;
    edges++;
  end

endmodule
