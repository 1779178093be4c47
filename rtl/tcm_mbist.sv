// Memory BIST controller: March C- on all 13 macros through their BIST ports.
//
// A start pulse raises running, which holds the datapath in soft reset, and after a settling
// time the twelve tile macros and port A of the reorder macro run the March together. Port B
// follows once the glitch-free mux has moved it onto the core clock. Every wrapper takes the
// bundle into a register beside its macro, compares its own read register and keeps a sticky
// flag, which passes through here.
module tcm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,

  output logic        sp_bist_en,
  output logic        sp_bist_men,
  output logic        sp_bist_wen,
  output logic        sp_bist_ren,
  output logic [7:0]  sp_bist_addr,
  output logic        sp_bist_data,
  output logic        sp_bist_cmp,
  output logic        sp_bist_expect,

  output logic        a_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [7:0]  a_bist_addr,
  output logic        a_bist_data,
  output logic        a_bist_cmp,
  output logic        a_bist_expect,

  output logic        b_bist_en,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [7:0]  b_bist_addr,
  output logic        b_bist_data,
  output logic        b_bist_cmp,
  output logic        b_bist_expect,

  output logic        portb_core_sel,
  output logic        bist_clear,
  input  logic [12:0] bist_fail,
  output logic [12:0] fail
);

  // Waits
  // The settling time covers the soft reset path from running to the macro enables (register
  // file, reset control, datapath registers). The handover time covers the glitch-free mux
  // on a link clock down to about 2 MHz, or the stopped-clock watchdog (64 cycles) plus the
  // core-side synchronizer when link_clk has stopped.
  localparam logic [7:0] SETTLE_CYCLES = 8'd15;
  localparam logic [7:0] HANDOVER_CYCLES = 8'd255;
  localparam logic [7:0] DRAIN_CYCLES = 8'd1;
  localparam logic [7:0] RETURN_CYCLES = 8'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ARM,
    MARCH,
    DRAIN,
    HANDOVER,
    RETURN
  } state_t;

  state_t     state;
  logic       phase_b;
  logic [7:0] timer;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic single_op;
  logic expect_one;
  logic descending;
  logic next_descending;
  logic cmd_write;
  logic cmd_data;
  logic last_op;
  logic last_address;
  logic march_end;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign expect_one = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign cmd_write = (element == 3'd0) || second_op;
  assign cmd_data = (element != 3'd0) && (second_op ? !expect_one : expect_one);
  assign last_op = single_op || second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign march_end = last_op && last_address && (element == 3'd5);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      phase_b <= 1'b0;
      timer <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      running <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
      portb_core_sel <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= SETTLE;
            phase_b <= 1'b0;
            timer <= SETTLE_CYCLES;
            running <= 1'b1;
            done <= 1'b0;
            bist_clear <= 1'b1;
          end

        SETTLE:
          if (timer == 8'd0)
            state <= ARM;
          else
            timer <= timer - 8'd1;

        ARM: begin
          state <= MARCH;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
        end

        MARCH: begin
          if (!single_op)
            second_op <= !second_op;
          if (last_op) begin
            if (last_address) begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
          if (march_end) begin
            state <= DRAIN;
            timer <= DRAIN_CYCLES;
          end
        end

        DRAIN:
          if (timer != 8'd0) begin
            timer <= timer - 8'd1;
          end else if (phase_b) begin
            state <= RETURN;
            timer <= RETURN_CYCLES;
          end else begin
            state <= HANDOVER;
            timer <= HANDOVER_CYCLES;
            portb_core_sel <= 1'b1;
          end

        HANDOVER:
          if (timer == 8'd0) begin
            state <= ARM;
            phase_b <= 1'b1;
          end else begin
            timer <= timer - 8'd1;
          end

        RETURN:
          if (timer == 8'd0) begin
            state <= IDLE;
            portb_core_sel <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            timer <= timer - 8'd1;
          end

        default:
          state <= IDLE;
      endcase
    end

  // BIST pins
  // BIST_EN is high from the ARM cycle to the last DRAIN cycle, so the enables are low in the
  // cycle on either side of each change and the last compare still sees it high.
  logic issue_a;
  logic issue_b;
  logic armed_a;
  logic armed_b;

  assign issue_a = (state == MARCH) && !phase_b;
  assign issue_b = (state == MARCH) && phase_b;
  assign armed_a = ((state == ARM) || (state == MARCH) || (state == DRAIN)) && !phase_b;
  assign armed_b = ((state == ARM) || (state == MARCH) || (state == DRAIN)) && phase_b;

  logic       en_a;
  logic       men_a;
  logic       wen_a;
  logic       ren_a;
  logic [7:0] addr_a;
  logic       data_a;
  logic       en_b;
  logic       men_b;
  logic       wen_b;
  logic       ren_b;
  logic [7:0] addr_b;
  logic       data_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      en_a <= 1'b0;
      men_a <= 1'b0;
      wen_a <= 1'b0;
      ren_a <= 1'b0;
      addr_a <= '0;
      data_a <= 1'b0;
      en_b <= 1'b0;
      men_b <= 1'b0;
      wen_b <= 1'b0;
      ren_b <= 1'b0;
      addr_b <= '0;
      data_b <= 1'b0;
    end else begin
      en_a <= armed_a;
      men_a <= issue_a;
      wen_a <= issue_a && cmd_write;
      ren_a <= issue_a && !cmd_write;
      if (issue_a) begin
        addr_a <= address;
        data_a <= cmd_data;
      end
      en_b <= armed_b;
      men_b <= issue_b;
      wen_b <= issue_b && cmd_write;
      ren_b <= issue_b && !cmd_write;
      if (issue_b) begin
        addr_b <= address;
        data_b <= cmd_data;
      end
    end

  // Compare pipeline
  // A read on the macro pins in cycle N reaches the wrapper's read register after edge N+2.
  // The wrapper delays the pins and the compare inputs by the same register, so bist_cmp and
  // bist_expect follow the read driven here by two cycles.
  logic read_a;
  logic read_b;
  logic expect_stage_a;
  logic expect_stage_b;
  logic cmp_a;
  logic cmp_b;
  logic expect_a;
  logic expect_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      expect_stage_a <= 1'b0;
      expect_stage_b <= 1'b0;
      cmp_a <= 1'b0;
      cmp_b <= 1'b0;
      expect_a <= 1'b0;
      expect_b <= 1'b0;
    end else begin
      read_a <= men_a && ren_a;
      read_b <= men_b && ren_b;
      expect_stage_a <= data_a;
      expect_stage_b <= data_b;
      cmp_a <= read_a;
      cmp_b <= read_b;
      expect_a <= expect_stage_a;
      expect_b <= expect_stage_b;
    end

  // Bundles
  assign sp_bist_en = en_a;
  assign sp_bist_men = men_a;
  assign sp_bist_wen = wen_a;
  assign sp_bist_ren = ren_a;
  assign sp_bist_addr = addr_a;
  assign sp_bist_data = data_a;
  assign sp_bist_cmp = cmp_a;
  assign sp_bist_expect = expect_a;

  assign a_bist_en = en_a;
  assign a_bist_men = men_a;
  assign a_bist_wen = wen_a;
  assign a_bist_ren = ren_a;
  assign a_bist_addr = addr_a;
  assign a_bist_data = data_a;
  assign a_bist_cmp = cmp_a;
  assign a_bist_expect = expect_a;

  assign b_bist_en = en_b;
  assign b_bist_men = men_b;
  assign b_bist_wen = wen_b;
  assign b_bist_ren = ren_b;
  assign b_bist_addr = addr_b;
  assign b_bist_data = data_b;
  assign b_bist_cmp = cmp_b;
  assign b_bist_expect = expect_b;

  assign fail = bist_fail;

endmodule
