// Tile control: symbol buffer ping-pong, block sequencing and symbol buffer pins.
//
// A block is loaded into a free buffer while the other one may be decoded.
// Decoding runs the add-compare-select pass with two priming steps for the
// subset metrics, one extra step with erased metrics for the start-state
// search, waits for the reorder slot and then traces back while the
// reslicer reads the same buffer again. Symbol reads are requested three
// cycles before the subset-metric unit takes the read data.
module tcm_tile_ctrl #(
  parameter int ACS_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic             load_ready,
  input  logic             load_valid,
  input  logic             load_start,
  input  logic             load_last,
  input  logic [7:0]       load_addr,
  input  logic [47:0]      load_word,

  output logic [1:0]       symbol_men,
  output logic [1:0]       symbol_wen,
  output logic [1:0]       symbol_ren,
  output logic [1:0][7:0]  symbol_addr,
  output logic [47:0]      symbol_din,
  output logic             active_buffer,

  output logic             symbol_load,
  output logic             symbol_erase,
  output logic             metrics_enable,
  output logic             step_end,

  output logic             issue,
  output logic [2:0]       group,
  output logic             half,
  output logic             phase_b,
  output logic             first_step,
  output logic             second_step,
  output logic             block0,
  output logic             search,
  output logic [7:0]       address,
  input  logic             start_valid,

  input  logic [3:0]       slot_free,
  output logic             trace_start,
  output logic [1:0]       slot,

  input  logic             reslice_request,
  input  logic [7:0]       reslice_address,
  input  logic             reslice_done,

  output logic             busy
);

  localparam int Halves = 8 / ACS_WIDTH;
  localparam int StepCycles = 8 * Halves;
  localparam int ReadLead = 4;

  typedef enum logic [1:0] {
    BufferFree,
    BufferLoading,
    BufferFull,
    BufferDecoding
  } buffer_t;

  typedef enum logic [2:0] {
    Idle,
    Metrics,
    Search,
    SlotWait,
    Trace
  } phase_t;

  buffer_t [1:0]      buffer_state;
  logic [1:0]         buffer_block0;
  logic [1:0][1:0]    buffer_slot;
  logic               loading;
  logic               loading_buffer;
  phase_t             phase;

  // Buffer choice, with nothing accepted in the first cycle out of reset
  logic running;
  logic free_buffer;
  logic load_target;
  logic load_accept;
  logic full_any;
  logic full_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign free_buffer = buffer_state[0] != BufferFree;
  assign load_ready = running && !loading && (buffer_state[0] == BufferFree || buffer_state[1] == BufferFree);
  assign load_target = load_start ? free_buffer : loading_buffer;
  assign load_accept = load_valid && (load_start ? load_ready : loading);
  assign full_any = buffer_state[0] == BufferFull || buffer_state[1] == BufferFull;

  // Only one buffer can be full: a full buffer is taken as soon as the tile is idle, and the other
  // one starts loading only after that.
  assign full_buffer = buffer_state[1] == BufferFull;

  // Step and cycle counters of the add-compare-select pass
  logic signed [9:0] step;
  logic [3:0]        cycle;
  logic signed [9:0] last_step;
  logic [7:0]        first_address;
  logic              metric_read;
  logic [7:0]        metric_address;
  logic              last_cycle;

  assign last_step = block0 ? 10'sd224 : 10'sd256;
  assign first_address = block0 ? 8'd32 : 8'd0;
  assign last_cycle = int'(cycle) == StepCycles - 1;
  assign metric_read = phase == Metrics && int'(cycle) == StepCycles - ReadLead && step + 10'sd2 < last_step;
  assign metric_address = first_address + 8'(step + 10'sd2);

  // Pass outputs leave from registers, one cycle behind the counters, so that
  // the array's selects and the block-start forcing start at a flop.
  logic       metric_read_late;
  logic [7:0] metric_address_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_read_late <= 1'b0;
      metric_address_late <= '0;
      metrics_enable <= 1'b0;
      step_end <= 1'b0;
      symbol_erase <= 1'b0;
      issue <= 1'b0;
      group <= '0;
      half <= 1'b0;
      phase_b <= 1'b0;
      first_step <= 1'b0;
      second_step <= 1'b0;
      search <= 1'b0;
      address <= '0;
    end else begin
      metric_read_late <= metric_read;
      metric_address_late <= metric_address;
      metrics_enable <= phase == Metrics;
      step_end <= phase == Metrics && last_cycle;
      symbol_erase <= phase == Metrics && last_cycle && step + 10'sd2 == last_step;
      issue <= phase == Metrics && step >= 10'sd0;
      group <= 3'(int'(cycle) / Halves);
      half <= Halves == 2 && cycle[0];
      phase_b <= step[0];
      first_step <= step == 10'sd0;
      second_step <= step == 10'sd1;
      search <= step == last_step;
      address <= first_address + 8'(step);
    end
  end

  assign trace_start = phase == SlotWait && slot_free[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= Idle;
      step <= '0;
      cycle <= '0;
      active_buffer <= 1'b0;
      block0 <= 1'b0;
      slot <= '0;
    end else begin
      case (phase)
        Idle: begin
          if (full_any) begin
            phase <= Metrics;
            active_buffer <= full_buffer;
            block0 <= buffer_block0[full_buffer];
            slot <= buffer_slot[full_buffer];
            step <= -10'sd2;
            cycle <= 4'(StepCycles - ReadLead);
          end
        end
        Metrics: begin
          if (last_cycle) begin
            cycle <= '0;
            step <= step + 10'sd1;
            if (step == last_step) begin
              phase <= Search;
            end
          end else begin
            cycle <= cycle + 4'd1;
          end
        end
        Search: begin
          if (start_valid) begin
            phase <= SlotWait;
          end
        end
        SlotWait: begin
          if (trace_start) begin
            phase <= Trace;
          end
        end
        default: begin
          if (reslice_done) begin
            phase <= Idle;
          end
        end
      endcase
    end
  end

  // Buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= {BufferFree, BufferFree};
      buffer_block0 <= '0;
      buffer_slot <= '0;
      loading <= 1'b0;
      loading_buffer <= 1'b0;
    end else begin
      if (load_accept && load_start) begin
        buffer_state[load_target] <= BufferLoading;
        buffer_block0[load_target] <= load_word[44];
        buffer_slot[load_target] <= load_word[46:45];
        loading <= 1'b1;
        loading_buffer <= load_target;
      end
      if (load_accept && load_last) begin
        buffer_state[load_target] <= BufferFull;
        loading <= 1'b0;
      end
      if (phase == Idle && full_any) begin
        buffer_state[full_buffer] <= BufferDecoding;
      end
      if (phase == Trace && reslice_done) begin
        buffer_state[active_buffer] <= BufferFree;
      end
    end
  end

  // Symbol buffer pins
  logic       buffer_read;
  logic [7:0] read_address;

  assign buffer_read = metric_read_late || (phase == Trace && reslice_request);
  assign read_address = phase == Trace ? reslice_address : metric_address_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_men <= '0;
      symbol_wen <= '0;
      symbol_ren <= '0;
      symbol_addr <= '0;
      symbol_din <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        logic write_hit;
        logic read_hit;
        write_hit = load_accept && load_target == 1'(i);
        read_hit = buffer_read && active_buffer == 1'(i);
        symbol_men[i] <= write_hit || read_hit;
        symbol_wen[i] <= write_hit;
        symbol_ren[i] <= read_hit;
        if (write_hit) begin
          symbol_addr[i] <= load_addr;
        end else if (read_hit) begin
          symbol_addr[i] <= read_address;
        end
      end
      if (load_accept) begin
        symbol_din <= load_word;
      end
    end
  end

  // Read data reaches the subset-metric unit three cycles after the request
  logic [2:0] read_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], buffer_read};
    end
  end

  assign symbol_load = read_flight[2];
  assign busy = phase != Idle || buffer_state[0] != BufferFree || buffer_state[1] != BufferFree;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (load_valid) begin
        load_protocol : assert (load_start ? load_ready : loading);
      end
      single_full_buffer : assert (!(buffer_state[0] == BufferFull && buffer_state[1] == BufferFull));
      if (load_accept) begin
        load_buffer_conflict : assert (buffer_state[load_target] != BufferDecoding);
      end
    end
  end

endmodule
