// Stream splitter: forms 4D symbols and cuts the stream into overlapping blocks.
//
// Four channel symbols from the input FIFO are shifted into one step word,
// which is then written at its block-local address into the tile of the
// current block k and, at addresses 176 and up, also into the other tile as
// address 0 and up of block k + 1. Block k + 1 is started only if it will
// hold an output step, and its start waits for that tile's load_ready. At
// the end of a finite stream the last step is completed with erased
// coordinates and erased steps follow up to address 255 of the last block.
module tcm_splitter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] length,

  input  logic        fifo_empty,
  input  logic [9:0]  fifo_data,
  output logic        fifo_pop,

  input  logic        load0_ready,
  output logic        load0_valid,
  output logic        load0_start,
  output logic        load0_last,
  output logic [7:0]  load0_addr,
  output logic [47:0] load0_word,

  input  logic        load1_ready,
  output logic        load1_valid,
  output logic        load1_start,
  output logic        load1_last,
  output logic [7:0]  load1_addr,
  output logic [47:0] load1_word
);

  localparam logic [7:0] FirstAddress = 8'd32;
  localparam logic [7:0] NextStart = 8'd176;
  localparam logic [7:0] LastAddress = 8'd255;
  localparam logic [7:0] NextResume = 8'd80;

  // Stream length in steps
  // LENGTH is static while the splitter runs, so its derived values are registered. They are
  // valid one edge after reset, and the first symbol leaves the FIFO two edges later at the
  // earliest, because the write pointer passes a synchronizer first.
  logic        endless;
  logic [30:0] stream_steps;
  logic [31:0] last_symbol;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      endless <= 1'b1;
      stream_steps <= '0;
      last_symbol <= '0;
    end else begin
      endless <= length == 32'd0;
      stream_steps <= 31'((33'(length) + 33'd3) >> 2);
      last_symbol <= length - 32'd1;
    end

  // Step assembly
  logic [39:0] symbols;
  logic [3:0]  erased;
  logic [2:0]  fill;
  logic [31:0] popped;
  logic        all_in;
  logic        issue;
  logic        step_complete;
  logic        erase_fill;

  assign fifo_pop = !fifo_empty && !all_in && fill != 3'd4;
  assign erase_fill = all_in && fill != 3'd0 && fill != 3'd4;
  assign step_complete = fill == 3'd4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbols <= '0;
      erased <= '0;
      fill <= '0;
    end else if (issue) begin
      symbols <= '0;
      erased <= '0;
      fill <= '0;
    end else if (fifo_pop) begin
      symbols <= {fifo_data, symbols[39:10]};
      erased <= {1'b0, erased[3:1]};
      fill <= fill + 3'd1;
    end else if (erase_fill) begin
      symbols <= {10'd0, symbols[39:10]};
      erased <= {1'b1, erased[3:1]};
      fill <= fill + 3'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      popped <= '0;
      all_in <= 1'b0;
    end else if (fifo_pop) begin
      popped <= popped + 32'd1;
      if (!endless && popped == last_symbol)
        all_in <= 1'b1;
    end

  // Block position
  logic [7:0]  address;
  logic [1:0]  block;
  logic        first_block;
  logic        begun;
  logic        next_open;
  logic        finished;
  logic [30:0] step_ahead;
  logic        next_holds_output;
  logic        padding;
  logic        word_ready;
  logic        start_first;
  logic        start_next;
  logic        next_write;
  logic        next_ready;
  logic        stall;

  // The compare is registered and lags the step count by one cycle. That is
  // safe because a real step never issues in the cycle after another issue,
  // and for padding steps the compare is false either way.
  // step_ahead < stream_steps is found without a magnitude compare: the count
  // starts at 32 and steps by one, so it is below a longer stream until it
  // has once been equal to the stream's step count.
  logic issued_before;
  logic short_stream;
  logic ahead_reached;
  logic ahead_equal;
  logic ahead_below;

  assign short_stream = stream_steps[30:6] == '0 && stream_steps[5:0] <= 6'd32;
  assign ahead_equal = step_ahead == stream_steps;
  assign ahead_below = !short_stream && !ahead_reached && !ahead_equal;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_holds_output <= 1'b0;
      ahead_reached <= 1'b0;
      issued_before <= 1'b0;
    end else begin
      next_holds_output <= endless || ahead_below;
      if (ahead_equal)
        ahead_reached <= 1'b1;
      issued_before <= issue;
      assert (!(issue && !padding && issued_before));
      assert (ahead_below == (step_ahead < stream_steps));
    end

  assign padding = all_in && fill == 3'd0;
  assign word_ready = !finished && (step_complete || padding);
  assign start_first = !begun;
  assign start_next = address == NextStart && next_holds_output;
  assign next_write = next_open || start_next;
  assign next_ready = block[0] ? load0_ready : load1_ready;
  assign stall = (start_first && !load0_ready) || (start_next && !next_ready);
  assign issue = word_ready && !stall;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address <= FirstAddress;
      block <= '0;
      first_block <= 1'b1;
      begun <= 1'b0;
      next_open <= 1'b0;
      finished <= 1'b0;
      step_ahead <= 31'd32;
    end else if (issue) begin
      begun <= 1'b1;
      step_ahead <= step_ahead + 31'd1;
      if (address == LastAddress) begin
        if (next_open) begin
          address <= NextResume;
          block <= block + 2'd1;
          first_block <= 1'b0;
          next_open <= 1'b0;
        end else begin
          finished <= 1'b1;
        end
      end else begin
        address <= address + 8'd1;
        if (start_next)
          next_open <= 1'b1;
      end
    end

  // Load words
  logic [47:0] current_word;
  logic [47:0] next_word;

  assign current_word = {1'b0, block, first_block, erased, symbols};
  assign next_word = {1'b0, block + 2'd1, 1'b0, erased, symbols};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load0_valid <= 1'b0;
      load0_start <= 1'b0;
      load0_last <= 1'b0;
      load0_addr <= '0;
      load0_word <= '0;
      load1_valid <= 1'b0;
      load1_start <= 1'b0;
      load1_last <= 1'b0;
      load1_addr <= '0;
      load1_word <= '0;
    end else begin
      load0_valid <= 1'b0;
      load1_valid <= 1'b0;
      load0_start <= 1'b0;
      load1_start <= 1'b0;
      load0_last <= 1'b0;
      load1_last <= 1'b0;
      if (issue) begin
        if (block[0]) begin
          load1_valid <= 1'b1;
          load1_start <= start_first;
          load1_last <= address == LastAddress;
          load1_addr <= address;
          load1_word <= padding ? {1'b0, block, first_block, 4'hf, 40'd0} : current_word;
          load0_valid <= next_write;
          load0_start <= start_next;
          load0_addr <= address - NextStart;
          load0_word <= padding ? {1'b0, block + 2'd1, 1'b0, 4'hf, 40'd0} : next_word;
        end else begin
          load0_valid <= 1'b1;
          load0_start <= start_first;
          load0_last <= address == LastAddress;
          load0_addr <= address;
          load0_word <= padding ? {1'b0, block, first_block, 4'hf, 40'd0} : current_word;
          load1_valid <= next_write;
          load1_start <= start_next;
          load1_addr <= address - NextStart;
          load1_word <= padding ? {1'b0, block + 2'd1, 1'b0, 4'hf, 40'd0} : next_word;
        end
      end
    end

endmodule
