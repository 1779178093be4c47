// Reorder buffer: four 64-word block slots in the two-port SRAM, core to link.
//
// Port A is written on the core clock by both tiles, which take turns by
// cycle (tile 0 on even, tile 1 on odd cycles). A slot is counted as finished
// only when its last word is written and every older block has been counted,
// so the Gray count of finished blocks steps by one. The link side reads
// finished slots through port B and returns a Gray count of freed slots,
// which the core side turns back into slot_free.
module tcm_reorder (
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_dp_rst_n,

  output logic        out0_grant,
  input  logic        out0_valid,
  input  logic [1:0]  out0_slot,
  input  logic [5:0]  out0_addr,
  input  logic [31:0] out0_data,
  input  logic        out0_last,

  output logic        out1_grant,
  input  logic        out1_valid,
  input  logic [1:0]  out1_slot,
  input  logic [5:0]  out1_addr,
  input  logic [31:0] out1_data,
  input  logic        out1_last,

  output logic [3:0]  slot_free,
  output logic        block_sent,

  input  logic        link_clk,
  input  logic        link_dp_rst_n,
  input  logic        link_stopped,
  output logic        rd_active,
  output logic        rd_avail,
  output logic [1:0]  rd_slot,
  input  logic        rd_men,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        rd_done,

  input  logic        portb_core_sel,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic        a_bist_data,
  input  logic        a_bist_cmp,
  input  logic        a_bist_expect,
  input  logic        a_bist_clear,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic        b_bist_data,
  input  logic        b_bist_cmp,
  input  logic        b_bist_expect,
  input  logic        b_bist_clear,
  output logic        bist_fail
);

  // Both sides run from the AND of the two datapath resets, so a reset of
  // either side empties the buffer on both.
  logic both_rst_n;
  logic core_side_rst_n;
  logic link_side_rst_n;

  assign both_rst_n = core_dp_rst_n & link_dp_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_side_rst_n)
  );

  reset_sync u_link_rst (
    .clk       (link_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_side_rst_n)
  );

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Write turns
  logic core_active;
  logic turn;

  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      core_active <= 1'b0;
      turn <= 1'b0;
    end else begin
      core_active <= 1'b1;
      turn <= !turn;
    end

  assign out0_grant = core_active && !turn;
  assign out1_grant = core_active && turn;

  // Port A write register
  logic        a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic        write_last;
  logic        take0;
  logic        take1;

  assign take0 = out0_grant && out0_valid;
  assign take1 = out1_grant && out1_valid;

  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      a_men <= 1'b0;
      a_addr <= '0;
      a_din <= '0;
      write_last <= 1'b0;
    end else begin
      a_men <= take0 || take1;
      write_last <= (take0 && out0_last) || (take1 && out1_last);
      if (take1) begin
        a_addr <= {out1_slot, out1_addr};
        a_din <= out1_data;
      end else if (take0) begin
        a_addr <= {out0_slot, out0_addr};
        a_din <= out0_data;
      end
    end

  // Slot state, core side
  logic [3:0] written;
  logic [3:0] pending;
  logic [2:0] finished;
  logic [2:0] finished_gray;
  logic [2:0] freed_gray_sync;
  logic [2:0] freed_seen;
  logic       count_finished;
  logic       count_freed;

  assign count_finished = written[finished[1:0]];
  assign count_freed = from_gray(freed_gray_sync) != freed_seen;
  assign slot_free = core_active ? ~(written | pending) : 4'b0000;
  assign block_sent = count_freed;

  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      written <= '0;
      pending <= '0;
      finished <= '0;
      finished_gray <= '0;
      freed_seen <= '0;
    end else begin
      if (write_last)
        written[a_addr[7:6]] <= 1'b1;
      if (count_finished) begin
        written[finished[1:0]] <= 1'b0;
        pending[finished[1:0]] <= 1'b1;
        finished <= finished + 3'd1;
        finished_gray <= to_gray(finished + 3'd1);
      end
      if (count_freed) begin
        pending[freed_seen[1:0]] <= 1'b0;
        freed_seen <= freed_seen + 3'd1;
      end
    end

  // Slot state, link side
  logic [2:0] finished_gray_sync;
  logic [2:0] freed;
  logic [2:0] freed_gray;

  assign rd_avail = finished_gray_sync != freed_gray;
  assign rd_slot = freed[1:0];

  always_ff @(posedge link_clk or negedge link_side_rst_n)
    if (!link_side_rst_n) begin
      rd_active <= 1'b0;
      freed <= '0;
      freed_gray <= '0;
    end else begin
      rd_active <= 1'b1;
      if (rd_done) begin
        freed <= freed + 3'd1;
        freed_gray <= to_gray(freed + 3'd1);
      end
    end

  // Count synchronizers
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync
    sync_2ff u_finished_sync (
      .clk   (link_clk),
      .rst_n (link_side_rst_n),
      .d     (finished_gray[bit_index]),
      .q     (finished_gray_sync[bit_index])
    );

    sync_2ff u_freed_sync (
      .clk   (core_clk),
      .rst_n (core_side_rst_n),
      .d     (freed_gray[bit_index]),
      .q     (freed_gray_sync[bit_index])
    );
  end

  // Port B clock
  logic portb_clk;

  clock_mux_glitchfree u_portb_mux (
    .clk0         (link_clk),
    .clk1         (core_clk),
    .sel          (portb_core_sel),
    .rst_n        (core_rst_n),
    .clk0_stopped (link_stopped),
    .test_mode    (test_mode),
    .clk_out      (portb_clk)
  );

  // Block memory
  logic [31:0] a_dout_unused;

  sram_dp_256x32 u_ram (
    .a_clk         (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .a_men         (a_men),
    .a_wen         (a_men),
    .a_ren         (1'b0),
    .a_addr        (a_addr),
    .a_din         (a_din),
    .a_dout        (a_dout_unused),
    .b_clk         (portb_clk),
    .b_men         (rd_men),
    .b_ren         (rd_men),
    .b_addr        (rd_addr),
    .b_dout        (rd_data),
    .a_bist_en     (a_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_data   (a_bist_data),
    .a_bist_cmp    (a_bist_cmp),
    .a_bist_expect (a_bist_expect),
    .a_bist_clear  (a_bist_clear),
    .b_bist_en     (b_bist_en),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_data   (b_bist_data),
    .b_bist_cmp    (b_bist_cmp),
    .b_bist_expect (b_bist_expect),
    .b_bist_clear  (b_bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
