// Radix-8 add-compare-select array for the 64 path metrics.
//
// The metrics sit in an 8 x 8 register array that alternates between the A
// layout (state (hi, lo) at row hi, column lo) and its transpose, so that
// group g reads and writes column g in an A step and row g in a B step. The
// first cycle of a group reads seven predecessors, adds the subset metrics and
// reduces them to the best of k = 0 to 3 and of k = 4 to 6. The second adds
// the candidate from state (7, g) straight from the array, which the last
// group of the step before writes only at the end of group 0's first cycle,
// and makes the final compare. Lane l holds state l ^ Mlo g (within the half
// at width 4), so each lane's subsets do not depend on g.
module tcm_acs
  import tcm_code_pkg::*;
#(
  parameter int ACS_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        issue,
  input  logic [2:0]                  group,
  input  logic                        half,
  input  logic                        phase_b,
  input  logic                        first_step,
  input  logic                        second_step,
  input  logic                        block0,
  input  logic                        search,
  input  logic [7:0]                  address,
  input  logic [15:0][BranchBits-1:0] branch_metric,

  output logic [3:0]                  decision_write,
  output logic [7:0]                  decision_address,
  output logic [47:0]                 decision_data,
  output logic [5:0]                  start_state,
  output logic                        start_valid
);

  localparam int Lanes = ACS_WIDTH;
  localparam int Halves = 8 / ACS_WIDTH;
  localparam int SegmentBits = 3 * Lanes;

  typedef logic [MetricBits-1:0] metric_t;

  metric_t [7:0][7:0] metric;

  // Metrics read in the first two steps of a block. In block 0 only state 0 is
  // valid in the first step and only predecessors with hi = 0 in the second.
  // We add 256 to every other predecessor instead of masking it: valid
  // candidates are at most 176 there and invalid ones at least 256, so the
  // modular compare lets them lose, and ties inside a group keep k = 0.
  function automatic metric_t start_value(input metric_t stored, input logic first, input logic second,
                                          input logic in_block0, input logic from_zero);
    metric_t value;
    if (first) begin
      value = in_block0 && !from_zero ? metric_t'(256) : '0;
    end else if (second && in_block0 && !from_zero) begin
      value = stored | metric_t'(256);
    end else begin
      value = stored;
    end
    return value;
  endfunction

  // Lane of state j in group g
  function automatic logic [2:0] low_turn(input logic [2:0] g);
    return next_low(3'd0, g, 3'd0);
  endfunction

  function automatic int lane_of_state(input int j, input logic [2:0] g);
    return (j % Lanes) ^ (int'(low_turn(g)) % Lanes);
  endfunction

  // Subset input of lane l and predecessor k, before the half flip
  function automatic logic [2:0] lane_input(input logic [2:0] k, input logic [2:0] l);
    return branch_input(k, 3'd0, l);
  endfunction

  // At width 4 the lanes of a half see states with bit 2 flipped when h ^ (Mlo g)[2] is set
  localparam logic [2:0] FlipInput = branch_input(3'd0, 3'd0, 3'd4);

  // First cycle: read column or row, add subset metrics, two compare levels
  metric_t [6:0]              predecessor;
  logic                       flip;
  logic [7:0][BranchBits-1:0] lane_metric;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      predecessor[k] = start_value(phase_b ? metric[group][k] : metric[k][group], first_step, second_step,
                                   block0, k == 0);
    end
    flip = Lanes == 4 && (half ^ low_turn(group)[2]);
    for (int x = 0; x < 8; x++) begin
      lane_metric[x] = branch_metric[{3'(x) ^ (flip ? FlipInput : 3'd0), group[0]}];
    end
  end

  metric_t [Lanes-1:0]              low_next;
  logic [Lanes-1:0][2:0]            low_index_next;
  metric_t [Lanes-1:0]              high_next;
  logic [Lanes-1:0][2:0]            high_index_next;
  logic [Lanes-1:0][BranchBits-1:0] late_branch_next;

  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      metric_t    candidate [7];
      metric_t    level1_value [3];
      logic [2:0] level1_index [3];
      metric_t    level2_value [2];
      logic [2:0] level2_index [2];
      for (int k = 0; k < 7; k++) begin
        candidate[k] = predecessor[k] + metric_t'(lane_metric[lane_input(3'(k), 3'(l))]);
      end
      for (int pair = 0; pair < 3; pair++) begin
        if (metric_better(candidate[2*pair+1], candidate[2*pair])) begin
          level1_value[pair] = candidate[2*pair+1];
          level1_index[pair] = 3'(2*pair + 1);
        end else begin
          level1_value[pair] = candidate[2*pair];
          level1_index[pair] = 3'(2*pair);
        end
      end
      if (metric_better(level1_value[1], level1_value[0])) begin
        level2_value[0] = level1_value[1];
        level2_index[0] = level1_index[1];
      end else begin
        level2_value[0] = level1_value[0];
        level2_index[0] = level1_index[0];
      end
      if (metric_better(candidate[6], level1_value[2])) begin
        level2_value[1] = candidate[6];
        level2_index[1] = 3'd6;
      end else begin
        level2_value[1] = level1_value[2];
        level2_index[1] = level1_index[2];
      end
      low_next[l] = level2_value[0];
      low_index_next[l] = level2_index[0];
      high_next[l] = level2_value[1];
      high_index_next[l] = level2_index[1];
      late_branch_next[l] = lane_metric[lane_input(3'd7, 3'(l))];
    end
  end

  // First to second cycle
  metric_t [Lanes-1:0]              low;
  logic [Lanes-1:0][2:0]            low_index;
  metric_t [Lanes-1:0]              high;
  logic [Lanes-1:0][2:0]            high_index;
  logic [Lanes-1:0][BranchBits-1:0] late_branch;
  logic                             valid2;
  logic [2:0]                       group2;
  logic                             half2;
  logic                             phase_b2;
  logic                             first2;
  logic                             second2;
  logic                             block0_2;
  logic                             search2;
  logic [7:0]                       address2;

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      low_index <= '0;
      high <= '0;
      high_index <= '0;
      late_branch <= '0;
    end else begin
      low <= low_next;
      low_index <= low_index_next;
      high <= high_next;
      high_index <= high_index_next;
      late_branch <= late_branch_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      group2 <= '0;
      half2 <= 1'b0;
      phase_b2 <= 1'b0;
      first2 <= 1'b0;
      second2 <= 1'b0;
      block0_2 <= 1'b0;
      search2 <= 1'b0;
      address2 <= '0;
    end else begin
      valid2 <= issue;
      if (issue) begin
        group2 <= group;
        half2 <= half;
        phase_b2 <= phase_b;
        first2 <= first_step;
        second2 <= second_step;
        block0_2 <= block0;
        search2 <= search;
        address2 <= address;
      end
    end
  end

  // Second cycle: late candidate, final compare, select
  metric_t                 late_stored;
  metric_t                 late_metric;
  metric_t [Lanes-1:0]     result;
  logic [Lanes-1:0][2:0]   decision;

  assign late_stored = phase_b2 ? metric[group2][7] : metric[7][group2];
  assign late_metric = start_value(late_stored, first2, second2, block0_2, 1'b0);

  // The low half (k = 0 to 3) beats the high half (k = 4 to 6) on a tie, and both beat k = 7.
  // The three compares run side by side, and only the two against k = 7 wait for its add.
  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      metric_t late_value;
      logic    high_wins;
      logic    late_wins;
      late_value = late_metric + metric_t'(late_branch[l]);
      high_wins = metric_better(high[l], low[l]);
      late_wins = high_wins ? metric_better(late_value, high[l]) : metric_better(late_value, low[l]);
      if (late_wins) begin
        result[l] = late_value;
        decision[l] = 3'd7;
      end else if (high_wins) begin
        result[l] = high[l];
        decision[l] = high_index[l];
      end else begin
        result[l] = low[l];
        decision[l] = low_index[l];
      end
    end
  end

  // Metric array, one clock gate a state
  logic [7:0][7:0] cell_write;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (phase_b2) begin
          cell_write[r][c] = valid2 && !search2 && group2 == 3'(r) && c / Lanes == int'(half2);
        end else begin
          cell_write[r][c] = valid2 && !search2 && group2 == 3'(c) && r / Lanes == int'(half2);
        end
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_row
    // A reset stage for each row of the array keeps each reset net to its
    // row's 80 flops. A block's first step writes every metric long after
    // the release, so the stages' extra two cycles change nothing.
    logic row_rst_n;

    reset_sync u_row_rst (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_n_out (row_rst_n)
    );

    for (genvar c = 0; c < 8; c++) begin : g_column
      logic cell_clock;

      clock_gate u_cell_gate (
        .clk        (clk),
        .enable     (cell_write[r][c]),
        .test_enable(scan_en),
        .gated_clk  (cell_clock)
      );

      metric_t value;

      always_ff @(posedge cell_clock or negedge row_rst_n) begin
        if (!row_rst_n) begin
          value <= '0;
        end else begin
          value <= phase_b2 ? result[lane_of_state(c, 3'(r))] : result[lane_of_state(r, 3'(c))];
        end
      end

      assign metric[r][c] = value;
    end
  end

  // Decision word, one segment per group half, fields in state order
  logic [Lanes-1:0][2:0] decision_ordered;

  always_comb begin
    for (int f = 0; f < Lanes; f++) begin
      decision_ordered[f] = decision[lane_of_state(f, group2)];
    end
  end

  for (genvar s = 0; s < 2 * Halves; s++) begin : g_segment
    logic segment_clock;

    clock_gate u_segment_gate (
      .clk        (clk),
      .enable     (valid2 && !search2 && int'(group2[0]) * Halves + int'(half2) == s),
      .test_enable(scan_en),
      .gated_clk  (segment_clock)
    );

    logic [SegmentBits-1:0] field;

    always_ff @(posedge segment_clock or negedge rst_n) begin
      if (!rst_n) begin
        field <= '0;
      end else begin
        field <= decision_ordered;
      end
    end

    assign decision_data[s*SegmentBits +: SegmentBits] = field;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= '0;
      decision_address <= '0;
    end else begin
      decision_write <= '0;
      if (valid2 && !search2 && group2[0] && int'(half2) == Halves - 1) begin
        decision_write[group2[2:1]] <= 1'b1;
        decision_address <= address2;
      end
    end
  end

  // Start state: lowest final metric, lowest state on a tie
  logic       search_valid;
  logic       search_first;
  logic       search_last;
  metric_t    search_value;
  logic [5:0] search_state;
  metric_t    start_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_first <= 1'b0;
      search_last <= 1'b0;
      search_value <= '0;
      search_state <= '0;
    end else begin
      search_valid <= valid2 && search2 && !half2;
      if (valid2 && search2 && !half2) begin
        search_first <= group2 == 3'd0;
        search_last <= group2 == 3'd7;
        search_value <= result[0];
        search_state <= {decision[0], group2};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_metric <= '0;
      start_state <= '0;
      start_valid <= 1'b0;
    end else begin
      start_valid <= search_valid && search_last;
      if (search_valid && (search_first || metric_better(search_value, start_metric)
                           || (search_value == start_metric && search_state < start_state))) begin
        start_metric <= search_value;
        start_state <= search_state;
      end
    end
  end

  // Read-before-write check: every metric read in a step was written in the step
  // before and not yet in this one. The tags feed only the assertions.
  logic [1:0]           step_tag;
  logic [1:0]           issue_tag;
  logic [1:0]           tag2;
  logic [7:0][7:0][1:0] cell_tag;

  assign issue_tag = group == 3'd0 && !half ? (first_step ? 2'd0 : step_tag + 2'd1) : step_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tag <= '0;
      tag2 <= '0;
      cell_tag <= '1;
    end else begin
      if (issue) begin
        step_tag <= issue_tag;
        tag2 <= issue_tag;
      end
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (issue && first_step && group == 3'd0 && !half) begin
            cell_tag[r][c] <= 2'd3;
          end else if (cell_write[r][c]) begin
            cell_tag[r][c] <= tag2;
          end
        end
      end
    end
  end

  logic early_stale;
  logic late_stale;

  always_comb begin
    early_stale = 1'b0;
    for (int k = 0; k < 7; k++) begin
      if ((phase_b ? cell_tag[group][k] : cell_tag[k][group]) != issue_tag - 2'd1) begin
        early_stale = 1'b1;
      end
    end
    late_stale = (phase_b2 ? cell_tag[group2][7] : cell_tag[7][group2]) != tag2 - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (issue && !first_step) begin
        read_before_write_early : assert (!early_stale);
      end
      if (valid2 && !first2) begin
        read_before_write_late : assert (!late_stale);
      end
    end
  end

endmodule
