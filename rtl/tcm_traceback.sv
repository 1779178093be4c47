// Traceback over the decision banks from address 255 down to 32.
//
// A step takes two cycles: the bank of the current state is read, and in the
// cycle its read register holds the word we pick the state's decision, move
// to the predecessor and already enable the predecessor's bank at the next
// address. That enable is the one path from a read register into SRAM pins.
// Output steps (addresses 207 down to 32) leave with their input x and
// subset z for the reslicer.
module tcm_traceback
  import tcm_code_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [5:0]       start_state,
  input  logic [3:0][47:0] decision_word,

  output logic [3:0]       bank_read,
  output logic [7:0]       read_address,
  output logic             active,

  output logic             step_valid,
  output logic             step_last,
  output logic [7:0]       step_address,
  output logic [2:0]       step_x,
  output logic [3:0]       step_z
);

  localparam logic [7:0] LastAddress = 8'd255;
  localparam logic [7:0] LastOutput = 8'd207;
  localparam logic [7:0] FirstOutput = 8'd32;

  logic       issue;
  logic       decode;
  logic [5:0] state;
  logic [7:0] address;

  // Decision of the current state from the read register
  logic [47:0] word;
  logic [2:0]  decided;
  logic [2:0]  input_bits;
  logic [5:0]  predecessor;
  logic        more;

  assign word = decision_word[state[5:4]];
  assign decided = word[3*state[3:0] +: 3];
  assign input_bits = branch_input(decided, state[5:3], state[2:0]);
  assign predecessor = {decided, state[5:3]};
  assign more = address != FirstOutput;

  always_comb begin
    bank_read = '0;
    if (active && issue) begin
      bank_read[state[5:4]] = 1'b1;
    end else if (active && decode && more) begin
      bank_read[decided[2:1]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue <= 1'b0;
      decode <= 1'b0;
      state <= '0;
      address <= '0;
      read_address <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issue <= 1'b1;
        decode <= 1'b0;
        state <= start_state;
        address <= LastAddress;
        read_address <= LastAddress;
      end else if (active) begin
        issue <= 1'b0;
        decode <= !issue && !decode;
        if (issue || (decode && more)) begin
          read_address <= read_address - 8'd1;
        end
        if (decode) begin
          state <= predecessor;
          address <= address - 8'd1;
          active <= more;
        end
      end
    end
  end

  // Output step register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_address <= '0;
      step_x <= '0;
      step_z <= '0;
    end else begin
      step_valid <= active && decode && address <= LastOutput;
      if (active && decode && address <= LastOutput) begin
        step_last <= !more;
        step_address <= address;
        step_x <= input_bits;
        step_z <= {input_bits, state[3]};
      end
    end
  end

endmodule
