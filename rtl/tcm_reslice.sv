// Reslicer: best point of the decided subset and the information word.
//
// Each output step of the traceback reads its symbol again, and its pair
// metrics come back through the subset-metric unit's load register four
// cycles after the request. At 2.75 bits per symbol every coordinate picks
// its cheaper residue on its own. At the other rates the usable even-weight
// patterns go through a compare tree ordered by pattern number, so a tie
// keeps the smallest one. The far point of each residue and the inverse of
// the label map then give the uncoded bits.
module tcm_reslice
  import tcm_code_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    rate,

  input  logic                          step_valid,
  input  logic                          step_last,
  input  logic [7:0]                    step_address,
  input  logic [2:0]                    step_x,
  input  logic [3:0]                    step_z,

  output logic                          symbol_request,
  output logic [7:0]                    symbol_address,
  input  logic [3:0][3:0][PairBits-1:0] pair_metric,
  input  logic [3:0][3:0]               far_point,

  output logic                          word_valid,
  output logic                          word_last,
  output logic [10:0]                   word
);

  localparam int SumBits = PairBits + 1;
  localparam int Delay = 4;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] x;
    logic [3:0] z;
  } tag_t;

  assign symbol_request = step_valid;
  assign symbol_address = step_address;

  // Wait for the symbol read
  tag_t [Delay-1:0] waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting[0] <= '{valid: step_valid, last: step_last, x: step_x, z: step_z};
      for (int i = 1; i < Delay; i++) begin
        waiting[i] <= waiting[i-1];
      end
    end
  end

  // Stage 1: residue pair sums of the subset
  tag_t                     tag1;
  logic [3:0][SumBits-1:0]  sum01;
  logic [3:0][SumBits-1:0]  sum23;
  logic [3:0]               coordinate_pattern;
  logic [3:0][1:0]          far_choice;

  logic [3:0][1:0][PairBits-1:0] residue_metric;
  logic [3:0][1:0]               residue_far;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] near;
      for (int v = 0; v < 2; v++) begin
        near = subset_residue(waiting[Delay-1].z, 2'(k)) + 2'(2 * v);
        residue_metric[k][v] = pair_metric[k][near];
        residue_far[k][v] = far_point[k][near];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      sum01 <= '0;
      sum23 <= '0;
      coordinate_pattern <= '0;
      far_choice <= '0;
    end else begin
      tag1 <= waiting[Delay-1];
      if (waiting[Delay-1].valid) begin
        for (int a = 0; a < 4; a++) begin
          sum01[a] <= SumBits'(residue_metric[0][a%2]) + SumBits'(residue_metric[1][a/2]);
          sum23[a] <= SumBits'(residue_metric[2][a%2]) + SumBits'(residue_metric[3][a/2]);
        end
        for (int k = 0; k < 4; k++) begin
          coordinate_pattern[k] <= residue_metric[k][1] < residue_metric[k][0];
        end
        far_choice <= residue_far;
      end
    end
  end

  // Stage 2: even-weight pattern sums, first compare level
  localparam int SumTotalBits = SumBits + 1;

  typedef struct packed {
    logic                    usable;
    logic [3:0]              pattern;
    logic [SumTotalBits-1:0] total;
  } choice_t;

  function automatic choice_t pick(input choice_t left, input choice_t right);
    choice_t chosen;
    if (right.usable && (!left.usable || right.total < left.total)) begin
      chosen = right;
    end else begin
      chosen = left;
    end
    return chosen;
  endfunction

  function automatic logic [3:0] even_pattern(input int index);
    int count;
    logic [3:0] found;
    count = 0;
    found = '0;
    for (int pattern = 0; pattern < 16; pattern++) begin
      if (!(^4'(pattern))) begin
        if (count == index) begin
          found = 4'(pattern);
        end
        count++;
      end
    end
    return found;
  endfunction

  tag_t                 tag2;
  choice_t [3:0]        level1;
  logic [3:0]           coordinate_pattern2;
  logic [3:0][1:0]      far_choice2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
      level1 <= '0;
      coordinate_pattern2 <= '0;
      far_choice2 <= '0;
    end else begin
      tag2 <= tag1;
      if (tag1.valid) begin
        for (int pair = 0; pair < 4; pair++) begin
          choice_t left;
          choice_t right;
          left.pattern = even_pattern(2 * pair);
          left.usable = pattern_in_use(left.pattern, rate);
          left.total = SumTotalBits'(sum01[left.pattern[1:0]]) + SumTotalBits'(sum23[left.pattern[3:2]]);
          right.pattern = even_pattern(2 * pair + 1);
          right.usable = pattern_in_use(right.pattern, rate);
          right.total = SumTotalBits'(sum01[right.pattern[1:0]]) + SumTotalBits'(sum23[right.pattern[3:2]]);
          level1[pair] <= pick(left, right);
        end
        coordinate_pattern2 <= coordinate_pattern;
        far_choice2 <= far_choice;
      end
    end
  end

  // Stage 3: pattern, far points, label
  choice_t    best_low;
  choice_t    best_high;
  logic [3:0] pattern;
  logic [3:0] far;
  logic [7:0] uncoded;

  always_comb begin
    best_low = pick(level1[0], level1[1]);
    best_high = pick(level1[2], level1[3]);
    if (rate == 2'd3) begin
      pattern = coordinate_pattern2;
    end else if (best_high.usable && (!best_low.usable || best_high.total < best_low.total)) begin
      pattern = best_high.pattern;
    end else begin
      pattern = best_low.pattern;
    end
    for (int k = 0; k < 4; k++) begin
      far[k] = far_choice2[k][pattern[k]];
    end
    uncoded = uncoded_bits(tag2.z, pattern, far);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= tag2.valid;
      word_last <= tag2.valid && tag2.last;
      if (tag2.valid) begin
        word <= {8'(uncoded >> (3 - rate)), tag2.x};
      end
    end
  end

endmodule
