// SPI slave: mode 0 frames to register accesses in the core domain.
//
// The front end counts rising edges of spi_sck and shifts MOSI in. The 8th
// edge of a read command and the 16th edge of a write frame hold the access
// in registers and flip a request toggle, which the core side synchronizes,
// serves through the register file, and answers with an acknowledge toggle.
// The front end is reset while spi_cs_n is high, and after rst_n also until
// the core side has seen spi_cs_n high once, so a frame that a reset cut is
// ignored. The request toggle and the held access are reset by rst_n alone.
module tcm_spi (
  input  logic       test_mode,

  input  logic       spi_clk,
  input  logic       spi_rst_n,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       reg_access,
  output logic       reg_write,
  output logic [6:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [4:0] CommandEdge = 5'd7;
  localparam logic [4:0] DataEdge = 5'd15;
  localparam logic [4:0] FrameEnd = 5'd23;

  // Front-end reset
  logic armed;
  logic front_rst_n;

  // The release of this reset is the falling edge of spi_cs_n. The armed
  // flag comes from the core domain but only rises while spi_cs_n is high.
  assign front_rst_n = test_mode ? spi_rst_n : spi_rst_n && armed && !spi_cs_n;

  // Bit counter and shift register
  logic [4:0] edge_count;
  logic [6:0] shift;
  logic [7:0] received;
  logic       frame_read;
  logic [6:0] frame_addr;

  assign received = {shift, spi_mosi};

  always_ff @(posedge spi_clk or negedge front_rst_n)
    if (!front_rst_n) begin
      edge_count <= '0;
      shift <= '0;
      frame_read <= 1'b0;
      frame_addr <= '0;
    end else begin
      shift <= received[6:0];
      if (edge_count != FrameEnd + 5'd1)
        edge_count <= edge_count + 5'd1;
      if (edge_count == CommandEdge) begin
        frame_read <= received[7];
        frame_addr <= received[6:0];
      end
    end

  // Held access and request toggle
  logic       request;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       issue_read;
  logic       issue_write;
  logic       request_next;

  assign issue_read = edge_count == CommandEdge && received[7];
  assign issue_write = edge_count == DataEdge && !frame_read;
  assign request_next = !request;

  always_ff @(posedge spi_clk or negedge spi_rst_n)
    if (!spi_rst_n) begin
      request <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (issue_read) begin
      request <= request_next;
      reg_write <= 1'b0;
      reg_addr <= received[6:0];
    end else if (issue_write) begin
      request <= request_next;
      reg_write <= 1'b1;
      reg_addr <= frame_addr;
      reg_wdata <= received;
    end

  sync_2ff u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Read data out
  logic [7:0] read_hold;
  logic [6:0] out_shift;
  logic [7:0] read_value;

  assign read_value = acknowledge_sync == request ? read_hold : 8'd0;

  always_ff @(posedge spi_clk or negedge front_rst_n)
    if (!front_rst_n) begin
      spi_miso <= 1'b0;
      out_shift <= '0;
    end else if (edge_count == DataEdge && frame_read) begin
      spi_miso <= read_value[7];
      out_shift <= read_value[6:0];
    end else begin
      spi_miso <= out_shift[6];
      out_shift <= {out_shift[5:0], 1'b0};
    end

  // Core side
  logic request_sync;
  logic request_seen;
  logic cs_high_sync;

  assign reg_access = request_sync != request_seen;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The chip select is followed during rst_n too, so that a host whose
  // spi_cs_n was high through the reset may start a frame in the first cycle
  // after it. rst_n must last three core cycles for this (its minimum is 40 ns).
  sync_2ff u_cs_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_high_sync)
  );

  always_ff @(posedge core_clk)
    armed <= cs_high_sync || (armed && core_rst_n);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      read_hold <= '0;
    end else begin
      request_seen <= request_sync;
      if (reg_access) begin
        acknowledge <= request_sync;
        read_hold <= reg_rdata;
      end
    end

endmodule
