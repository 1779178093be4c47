// Unit testbench of the memory wrappers, BIST controller, reset control and port B clock mux
//
// The bench stands in for the register file (CTRL.SOFT_RESET, BIST start) and for the memory
// users, whose registers take the datapath resets. Runs are chosen with +test=NAME: bist_pass,
// bist_stuck, link_stopped, soft_reset and chip_reset.

`timescale 1ns/1ps

module tb_mem;

  // Run options
  string test;
  int    link_half_ps;
  int    link_offset_ps;
  int    errors;

  initial begin
    test = "bist_pass";
    link_half_ps = 5000;
    link_offset_ps = 1301;
    errors = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("link_half_ps=%d", link_half_ps));
    void'($value$plusargs("link_offset_ps=%d", link_offset_ps));
    // Link edges at odd picoseconds never meet a core edge (even), so the reset order is exact.
    if (link_half_ps % 2 != 0 || link_offset_ps % 2 != 1)
      $fatal(1, "link_half_ps must be even and link_offset_ps odd");
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Pads
  logic core_pad;
  logic link_pad;
  logic rst_n_pad;
  bit   link_running;

  initial begin
    core_pad = 1'b0;
    forever #3.636 core_pad = !core_pad;
  end

  initial begin
    link_pad = 1'b0;
    link_running = 1'b1;
    #(link_offset_ps * 1ps);
    forever begin
      if (link_running)
        link_pad = !link_pad;
      #(link_half_ps * 1ps);
    end
  end

  task automatic stop_link(bit level);
    wait (link_pad == level);
    link_running = 1'b0;
  endtask

  task automatic start_link();
    link_running = 1'b1;
  endtask

  // Reset control
  logic core_clk;
  logic link_clk;
  logic spi_clk;
  logic core_rst_n;
  logic core_dp_rst_n;
  logic link_rst_n;
  logic link_dp_rst_n;
  logic spi_rst_n;
  logic link_stopped;
  logic soft_reset;

  tcm_rst u_rst (
    .core_clk_in   (core_pad),
    .link_in_clk   (link_pad),
    .spi_sck       (1'b0),
    .rst_n         (rst_n_pad),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .soft_reset    (soft_reset),
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .spi_clk       (spi_clk),
    .core_rst_n    (core_rst_n),
    .core_dp_rst_n (core_dp_rst_n),
    .link_rst_n    (link_rst_n),
    .link_dp_rst_n (link_dp_rst_n),
    .spi_rst_n     (spi_rst_n),
    .link_stopped  (link_stopped)
  );

  // Register file stand-in
  // CTRL.SOFT_RESET resets to 1 and is set again by a BIST start; the host clears it.
  logic host_write;
  logic host_value;
  logic start_request;
  logic bist_start;
  logic ctrl_soft_reset;
  logic running;
  logic done;

  initial begin
    host_write = 1'b0;
    host_value = 1'b0;
    start_request = 1'b0;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ctrl_soft_reset <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_request;
      if (start_request)
        ctrl_soft_reset <= 1'b1;
      else if (host_write)
        ctrl_soft_reset <= host_value;
    end

  assign soft_reset = ctrl_soft_reset | running;

  task automatic write_soft_reset(bit value);
    @(negedge core_pad);
    host_write = 1'b1;
    host_value = value;
    @(negedge core_pad);
    host_write = 1'b0;
  endtask

  // BIST controller
  logic        sp_bist_en;
  logic        sp_bist_men;
  logic        sp_bist_wen;
  logic        sp_bist_ren;
  logic [7:0]  sp_bist_addr;
  logic        sp_bist_data;
  logic        sp_bist_cmp;
  logic        sp_bist_expect;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic        a_bist_data;
  logic        a_bist_cmp;
  logic        a_bist_expect;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic        b_bist_data;
  logic        b_bist_cmp;
  logic        b_bist_expect;
  logic        portb_core_sel;
  logic        bist_clear;
  logic [12:0] macro_fail;
  logic [12:0] fail;

  tcm_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .running        (running),
    .done           (done),
    .sp_bist_en     (sp_bist_en),
    .sp_bist_men    (sp_bist_men),
    .sp_bist_wen    (sp_bist_wen),
    .sp_bist_ren    (sp_bist_ren),
    .sp_bist_addr   (sp_bist_addr),
    .sp_bist_data   (sp_bist_data),
    .sp_bist_cmp    (sp_bist_cmp),
    .sp_bist_expect (sp_bist_expect),
    .a_bist_en      (a_bist_en),
    .a_bist_men     (a_bist_men),
    .a_bist_wen     (a_bist_wen),
    .a_bist_ren     (a_bist_ren),
    .a_bist_addr    (a_bist_addr),
    .a_bist_data    (a_bist_data),
    .a_bist_cmp     (a_bist_cmp),
    .a_bist_expect  (a_bist_expect),
    .b_bist_en      (b_bist_en),
    .b_bist_men     (b_bist_men),
    .b_bist_wen     (b_bist_wen),
    .b_bist_ren     (b_bist_ren),
    .b_bist_addr    (b_bist_addr),
    .b_bist_data    (b_bist_data),
    .b_bist_cmp     (b_bist_cmp),
    .b_bist_expect  (b_bist_expect),
    .portb_core_sel (portb_core_sel),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail),
    .fail           (fail)
  );

  // Faults
  // A stuck cell is rewritten after every edge, so each read sees it; the port B fault forces one
  // bit of the macro's B output, which only port B reads.
  int fault_macro;
  int fault_address;
  int fault_bit;
  bit fault_value;

  initial begin
    fault_macro = -1;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b0;
  end

  // Traffic and checks
  bit traffic;
  int score_errors [14];
  int score_reads [14];
  int enable_errors [14];
  int enable_changes [14];

  initial traffic = 1'b0;

  // Single-port wrappers
  for (genvar k = 0; k < 12; k++) begin : g_sp
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [47:0] din;
    logic [47:0] dout;
    logic [31:0] pick;

    always_ff @(posedge core_clk or negedge core_dp_rst_n)
      if (!core_dp_rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        addr <= '0;
        din <= '0;
      end else begin
        pick = $urandom;
        men <= traffic && pick[0];
        wen <= pick[1];
        ren <= !pick[1];
        addr <= {4'd0, pick[5:2]};
        din <= {pick[31:16], $urandom};
      end

    sram_sp_256x48 u_ram (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (1'b0),
      .men         (men),
      .wen         (wen),
      .ren         (ren),
      .addr        (addr),
      .din         (din),
      .dout        (dout),
      .bist_en     (sp_bist_en),
      .bist_men    (sp_bist_men),
      .bist_wen    (sp_bist_wen),
      .bist_ren    (sp_bist_ren),
      .bist_addr   (sp_bist_addr),
      .bist_data   (sp_bist_data),
      .bist_cmp    (sp_bist_cmp),
      .bist_expect (sp_bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (macro_fail[k])
    );

    always @(negedge core_clk)
      if (fault_macro == k)
        u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;

    logic        read;
    logic [7:0]  read_addr;
    logic [47:0] word;

    // BIST reaches the macro one register after the controller, so the pins tell the read.
    assign read = u_ram.u_macro.A_BIST_EN ? (u_ram.u_macro.A_BIST_MEN && u_ram.u_macro.A_BIST_REN) : (men && ren);
    assign read_addr = u_ram.u_macro.A_BIST_EN ? u_ram.u_macro.A_BIST_ADDR : addr;
    assign word = u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[read_addr];

    mem_scoreboard #(
      .WIDTH (48)
    ) u_score (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .check  (1'b1),
      .read   (read),
      .word   (word),
      .dout   (dout),
      .errors (score_errors[k]),
      .reads  (score_reads[k])
    );

    enable_check u_enables (
      .clk     (core_clk),
      .armed   (rst_n_pad),
      .bist_en (u_ram.u_macro.A_BIST_EN),
      .active  (u_ram.u_macro.A_MEN || u_ram.u_macro.A_BIST_MEN),
      .errors  (enable_errors[k]),
      .changes (enable_changes[k])
    );
  end

  // Two-port wrapper and port B clock
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_dout;
  logic        b_men;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_dout;
  logic [31:0] a_pick;
  logic [31:0] b_pick;
  logic        portb_clk;

  always_ff @(posedge core_clk or negedge core_dp_rst_n)
    if (!core_dp_rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= '0;
      a_din <= '0;
    end else begin
      a_pick = $urandom;
      a_men <= traffic && a_pick[0];
      a_wen <= a_pick[1];
      a_ren <= !a_pick[1];
      a_addr <= {4'd0, a_pick[5:2]};
      a_din <= $urandom;
    end

  always_ff @(posedge link_clk or negedge link_dp_rst_n)
    if (!link_dp_rst_n) begin
      b_men <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= '0;
    end else begin
      b_pick = $urandom;
      b_men <= traffic && b_pick[0];
      b_ren <= 1'b1;
      b_addr <= {4'd0, b_pick[4:1]};
    end

  clock_mux_glitchfree u_portb_mux (
    .clk0         (link_clk),
    .clk1         (core_clk),
    .sel          (portb_core_sel),
    .rst_n        (core_rst_n),
    .clk0_stopped (link_stopped),
    .test_mode    (1'b0),
    .clk_out      (portb_clk)
  );

  sram_dp_256x32 u_dp (
    .a_clk         (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .a_men         (a_men),
    .a_wen         (a_wen),
    .a_ren         (a_ren),
    .a_addr        (a_addr),
    .a_din         (a_din),
    .a_dout        (a_dout),
    .b_clk         (portb_clk),
    .b_men         (b_men),
    .b_ren         (b_ren),
    .b_addr        (b_addr),
    .b_dout        (b_dout),
    .a_bist_en     (a_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_data   (a_bist_data),
    .a_bist_cmp    (a_bist_cmp),
    .a_bist_expect (a_bist_expect),
    .a_bist_clear  (bist_clear),
    .b_bist_en     (b_bist_en),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_data   (b_bist_data),
    .b_bist_cmp    (b_bist_cmp),
    .b_bist_expect (b_bist_expect),
    .b_bist_clear  (bist_clear),
    .bist_fail     (macro_fail[12])
  );

  always @(negedge core_clk)
    if (fault_macro == 12)
      u_dp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;

  task automatic force_portb_bit(int bit_index, bit value);
    case (bit_index)
      0: force u_dp.b_macro_dout[0] = value;
      default: force u_dp.b_macro_dout[31] = value;
    endcase
  endtask

  task automatic release_portb();
    release u_dp.b_macro_dout[0];
    release u_dp.b_macro_dout[31];
  endtask

  logic        a_read;
  logic [7:0]  a_read_addr;
  logic [31:0] a_word;
  logic        b_read;
  logic [7:0]  b_read_addr;
  logic [31:0] b_word;
  bit          b_check;

  initial b_check = 1'b1;

  assign a_read = u_dp.u_macro.A_BIST_EN ? (u_dp.u_macro.A_BIST_MEN && u_dp.u_macro.A_BIST_REN) : (a_men && a_ren);
  assign a_read_addr = u_dp.u_macro.A_BIST_EN ? u_dp.u_macro.A_BIST_ADDR : a_addr;
  assign a_word = u_dp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a_read_addr];
  assign b_read = u_dp.u_macro.B_BIST_EN ? (u_dp.u_macro.B_BIST_MEN && u_dp.u_macro.B_BIST_REN) : (b_men && b_ren);
  assign b_read_addr = u_dp.u_macro.B_BIST_EN ? u_dp.u_macro.B_BIST_ADDR : b_addr;
  assign b_word = u_dp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[b_read_addr];

  mem_scoreboard #(
    .WIDTH (32)
  ) u_score_a (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .check  (1'b1),
    .read   (a_read),
    .word   (a_word),
    .dout   (a_dout),
    .errors (score_errors[12]),
    .reads  (score_reads[12])
  );

  mem_scoreboard #(
    .WIDTH (32)
  ) u_score_b (
    .clk    (portb_clk),
    .rst_n  (core_rst_n),
    .check  (b_check),
    .read   (b_read),
    .word   (b_word),
    .dout   (b_dout),
    .errors (score_errors[13]),
    .reads  (score_reads[13])
  );

  enable_check u_enables_a (
    .clk     (core_clk),
    .armed   (rst_n_pad),
    .bist_en (u_dp.u_macro.A_BIST_EN),
    .active  (u_dp.u_macro.A_MEN || u_dp.u_macro.A_BIST_MEN),
    .errors  (enable_errors[12]),
    .changes (enable_changes[12])
  );

  enable_check u_enables_b (
    .clk     (portb_clk),
    .armed   (rst_n_pad),
    .bist_en (u_dp.u_macro.B_BIST_EN),
    .active  (u_dp.u_macro.B_MEN || u_dp.u_macro.B_BIST_MEN),
    .errors  (enable_errors[13]),
    .changes (enable_changes[13])
  );

  // Port B clock phases
  // Every high and low phase must be at least the shorter half period of the two clocks. The
  // phase checks and the BIST_EN checks rest while rst_n is low, which cuts both short at once.
  int pulse_errors;
  int pulse_edges;

  pulse_check u_pulses (
    .clk     (portb_clk),
    .armed   (rst_n_pad),
    .errors  (pulse_errors),
    .edges   (pulse_edges)
  );

  // Port B handover time
  // The controller waits 256 cycles after raising the select, so the switch must be well inside.
  int handover_cycles;
  int handover_longest;

  initial begin
    handover_cycles = 0;
    handover_longest = 0;
  end

  always @(posedge core_clk)
    if (!portb_core_sel) begin
      handover_cycles = 0;
    end else if (!u_portb_mux.clk1_enable) begin
      handover_cycles++;
      if (handover_cycles > handover_longest)
        handover_longest = handover_cycles;
    end

  // Datapath reset during BIST
  always @(posedge core_clk)
    if (sp_bist_en || a_bist_en || b_bist_en || u_dp.u_macro.A_BIST_EN || u_dp.u_macro.B_BIST_EN)
      check(!core_dp_rst_n && !link_dp_rst_n, "datapath out of reset while a BIST_EN is high");

  // Reset order
  // The link part leaves reset exactly two link edges after the core part.
  int link_edges_since_core;
  int core_releases;
  int link_releases;

  initial begin
    link_edges_since_core = 0;
    core_releases = 0;
    link_releases = 0;
  end

  always @(posedge core_dp_rst_n) begin
    link_edges_since_core = 0;
    core_releases++;
  end

  always @(posedge link_clk)
    link_edges_since_core++;

  always @(posedge link_dp_rst_n) begin
    link_releases++;
    if (rst_n_pad)
      check(core_dp_rst_n && link_edges_since_core == 2,
            $sformatf("link part released %0d link edges after the core part", link_edges_since_core));
  end

  // BIST run length
  int core_edges;
  int run_start;
  int run_cycles;

  logic done_before;

  initial begin
    core_edges = 0;
    core_dp_low_edges = 0;
    core_dp_held = 0;
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (bist_start)
      run_start = core_edges;
    if (done && !done_before && run_start >= 0) begin
      run_cycles = core_edges - run_start;
      run_start = -1;
    end
    done_before = done;
  end

  // Procedures
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic chip_reset();
    rst_n_pad = 1'b0;
    #40ns;
    rst_n_pad = 1'b1;
    core_cycles(4);
  endtask

  task automatic start_bist(string label);
    @(negedge core_pad);
    start_request = 1'b1;
    @(negedge core_pad);
    start_request = 1'b0;
    core_cycles(3);
    check(running && !done && fail == 13'd0, {label, ": BIST did not start with clear flags"});
  endtask

  task automatic run_bist(bit [12:0] expected, string label);
    start_bist(label);
    finish_bist(expected, label);
  endtask

  task automatic finish_bist(bit [12:0] expected, string label);
    int waited;
    waited = 0;
    while (!done && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    check(done, {label, ": BIST did not finish"});
    @(negedge core_pad);
    check(fail == expected, $sformatf("%s: flags %b, expected %b", label, fail, expected));
    check(!core_dp_rst_n && !link_dp_rst_n, {label, ": datapath left reset at the end of BIST"});
    check(!portb_core_sel, {label, ": port B left on the core clock"});
    $display("%s: BIST done after %0d core cycles, flags %b", label, run_cycles, fail);
  endtask

  task automatic run_traffic(int count);
    traffic = 1'b1;
    core_cycles(count);
    traffic = 1'b0;
    core_cycles(8);
  endtask

  task automatic release_datapath(string label);
    write_soft_reset(1'b0);
    core_cycles(8);
    check(core_dp_rst_n, {label, ": core part still in reset"});
  endtask

  // Runs
  task automatic test_bist_pass();
    chip_reset();
    release_datapath("first release");
    core_cycles(20);
    check(link_dp_rst_n, "link part not released with link_clk running");
    run_traffic(1500);

    // BIST started in mid-traffic
    traffic = 1'b1;
    core_cycles(200);
    run_bist(13'd0, "mid-traffic");
    traffic = 1'b0;
    $display("FIGURE bist_cycles %0d", run_cycles);
    check(score_reads[0] >= 1280 && score_reads[13] >= 1280, $sformatf("too few BIST reads seen (%0d, %0d)", score_reads[0], score_reads[13]));

    // Datapath held until the host releases it
    core_cycles(500);
    check(!core_dp_rst_n && !link_dp_rst_n && fail == 13'd0, "datapath left reset after BIST");
    release_datapath("after BIST");
    run_traffic(1500);
  endtask

  task automatic test_bist_stuck();
    int macros [3] = '{0, 7, 12};
    chip_reset();
    release_datapath("first release");
    run_traffic(300);

    foreach (macros[i]) begin
      fault_macro = macros[i];
      fault_address = 37 + 50 * i;
      fault_bit = 5 + 11 * i;
      fault_value = i[0];
      run_bist(13'd1 << macros[i], $sformatf("stuck-at-%0d in macro %0d", fault_value, fault_macro));

      // Flag kept in soft reset, through a release and a new soft reset
      core_cycles(1000);
      check(fail == 13'd1 << macros[i], "flag lost while the datapath is in soft reset");
      release_datapath("with a flag set");
      run_traffic(300);
      write_soft_reset(1'b1);
      core_cycles(20);
      check(fail == 13'd1 << macros[i], "flag lost through a soft reset");
      fault_macro = -1;
    end

    // Flag cleared by the next start
    run_bist(13'd0, "after the faults");

    // Fault on the port B read path alone
    force_portb_bit(31, 1'b1);
    b_check = 1'b0;
    run_bist(13'd1 << 12, "port B output stuck-at-1");
    release_portb();
    run_bist(13'd0, "port B repaired");
    b_check = 1'b1;
    release_datapath("after the port B fault");
    run_traffic(300);
  endtask

  task automatic test_link_stopped();
    // link_in_clk never starts
    link_running = 1'b0;
    chip_reset();
    core_cycles(100);
    check(link_stopped, "stopped link clock not seen");
    write_soft_reset(1'b0);
    core_cycles(4);
    check(core_dp_rst_n, "core part waited for a stopped link clock");
    check(!link_dp_rst_n, "link part released without its clock");
    run_bist(13'd0, "link clock never started");
    check(score_reads[13] >= 1280, "port B was not tested");

    // link_in_clk stops high while it clocks port B
    start_link();
    release_datapath("link clock started");
    core_cycles(20);
    check(link_dp_rst_n && !link_stopped, "link part not released after the clock started");
    run_traffic(500);
    stop_link(1'b1);
    core_cycles(100);
    check(link_stopped, "stopped link clock not seen");
    run_bist(13'd0, "link clock stopped high");

    // link_in_clk stops at the moment of the handover, and 30 cycles before it
    for (int i = 0; i < 2; i++) begin
      start_link();
      core_cycles(20);
      release_datapath("link clock restarted");
      run_traffic(200);
      start_bist($sformatf("link clock stopping near the handover %0d", i));
      if (i == 0) begin
        wait (portb_core_sel);
        stop_link(1'b1);
      end else begin
        wait (sp_bist_en);
        core_cycles(2535);
        check(!portb_core_sel, "handover earlier than expected");
        stop_link(1'b0);
      end
      finish_bist(13'd0, $sformatf("link clock stopping near the handover %0d", i));
    end

    // Link clock back, port B on it again
    start_link();
    core_cycles(20);
    check(!link_stopped, "running link clock seen as stopped");
    release_datapath("link clock back");
    run_traffic(500);
    check(score_reads[13] > 1280 * 4 + 50, "no port B reads on the link clock");
  endtask

  // Core part reset length, in core edges
  int core_dp_low_edges;
  int core_dp_held;

  always @(posedge core_clk)
    if (!core_dp_rst_n)
      core_dp_low_edges++;
    else
      core_dp_low_edges = 0;

  always @(posedge core_dp_rst_n)
    core_dp_held = core_dp_low_edges;

  task automatic pulse_soft_reset(int high_cycles, string label);
    int low_cycles;
    bit link_was_active;
    @(negedge core_pad);
    link_was_active = link_dp_rst_n;
    host_write = 1'b1;
    host_value = 1'b1;
    repeat (high_cycles) @(negedge core_pad);
    host_value = 1'b0;
    @(negedge core_pad);
    host_write = 1'b0;
    check(!link_dp_rst_n, {label, ": link part not in reset"});
    low_cycles = 0;
    while (!core_dp_rst_n && low_cycles < 100) begin
      @(negedge core_pad);
      low_cycles++;
    end
    check(core_dp_rst_n, {label, ": core part not released"});
    check(low_cycles <= 3, $sformatf("%s: core part released %0d cycles after soft_reset fell", label, low_cycles));
    // A fresh acknowledge needs the request flop and two synchronizer stages.
    check(core_dp_held >= (link_was_active ? 3 : 1) && core_dp_held >= high_cycles,
          $sformatf("%s: core part held only %0d cycles", label, core_dp_held));
  endtask

  task automatic test_soft_reset();
    int delay;
    chip_reset();
    release_datapath("first release");
    core_cycles(10);
    check(link_dp_rst_n, "link part not released");

    // Link running: each soft reset asserts both parts at once
    for (int i = 0; i < 20; i++) begin
      traffic = 1'b1;
      delay = $urandom_range(40, 1);
      core_cycles(delay);
      write_soft_reset(1'b1);
      @(posedge core_clk);
      #1ns;
      check(!core_dp_rst_n && !link_dp_rst_n, "soft reset did not reach both parts");
      traffic = 1'b0;
      core_cycles($urandom_range(30, 2));
      release_datapath($sformatf("running release %0d", i));
      core_cycles(4);
      check(link_dp_rst_n, "link part not released");
    end

    // A one-cycle request still waits for the link acknowledge
    pulse_soft_reset(1, "one-cycle request");
    core_cycles(6);

    // Link stopped low, then high
    for (int level = 0; level < 2; level++) begin
      stop_link(level[0]);
      core_cycles(90);
      check(link_stopped, "stopped link clock not seen");
      write_soft_reset(1'b1);
      @(posedge core_clk);
      #1ns;
      check(!core_dp_rst_n && !link_dp_rst_n, "soft reset did not reach the stopped link part");
      core_cycles(10);
      release_datapath($sformatf("stopped release at level %0d", level));
      check(!link_dp_rst_n, "link part released without its clock");
      pulse_soft_reset(2, "request with the link clock stopped");
      start_link();
      core_cycles(10);
      check(link_dp_rst_n, "link part not released after the clock came back");
      check(!link_stopped, "running link clock seen as stopped");
      run_traffic(200);
    end
    check(core_releases >= 24 && link_releases >= 23, "too few releases seen");
  endtask

  task automatic test_chip_reset();
    chip_reset();
    release_datapath("first release");
    run_traffic(200);

    // Reset in the single-port phase and in the port B phase
    for (int i = 0; i < 2; i++) begin
      @(negedge core_pad);
      start_request = 1'b1;
      @(negedge core_pad);
      start_request = 1'b0;
      if (i == 0)
        core_cycles(900);
      else
        wait (b_bist_en);
      core_cycles($urandom_range(300, 1));
      fault_macro = 3;
      core_cycles(5);
      rst_n_pad = 1'b0;
      #1ns;
      check(!running && !done && !portb_core_sel && fail == 13'd0 && !sp_bist_en && !b_bist_en,
            "BIST state kept through rst_n");
      check(!core_dp_rst_n && !link_dp_rst_n, "datapath out of reset during rst_n");
      #39ns;
      rst_n_pad = 1'b1;
      fault_macro = -1;
      core_cycles(10);
      check(ctrl_soft_reset && !core_dp_rst_n, "datapath released after rst_n");
      run_bist(13'd0, $sformatf("after rst_n %0d", i));
      release_datapath("after rst_n");
      run_traffic(200);
    end
  endtask

  // Main
  initial begin
    rst_n_pad = 1'b0;
    if (link_half_ps < 3636)
      u_pulses.minimum_ns = 0.95 * link_half_ps / 1000.0;
    run_start = -1;
    run_cycles = 0;
    case (test)
      "bist_pass": test_bist_pass();
      "bist_stuck": test_bist_stuck();
      "link_stopped": test_link_stopped();
      "soft_reset": test_soft_reset();
      "chip_reset": test_chip_reset();
      default: check(1'b0, {"unknown test ", test});
    endcase
    core_cycles(10);
    foreach (score_errors[i]) begin
      errors += score_errors[i];
      errors += enable_errors[i];
    end
    errors += pulse_errors;
    check(handover_longest < 200, $sformatf("port B handover took %0d cycles", handover_longest));
    if (handover_longest > 0)
      $display("longest port B handover %0d core cycles", handover_longest);
    $display("read checks %0d, BIST_EN changes %0d, port B clock edges %0d",
             score_reads.sum(), enable_changes.sum(), pulse_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
