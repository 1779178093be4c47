// Subset metrics of one 4D symbol per trellis step.
//
// The symbol word is reduced to 16 pair metrics b_k(r) at load, and we split
// the coset pattern v into (v0, v1) and (v2, v3). A table cycle forms the
// coordinate 2/3 sums, already minimized over the patterns that the rate lets
// (v2, v3) take. Four phase cycles then add the coordinate 0/1 sum of one
// (v0, v1) each and keep the running minimum per subset. The result moves to
// the metric outputs at the end of the step after the load.
module tcm_bmu
  import tcm_code_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               rate,

  input  logic                     symbol_load,
  input  logic                     symbol_erase,
  input  logic [47:0]              symbol,
  input  logic                     metrics_enable,
  input  logic                     step_end,

  output logic [15:0][BranchBits-1:0] branch_metric,
  output logic [3:0][3:0][PairBits-1:0] pair_metric,
  output logic [3:0][3:0]          far_point
);

  // Pair metrics and far-point flags of the loaded symbol
  logic [3:0][3:0][PairBits-1:0] pair_next;
  logic [3:0][3:0]               far_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [4:0] in_phase;
      logic signed [4:0] quadrature;
      logic signed [5:0] sum;
      logic signed [5:0] difference;
      logic              erased;
      in_phase = symbol[10*k +: 5];
      quadrature = symbol[10*k+5 +: 5];
      sum = 6'(in_phase) + 6'(quadrature);
      difference = 6'(quadrature) - 6'(in_phase);
      erased = symbol_erase || symbol[40+k];
      pair_next[k][0] = erased ? '0 : axis_pair_metric(in_phase);
      pair_next[k][1] = erased ? '0 : diagonal_pair_metric(sum);
      pair_next[k][2] = erased ? '0 : axis_pair_metric(quadrature);
      pair_next[k][3] = erased ? '0 : diagonal_pair_metric(difference);
      far_next[k][0] = !erased && in_phase[4];
      far_next[k][1] = !erased && sum[5];
      far_next[k][2] = !erased && quadrature[4];
      far_next[k][3] = !erased && difference[5];
    end
  end

  logic pair_clock;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (symbol_load || symbol_erase),
    .test_enable(scan_en),
    .gated_clk  (pair_clock)
  );

  always_ff @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_metric <= '0;
      far_point <= '0;
    end else begin
      pair_metric <= pair_next;
      far_point <= far_next;
    end
  end

  // Sequence: table cycle, then phases 0 to 3
  logic       table_cycle;
  logic       phase_active;
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cycle <= 1'b0;
      phase_active <= 1'b0;
      phase <= '0;
    end else begin
      table_cycle <= metrics_enable && (symbol_load || symbol_erase);
      if (table_cycle) begin
        phase_active <= 1'b1;
        phase <= '0;
      end else if (phase_active) begin
        phase_active <= phase != 2'd3;
        phase <= phase + 2'd1;
      end
    end
  end

  // Coordinate 2/3 table, class c = (e2, e3), index w = (w2, w3)
  localparam int SumBits = PairBits + 1;

  logic [3:0][3:0][SumBits-1:0] pair_sum;
  logic [3:0][1:0][SumBits-1:0] parity_minimum;
  logic [3:0][SumBits-1:0]      class_minimum;
  logic [3:0][3:0][SumBits-1:0] table_next;
  logic [3:0][3:0][SumBits-1:0] table_value;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 4; w++) begin
        pair_sum[c][w] = SumBits'(pair_metric[2][c%2 + 2*(w%2)]) + SumBits'(pair_metric[3][c/2 + 2*(w/2)]);
      end
      parity_minimum[c][0] = pair_sum[c][3] < pair_sum[c][0] ? pair_sum[c][3] : pair_sum[c][0];
      parity_minimum[c][1] = pair_sum[c][2] < pair_sum[c][1] ? pair_sum[c][2] : pair_sum[c][1];
      class_minimum[c] = parity_minimum[c][1] < parity_minimum[c][0] ? parity_minimum[c][1] : parity_minimum[c][0];
      for (int w = 0; w < 4; w++) begin
        case (rate)
          2'd3: table_next[c][w] = class_minimum[c];
          2'd2: table_next[c][w] = parity_minimum[c][(w%2) ^ (w/2)];
          default: table_next[c][w] = pair_sum[c][w];
        endcase
      end
    end
  end

  logic table_clock;

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_cycle),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_value <= '0;
    end else begin
      table_value <= table_next;
    end
  end

  // Coordinate 0/1 sums of the coming phase, class c = (e0, e1)
  logic [1:0]              next_phase;
  logic [3:0][SumBits-1:0] phase_sum;
  logic [3:0][SumBits-1:0] phase_sum_next;

  assign next_phase = table_cycle ? 2'd0 : phase + 2'd1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      phase_sum_next[c] = SumBits'(pair_metric[0][c%2 + 2*next_phase[0]]) + SumBits'(pair_metric[1][c/2 + 2*next_phase[1]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_sum <= '0;
    end else if (table_cycle || phase_active) begin
      phase_sum <= phase_sum_next;
    end
  end

  // Running minimum per subset
  logic [15:0][BranchBits-1:0] running;
  logic [15:0][BranchBits-1:0] running_next;

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      logic [1:0]            base0;
      logic [1:0]            base1;
      logic [1:0]            base2;
      logic [1:0]            base3;
      logic [1:0]            class01;
      logic [1:0]            class23;
      logic [1:0]            offset01;
      logic [1:0]            offset23;
      logic [1:0]            pattern01;
      logic [1:0]            index23;
      logic                  usable;
      logic [BranchBits-1:0] total;
      base0 = subset_residue(4'(z), 2'd0);
      base1 = subset_residue(4'(z), 2'd1);
      base2 = subset_residue(4'(z), 2'd2);
      base3 = subset_residue(4'(z), 2'd3);
      class01 = {base1[0], base0[0]};
      class23 = {base3[0], base2[0]};
      offset01 = {base1[1], base0[1]};
      offset23 = {base3[1], base2[1]};
      pattern01 = phase ^ offset01;
      index23 = pattern01 ^ offset23;
      usable = rate != 2'd0 || pattern01 == 2'd0 || pattern01 == 2'd3;
      total = BranchBits'(phase_sum[class01]) + BranchBits'(table_value[class23][index23]);
      if (phase == 2'd0) begin
        running_next[z] = usable ? total : '1;
      end else begin
        running_next[z] = usable && total < running[z] ? total : running[z];
      end
    end
  end

  logic running_clock;

  clock_gate u_running_gate (
    .clk        (clk),
    .enable     (phase_active),
    .test_enable(scan_en),
    .gated_clk  (running_clock)
  );

  always_ff @(posedge running_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= running_next;
    end
  end

  // Metrics of the current step
  logic metric_clock;

  clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (metrics_enable && step_end),
    .test_enable(scan_en),
    .gated_clk  (metric_clock)
  );

  always_ff @(posedge metric_clock or negedge rst_n) begin
    if (!rst_n) begin
      branch_metric <= '0;
    end else begin
      branch_metric <= running;
    end
  end

endmodule
