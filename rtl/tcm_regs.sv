// Register file: control, status, counters and interrupt, on the core clock.
//
// Accesses arrive from the SPI slave as one-cycle strobes with a stable
// address and data. The datapath soft reset is CTRL.SOFT_RESET, which comes
// out of rst_n set, or a running BIST, and RATE and LENGTH take writes only
// while CTRL.SOFT_RESET is set. A core event that sets an IRQ_STATUS bit wins
// over a write-1-to-clear of that bit in the same cycle.
module tcm_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,

  output logic [1:0]  rate,
  output logic [31:0] length,
  output logic        soft_reset,
  output logic        bist_start,

  input  logic        stream_done,
  input  logic        overflow,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,
  input  logic        block_sent,

  output logic        irq
);

  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrCtrl = 7'h01;
  localparam logic [6:0] AddrRate = 7'h02;
  localparam logic [6:0] AddrStatus = 7'h03;
  localparam logic [6:0] AddrLength0 = 7'h04;
  localparam logic [6:0] AddrLength1 = 7'h05;
  localparam logic [6:0] AddrLength2 = 7'h06;
  localparam logic [6:0] AddrLength3 = 7'h07;
  localparam logic [6:0] AddrIrqStatus = 7'h08;
  localparam logic [6:0] AddrIrqEnable = 7'h09;
  localparam logic [6:0] AddrBistFail0 = 7'h0a;
  localparam logic [6:0] AddrBistFail1 = 7'h0b;
  localparam logic [6:0] AddrBistFail2 = 7'h0c;
  localparam logic [6:0] AddrBlocks0 = 7'h0d;
  localparam logic [6:0] AddrBlocks1 = 7'h0e;
  localparam logic [7:0] ChipId = 8'hd4;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = reg_access && reg_write;
  assign read_strobe = reg_access && !reg_write;

  // Control
  logic ctrl_soft_reset;
  logic ctrl_soft_reset_next;
  logic start_request;

  assign start_request = write_strobe && reg_addr == AddrCtrl && reg_wdata[1] && !bist_busy;

  always_comb begin
    ctrl_soft_reset_next = ctrl_soft_reset;
    if (write_strobe && reg_addr == AddrCtrl)
      ctrl_soft_reset_next = reg_wdata[0] || reg_wdata[1];
  end

  // The soft reset is registered from the next CTRL value, so it rises in
  // the same cycle as the BIST start pulse and never glitches.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctrl_soft_reset <= 1'b1;
      soft_reset <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      ctrl_soft_reset <= ctrl_soft_reset_next;
      soft_reset <= ctrl_soft_reset_next || bist_busy || start_request;
      bist_start <= start_request;
    end

  // Stream configuration
  logic config_write;

  assign config_write = write_strobe && ctrl_soft_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rate <= 2'd3;
      length <= '0;
    end else if (config_write) begin
      case (reg_addr)
        AddrRate: rate <= reg_wdata[1:0];
        AddrLength0: length[7:0] <= reg_wdata;
        AddrLength1: length[15:8] <= reg_wdata;
        AddrLength2: length[23:16] <= reg_wdata;
        AddrLength3: length[31:24] <= reg_wdata;
        default: begin
        end
      endcase
    end

  // Interrupt status and enable
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic       stream_done_seen;
  logic       bist_done_seen;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set = {bist_done && !bist_done_seen, stream_done && !stream_done_seen};
  assign irq_clear = write_strobe && reg_addr == AddrIrqStatus ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_done_seen <= 1'b0;
      bist_done_seen <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      stream_done_seen <= stream_done;
      bist_done_seen <= bist_done;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && reg_addr == AddrIrqEnable)
        irq_enable <= reg_wdata[1:0];
      irq <= |(irq_status & irq_enable);
    end

  // Sent-block counter
  logic [15:0] blocks;
  logic [7:0]  blocks_high_hold;

  // Reading BLOCKS0 holds the high byte, so that BLOCKS1 read next belongs
  // to the same count.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      blocks <= '0;
      blocks_high_hold <= '0;
    end else begin
      if (soft_reset)
        blocks <= '0;
      else if (block_sent)
        blocks <= blocks + 16'd1;
      if (read_strobe && reg_addr == AddrBlocks0)
        blocks_high_hold <= blocks[15:8];
    end

  // Read multiplexer
  logic [7:0] status;
  logic       busy;

  assign busy = bist_busy || (!soft_reset && !stream_done);
  assign status = {3'b000, busy, overflow, |bist_fail, bist_done, stream_done};

  always_comb begin
    case (reg_addr)
      AddrId: reg_rdata = ChipId;
      AddrCtrl: reg_rdata = {7'd0, ctrl_soft_reset};
      AddrRate: reg_rdata = {6'd0, rate};
      AddrStatus: reg_rdata = status;
      AddrLength0: reg_rdata = length[7:0];
      AddrLength1: reg_rdata = length[15:8];
      AddrLength2: reg_rdata = length[23:16];
      AddrLength3: reg_rdata = length[31:24];
      AddrIrqStatus: reg_rdata = {6'd0, irq_status};
      AddrIrqEnable: reg_rdata = {6'd0, irq_enable};
      AddrBistFail0: reg_rdata = {2'd0, bist_fail[5:0]};
      AddrBistFail1: reg_rdata = {2'd0, bist_fail[11:6]};
      AddrBistFail2: reg_rdata = {7'd0, bist_fail[12]};
      AddrBlocks0: reg_rdata = blocks[7:0];
      AddrBlocks1: reg_rdata = blocks_high_hold;
      default: reg_rdata = 8'd0;
    endcase
  end

endmodule
