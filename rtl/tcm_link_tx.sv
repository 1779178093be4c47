// Output link transmitter: sends each finished block slot as bytes.
//
// Slots are read through port B of the reorder SRAM in block order, a word
// at a time after the two-cycle read latency, and each word leaves as up to
// four bytes, byte 0 first. A block sends 22b bytes, and a finite stream
// stops after ceil(N * b / 8) bytes with the unused high bits of the last
// byte cleared. While the reorder buffer's link side is in reset the
// sequence starts over, so a reset of the core side alone leaves no
// half-sent block behind.
module tcm_link_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  rate,
  input  logic [31:0] length,

  input  logic        rd_active,
  input  logic        rd_avail,
  input  logic [1:0]  rd_slot,
  output logic        rd_men,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        rd_done,

  output logic        link_out_clk,
  output logic        link_out_valid,
  output logic [7:0]  link_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        stream_done
);

  // Forwarded clock
  assign link_out_clk = clk;

  // Stream size in bytes, from static configuration
  logic        endless;
  logic [30:0] stream_steps;
  logic [33:0] stream_bits;
  logic [30:0] last_byte_index;
  logic [2:0]  last_byte_bits;
  logic [7:0]  last_block_byte;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      endless <= 1'b1;
      stream_steps <= '0;
      stream_bits <= '0;
      last_byte_index <= '0;
      last_byte_bits <= '0;
      last_block_byte <= '0;
    end else begin
      endless <= length == 32'd0;
      stream_steps <= 31'((33'(length) + 33'd3) >> 2);
      stream_bits <= {stream_steps, 3'b000} + (rate[0] ? {3'b000, stream_steps} : 34'd0) + (rate[1] ? {2'b00, stream_steps, 1'b0} : 34'd0);
      last_byte_index <= 31'((stream_bits + 34'd7) >> 3) - 31'd1;
      last_byte_bits <= stream_bits[2:0];
      last_block_byte <= 8'd175 + 8'd22 * 8'(rate);
    end

  // Read and send sequence
  typedef enum logic [2:0] {
    Idle,
    Read,
    Wait,
    Capture,
    Send,
    Release,
    Done
  } state_t;

  state_t      state;
  logic [5:0]  word_index;
  logic [1:0]  lane;
  logic [7:0]  block_byte;
  logic [30:0] stream_byte;
  logic [31:0] word;
  logic [7:0]  byte_value;
  logic        block_end;
  logic        stream_end;
  logic [7:0]  last_mask;

  assign byte_value = word[8 * lane +: 8];
  assign block_end = block_byte == last_block_byte;
  assign stream_end = !endless && stream_byte == last_byte_index;
  assign last_mask = last_byte_bits == 3'd0 ? 8'hff : 8'((9'd1 << last_byte_bits) - 9'd1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= Idle;
      rd_men <= 1'b0;
      rd_addr <= '0;
      rd_done <= 1'b0;
      word_index <= '0;
      lane <= '0;
      block_byte <= '0;
      stream_byte <= '0;
      word <= '0;
      link_out_valid <= 1'b0;
      link_out_data <= '0;
    end else if (!rd_active) begin
      state <= Idle;
      rd_men <= 1'b0;
      rd_done <= 1'b0;
      word_index <= '0;
      block_byte <= '0;
      stream_byte <= '0;
      link_out_valid <= 1'b0;
    end else begin
      rd_men <= 1'b0;
      rd_done <= 1'b0;
      link_out_valid <= 1'b0;
      case (state)
        Idle: begin
          if (rd_avail) begin
            rd_men <= 1'b1;
            rd_addr <= {rd_slot, word_index};
            state <= Read;
          end
        end
        Read: begin
          state <= Wait;
        end
        Wait: begin
          state <= Capture;
        end
        Capture: begin
          word <= rd_data;
          lane <= '0;
          state <= Send;
        end
        Send: begin
          link_out_valid <= 1'b1;
          link_out_data <= stream_end ? byte_value & last_mask : byte_value;
          lane <= lane + 2'd1;
          block_byte <= block_end ? 8'd0 : block_byte + 8'd1;
          stream_byte <= stream_byte + 31'd1;
          if (stream_end) begin
            rd_done <= 1'b1;
            state <= Done;
          end else if (block_end) begin
            rd_done <= 1'b1;
            word_index <= '0;
            state <= Release;
          end else if (lane == 2'd3) begin
            word_index <= word_index + 6'd1;
            rd_men <= 1'b1;
            rd_addr <= {rd_slot, word_index + 6'd1};
            state <= Read;
          end
        end
        // The freed count moves on the edge after rd_done, so rd_avail
        // and rd_slot are looked at again only a cycle later.
        Release: begin
          state <= Idle;
        end
        Done: begin
        end
        default: begin
          state <= Idle;
        end
      endcase
    end

  // Stream done, to the core
  logic stream_sent;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stream_sent <= 1'b0;
    else if (!rd_active)
      stream_sent <= 1'b0;
    else if (state == Send && stream_end)
      stream_sent <= 1'b1;

  sync_2ff u_done_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stream_sent),
    .q     (stream_done)
  );

endmodule
