// ============================================================================
// wam_bist_ctrl.sv: BIST entry, March C- run and result capture
// ============================================================================

module wam_bist_ctrl
  import wam_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,

  output logic                           busy,
  output logic                           done,
  output logic                           pass,
  output logic                           fail_seen,
  output logic                           drain_timeout,
  output logic [5:0]                     first_fail,
  output logic [MACROS-1:0]              fail_mask,
  output logic [15:0]                    cycles,

  output logic                           router_hold,
  input  logic                           router_drained,
  output logic                           router_mode,
  output logic                           router_ce,
  output logic                           router_we,
  output logic [7:0]                     router_addr,
  output logic                           router_wdata,
  output logic                           router_cmp,
  output logic                           router_exp,
  output logic                           router_fail_clr,
  output logic                           router_exit,
  input  logic                           router_fail,

  output logic [BANKS-1:0]               bank_mode,
  output logic [BANKS-1:0]               bank_ce,
  output logic [BANKS-1:0]               bank_we,
  output logic [BANKS*SET_W-1:0]         bank_addr,
  output logic [BANKS-1:0]               bank_wdata,
  output logic [BANKS-1:0]               bank_cmp,
  output logic [BANKS-1:0]               bank_exp,
  output logic [BANKS-1:0]               bank_fail_clr,
  output logic [BANKS-1:0]               bank_exit,
  input  logic [BANKS*BANK_MACROS-1:0]   bank_fail
);

  // ---------------------------------------------------------------- waits
  // The drained flag is ignored until the hold has made the round trip
  // through the router's input and output registers, so a flag from before
  // the hold cannot start the run.
  localparam logic [4:0] HOLD_CYCLES    = 5'd8;
  localparam logic [4:0] SETTLE_CYCLES  = 5'd8;
  localparam logic [4:0] COMPARE_CYCLES = 5'd16;
  localparam logic [4:0] RELEASE_CYCLES = 5'd4;

  // A faulty record macro can wake the wrong warp at BIST entry, so the
  // router never drains. The run then goes on after 1,024 cycles, so that
  // the fault is still reported.
  localparam logic [9:0] DRAIN_LIMIT    = 10'd1023;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    MARCH,
    COMPARE,
    EXIT,
    RELEASE
  } state_t;

  state_t            state;
  state_t            state_next;
  logic [4:0]        wait_count;
  logic              wait_over;
  logic              accepted;
  logic              march_start;
  logic              collecting;

  logic              drained_q;
  logic [9:0]        drain_count;
  logic              drain_expired;
  logic [MACROS-1:0] fail_q;
  logic [5:0]        lowest_fail;

  logic              bank_active;
  logic              bank_op_ce;
  logic              bank_op_we;
  logic [SET_W-1:0]  bank_op_addr;
  logic              bank_op_wdata;
  logic              bank_op_cmp;
  logic              bank_op_exp;

  logic              router_active;
  logic              router_op_ce;
  logic              router_op_we;
  logic [7:0]        router_op_addr;
  logic              router_op_wdata;
  logic              router_op_cmp;
  logic              router_op_exp;

  logic              mode_next;
  logic              exit_next;

  // ---------------------------------------------------------------- partition flags in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
      fail_q    <= '0;
    end else begin
      drained_q <= router_drained;
      fail_q    <= {router_fail, bank_fail};
    end
  end

  // ---------------------------------------------------------------- run state
  assign accepted    = (state == IDLE) & start;
  assign wait_over   = (wait_count == '0);
  assign march_start = (state == SETTLE) & wait_over;
  assign collecting  = (state == MARCH) | (state == COMPARE);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_over && (drained_q || drain_expired)) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (wait_over) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (!bank_active && !router_active) begin
          state_next = COMPARE;
        end
      end
      COMPARE: begin
        if (wait_over) begin
          state_next = EXIT;
        end
      end
      EXIT: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (wait_over) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        case (state_next)
          DRAIN:   wait_count <= HOLD_CYCLES - 5'd1;
          SETTLE:  wait_count <= SETTLE_CYCLES - 5'd1;
          COMPARE: wait_count <= COMPARE_CYCLES - 5'd1;
          RELEASE: wait_count <= RELEASE_CYCLES - 5'd1;
          default: wait_count <= '0;
        endcase
      end else if (!wait_over) begin
        wait_count <= wait_count - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------- drain limit
  assign drain_expired = (drain_count == DRAIN_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state != DRAIN) begin
      drain_count <= '0;
    end else if (!drain_expired) begin
      drain_count <= drain_count + 10'd1;
    end
  end

  // ---------------------------------------------------------------- sequencers
  wam_bist_march #(
    .ADDR_W (SET_W)
  ) u_bank_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (march_start),
    .active   (bank_active),
    .op_ce    (bank_op_ce),
    .op_we    (bank_op_we),
    .op_addr  (bank_op_addr),
    .op_wdata (bank_op_wdata),
    .op_cmp   (bank_op_cmp),
    .op_exp   (bank_op_exp)
  );

  wam_bist_march #(
    .ADDR_W (8)
  ) u_router_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (march_start),
    .active   (router_active),
    .op_ce    (router_op_ce),
    .op_we    (router_op_we),
    .op_addr  (router_op_addr),
    .op_wdata (router_op_wdata),
    .op_cmp   (router_op_cmp),
    .op_exp   (router_op_exp)
  );

  // ---------------------------------------------------------------- bus registers
  // The collars stay on the BIST bus through the march and the compare wait,
  // and bist_exit pulses in the cycle they switch back.
  assign mode_next = (state_next == MARCH) | (state_next == COMPARE);
  assign exit_next = (state_next == EXIT);

  // Every partition has its own bus registers, to be placed next to it. The
  // keep on each block stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      router_hold     <= 1'b0;
      router_mode     <= 1'b0;
      router_ce       <= 1'b0;
      router_we       <= 1'b0;
      router_cmp      <= 1'b0;
      router_fail_clr <= 1'b0;
      router_exit     <= 1'b0;
    end else begin
      router_hold     <= (state_next != IDLE);
      router_mode     <= mode_next;
      router_ce       <= router_op_ce;
      router_we       <= router_op_we;
      router_cmp      <= router_op_cmp;
      router_fail_clr <= accepted;
      router_exit     <= exit_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    router_addr  <= router_op_addr;
    router_wdata <= router_op_wdata;
    router_exp   <= router_op_exp;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_bus
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_mode[b]     <= 1'b0;
        bank_ce[b]       <= 1'b0;
        bank_we[b]       <= 1'b0;
        bank_cmp[b]      <= 1'b0;
        bank_fail_clr[b] <= 1'b0;
        bank_exit[b]     <= 1'b0;
      end else begin
        bank_mode[b]     <= mode_next;
        bank_ce[b]       <= bank_op_ce;
        bank_we[b]       <= bank_op_we;
        bank_cmp[b]      <= bank_op_cmp;
        bank_fail_clr[b] <= accepted;
        bank_exit[b]     <= exit_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      bank_addr[b*SET_W +: SET_W] <= bank_op_addr;
      bank_wdata[b]               <= bank_op_wdata;
      bank_exp[b]                 <= bank_op_exp;
    end
  end

  // ---------------------------------------------------------------- first failing macro
  always_comb begin
    lowest_fail = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_q[m]) begin
        lowest_fail = 6'(m);
      end
    end
  end

  // ---------------------------------------------------------------- results
  // Fail flags are collected only from the march on, because the flags
  // cleared at the start take a few cycles to come back through the
  // partition registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      pass          <= 1'b0;
      fail_seen     <= 1'b0;
      drain_timeout <= 1'b0;
      first_fail    <= '0;
      fail_mask     <= '0;
      cycles        <= '0;
    end else if (accepted) begin
      busy          <= 1'b1;
      done          <= 1'b0;
      pass          <= 1'b0;
      fail_seen     <= 1'b0;
      drain_timeout <= 1'b0;
      first_fail    <= '0;
      fail_mask     <= '0;
      cycles        <= '0;
    end else if (busy) begin
      if (cycles != '1) begin
        cycles <= cycles + 16'd1;
      end
      if (state == DRAIN && wait_over && drain_expired && !drained_q) begin
        drain_timeout <= 1'b1;
      end
      if (collecting) begin
        fail_mask <= fail_mask | fail_q;
        if (!fail_seen && fail_q != '0) begin
          fail_seen  <= 1'b1;
          first_fail <= lowest_fail;
        end
      end
      if (state == RELEASE && wait_over) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= (fail_mask == '0);
      end
    end
  end

endmodule
