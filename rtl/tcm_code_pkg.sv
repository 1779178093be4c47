// Trellis, label mapping and metric functions of the 64-state 4D-8PSK code
package tcm_code_pkg;

  localparam int MetricBits = 10;
  localparam int BranchBits = 7;
  localparam int PairBits = 5;

  // Path metrics are compared modulo 1024: a is better than b when a - b wraps negative.
  function automatic logic metric_better(input logic [MetricBits-1:0] a, input logic [MetricBits-1:0] b);
    logic [MetricBits-1:0] difference;
    difference = a - b;
    return difference[MetricBits-1];
  endfunction

  // Encoder in digit form, state 8 * high + low
  function automatic logic [2:0] next_low(input logic [2:0] high, input logic [2:0] low, input logic [2:0] x);
    logic [2:0] result;
    result[0] = low[1] ^ high[0] ^ high[2] ^ x[0] ^ x[1] ^ x[2];
    result[1] = low[1] ^ low[2] ^ high[0] ^ x[2];
    result[2] = low[0] ^ low[2] ^ high[1] ^ x[0] ^ x[2];
    return result;
  endfunction

  // Input on the branch from state (k, g) to state (g, j)
  function automatic logic [2:0] branch_input(input logic [2:0] k, input logic [2:0] g, input logic [2:0] j);
    logic [2:0] found;
    found = '0;
    for (int x = 0; x < 8; x++) begin
      if (next_low(k, g, 3'(x)) == j) begin
        found = 3'(x);
      end
    end
    return found;
  endfunction

  // Subset label of that branch, z0 in bit 0
  function automatic logic [3:0] branch_subset(input logic [2:0] k, input logic [2:0] g, input logic [2:0] j);
    return {branch_input(k, g, j), g[0]};
  endfunction

  // Coordinates moved by label bit z_i (and by u_i, u_(i+4) at scale 2 and 4), bit k for coordinate k
  function automatic logic [3:0] generator_coordinates(input logic [1:0] index);
    logic [3:0] result;
    case (index)
      0: result = 4'b1000;
      1: result = 4'b1100;
      2: result = 4'b1010;
      default: result = 4'b1111;
    endcase
    return result;
  endfunction

  // Coordinate k of the point vector of subset z with all uncoded bits 0 (0 to 4, not reduced)
  function automatic logic [2:0] subset_base(input logic [3:0] z, input logic [1:0] k);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      if (z[i] && generator_coordinates(2'(i))[k]) begin
        total = total + 3'd1;
      end
    end
    return total;
  endfunction

  // Residue of that coordinate modulo 4
  function automatic logic [1:0] subset_residue(input logic [3:0] z, input logic [1:0] k);
    return 2'(subset_base(z, k));
  endfunction

  // Coset pattern (bit k for coordinate k) that four generator bits make modulo 2
  function automatic logic [3:0] pattern_of_bits(input logic [3:0] bits);
    logic [3:0] pattern;
    pattern = '0;
    for (int i = 0; i < 4; i++) begin
      if (bits[i]) begin
        pattern = pattern ^ generator_coordinates(2'(i));
      end
    end
    return pattern;
  endfunction

  function automatic logic [3:0] bits_of_pattern(input logic [3:0] pattern);
    logic [3:0] found;
    found = '0;
    for (int bits = 0; bits < 16; bits++) begin
      if (pattern_of_bits(4'(bits)) == pattern) begin
        found = 4'(bits);
      end
    end
    return found;
  endfunction

  // Pattern v can be made by the scale-2 uncoded bits in use at this rate (u0 is used from rate 3 only)
  function automatic logic pattern_in_use(input logic [3:0] pattern, input logic [1:0] rate);
    logic [3:0] bits;
    logic [3:0] unused;
    bits = bits_of_pattern(pattern);
    unused = 4'((4'd1 << (3 - rate)) - 4'd1);
    return (bits & unused) == 4'd0;
  endfunction

  // Uncoded bits u7..u0 of the point in subset z with coset pattern v and far points t
  function automatic logic [7:0] uncoded_bits(input logic [3:0] z, input logic [3:0] pattern, input logic [3:0] far);
    logic [3:0] lower;
    logic [3:0] upper_pattern;
    logic [3:0] moved;
    lower = bits_of_pattern(pattern);
    for (int k = 0; k < 4; k++) begin
      moved = '0;
      for (int i = 0; i < 4; i++) begin
        if (lower[i] && generator_coordinates(2'(i))[k]) begin
          moved = moved + 4'd1;
        end
      end
      // the point is far (t = 1) when u(4 + i) or the carry out of the scale-2 sum puts it there
      upper_pattern[k] = far[k] ^ 1'((4'(subset_base(z, 2'(k))) + (moved << 1)) >> 2);
    end
    return {bits_of_pattern(upper_pattern), lower};
  endfunction

  // Pair metric min(m(r), m(r + 4)) of an axis point (projection 16 * value)
  function automatic logic [PairBits-1:0] axis_pair_metric(input logic signed [4:0] value);
    logic [4:0] magnitude;
    magnitude = value[4] ? 5'(-value) : 5'(value);
    return 5'(5'd22 - magnitude);
  endfunction

  // Pair metric of a diagonal point (projection 11 * sum)
  function automatic logic [PairBits-1:0] diagonal_pair_metric(input logic signed [5:0] sum);
    logic [5:0] magnitude;
    logic [8:0] scaled;
    magnitude = sum[5] ? 6'(-sum) : 6'(sum);
    scaled = 9'(magnitude) * 9'd11 + 9'd15;
    return 5'(5'd22 - 5'(scaled >> 4));
  endfunction

endpackage
