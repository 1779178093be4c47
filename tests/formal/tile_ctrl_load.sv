// Tile control: a symbol buffer is read only after the last word of its block was written

module tile_ctrl_load #(
  parameter bit LAST_WITH_VALID = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        load_valid,
  input logic        load_start,
  input logic        load_last,
  input logic [7:0]  load_addr,
  input logic [47:0] load_word,
  input logic        start_valid,
  input logic [3:0]  slot_free,
  input logic        reslice_request,
  input logic [7:0]  reslice_address,
  input logic        reslice_done
);

  logic             load_ready;
  logic [1:0]       symbol_men;
  logic [1:0]       symbol_wen;
  logic [1:0]       symbol_ren;
  logic [1:0][7:0]  symbol_addr;
  logic [47:0]      symbol_din;
  logic             active_buffer;
  logic             symbol_load;
  logic             symbol_erase;
  logic             metrics_enable;
  logic             step_end;
  logic             issue;
  logic [2:0]       group;
  logic             half;
  logic             phase_b;
  logic             first_step;
  logic             second_step;
  logic             block0;
  logic             search;
  logic [7:0]       address;
  logic             trace_start;
  logic [1:0]       slot;
  logic             busy;

  tcm_tile_ctrl #(.ACS_WIDTH(4)) u_dut (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Splitter's side of the load interface
  // A word is offered only as the start of a block into a ready tile, or
  // inside a block that is loading. load_last qualifies a word and is free
  // otherwise, unless LAST_WITH_VALID ties it to load_valid as the splitter's
  // registers do.
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (load_valid)
      assume (load_start ? load_ready : u_dut.loading);
    if (LAST_WITH_VALID && load_last)
      assume (load_valid);
  end

  // Buffers closed by their last word
  // A buffer is closed once the word that carries load_last has been
  // accepted into it, and opened again by the word that starts its next block.
  logic [1:0] closed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      closed <= '0;
    else
      for (int i = 0; i < 2; i++)
        if (u_dut.load_accept && u_dut.load_target == 1'(i))
          closed[i] <= load_last || (!load_start && closed[i]);

  // Reads at the buffer pins
  always_comb begin
    buffer0_read_closed : assert (!symbol_ren[0] || closed[0]);
    buffer1_read_closed : assert (!symbol_ren[1] || closed[1]);
  end

  // Invariants that make the reads' property inductive
  // The encodings follow the control's own enums, whose names cannot be
  // reached through the hierarchy.
  localparam logic [1:0] Loading = 2'd1;
  localparam logic [1:0] Full = 2'd2;
  localparam logic [1:0] Decoding = 2'd3;
  localparam logic [2:0] Idle = 3'd0;

  logic [1:0] state0;
  logic [1:0] state1;
  logic [1:0] active_state;
  logic [1:0] loading_state;

  assign state0 = u_dut.buffer_state[0];
  assign state1 = u_dut.buffer_state[1];
  assign active_state = u_dut.buffer_state[u_dut.active_buffer];
  assign loading_state = u_dut.buffer_state[u_dut.loading_buffer];

  always_comb begin
    invariant_buffer0_full_closed : assert ((state0 != Full && state0 != Decoding) || closed[0]);
    invariant_buffer1_full_closed : assert ((state1 != Full && state1 != Decoding) || closed[1]);
    invariant_pass_on_decoding_buffer : assert (u_dut.phase == Idle || active_state == Decoding);
    invariant_late_read_on_decoding_buffer : assert (!u_dut.metric_read_late || active_state == Decoding);
    invariant_loading_buffer_marked : assert (!u_dut.loading || loading_state == Loading);
  end

endmodule
