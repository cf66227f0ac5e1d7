// ============================================================================
// wam_park_ctrl.sv: park arbitration, warp directory and parked bits
// ============================================================================

module wam_park_ctrl
  import wam_pkg::*;
#(
  parameter int TRACKED  = 7,
  parameter int FIELDS_W = PF_TIMEOUT + TIMEOUT_W
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             hold,
  input  logic                             clear,

  input  logic [SMS-1:0]                   park_valid,
  output logic [SMS-1:0]                   park_ready,
  input  logic [SMS-1:0][1:0]              park_op,
  input  logic [SMS-1:0][SM_WARP_W-1:0]    park_warp,
  input  logic [SMS-1:0]                   park_space,
  input  logic [SMS-1:0]                   park_width,
  input  logic [SMS-1:0][PRED_W-1:0]       park_pred,
  input  logic [SMS-1:0][PARK_ADDR_W-1:0]  park_addr,
  input  logic [SMS-1:0][VALUE_W-1:0]      park_value,
  input  logic [SMS-1:0][TIMEOUT_W-1:0]    park_timeout,

  input  logic [BANKS-1:0]                 kept,

  input  logic [WARPS-1:0]                 pending,
  input  logic [WARPS-1:0]                 woken,

  output logic [BANKS-1:0]                 op_valid,
  output logic                             op_remove,
  output logic [SET_W-1:0]                 op_set,
  output logic [PTAG_W-1:0]                op_tag,
  output logic [FIELDS_W-1:0]              op_fields,
  output logic [SET_W-1:0]                 directory_set,

  output logic [TRACKED-1:0]               inflight_valid,
  output logic [TRACKED-1:0][7:0]          inflight_slot,

  input  logic                             bist_mode,
  input  logic                             bist_ce,
  input  logic                             bist_we,
  input  logic [WARP_W-1:0]                bist_addr,
  input  logic                             bist_wdata,
  input  logic                             bist_cmp,
  input  logic                             bist_exp,
  input  logic                             bist_fail_clr,
  output logic                             bist_fail,

  output logic                             busy,
  output logic                             parked_any,
  output logic                             park_err,
  output logic                             op_err,
  output logic [WARP_W-1:0]                err_warp
);

  // ---------------------------------------------------------------- directory word
  localparam int DIR_TIMEOUT = 0;
  localparam int DIR_OFFSET  = 5;
  localparam int DIR_WIDTH   = 8;
  localparam int DIR_SPACE   = 9;
  localparam int DIR_PRED    = 10;
  localparam int DIR_SET     = 14;
  localparam int DIR_BANK    = 20;

  localparam int DELAYED     = TRACKED - 2;

  logic [SMS-1:0]                  full;
  logic [SMS-1:0]                  taken;
  logic [SMS-1:0][1:0]             held_op;
  logic [SMS-1:0][SM_WARP_W-1:0]   held_warp;
  logic [SMS-1:0]                  held_space;
  logic [SMS-1:0]                  held_width;
  logic [SMS-1:0][PRED_W-1:0]      held_pred;
  logic [SMS-1:0][PARK_ADDR_W-1:0] held_addr;
  logic [SMS-1:0][VALUE_W-1:0]     held_value;
  logic [SMS-1:0][TIMEOUT_W-1:0]   held_timeout;
  logic [SMS-1:0]                  held_parked;
  logic [SMS-1:0]                  held_busy;
  logic [SMS-1:0][1:0]             held_bank;
  logic [SMS-1:0]                  held_park_ok;
  logic [SMS-1:0]                  held_park_bad;
  logic [SMS-1:0]                  held_remove_ok;
  logic [SMS-1:0]                  held_op_bad;
  logic [SMS-1:0]                  held_is_park;
  logic [SMS-1:0]                  held_deferred;

  logic [WARPS-1:0]                parked_q;
  logic [WARPS-1:0]                parking;
  logic [WARPS-1:0][1:0]           warp_bank_q;
  logic [SMS-1:0]                  rotate_q;
  logic [SMS-1:0]                  rotate_next;
  logic [SMS-1:0]                  upper;
  logic [SMS-1:0]                  winner;
  logic [SMS-1:0]                  pick;
  logic                            deferred;

  logic [1:0]                      chosen_port;
  logic [SM_WARP_W-1:0]            chosen_warp;
  logic                            chosen_space;
  logic                            chosen_width;
  logic [PRED_W-1:0]               chosen_pred;
  logic [PARK_ADDR_W-1:0]          chosen_addr;
  logic [VALUE_W-1:0]              chosen_value;
  logic [TIMEOUT_W-1:0]            chosen_timeout;
  logic [1:0]                      chosen_bank;
  logic [WARP_W-1:0]               warp;

  logic                            requested;
  logic                            is_park;
  logic                            park_ok;
  logic                            remove_ok;
  logic                            park_bad;
  logic                            op_bad;
  logic                            access;
  logic [PTAG_W-1:0]               tag;
  logic [OFFSET_W-1:0]             offset;

  logic                            directory_ce_q;
  logic                            directory_we_q;
  logic [WARP_W-1:0]               directory_addr_q;
  logic [1:0]                      bank_q;
  logic [SET_W-1:0]                set_q;
  logic [PTAG_W-1:0]               tag_q;
  logic [PRED_W-1:0]               pred_q;
  logic                            space_q;
  logic                            width_q;
  logic [OFFSET_W-1:0]             offset_q;
  logic [TIMEOUT_W-1:0]            timeout_q;
  logic [VALUE_W-1:0]              value_q;
  logic                            access_clk;
  logic [DIR_WORD_W-1:0]           directory_wdata;
  // Only the set field is read back. The full word still goes through the
  // collar compare during BIST.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIR_WORD_W-1:0]           directory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]                      op_bank_q;
  logic [FIELDS_W-1:0]             fields_next;
  logic                            issue_clk;
  logic [DELAYED-1:0]              delay_valid_q;
  logic [DELAYED-1:0][7:0]         delay_slot_q;

  // ---------------------------------------------------------------- port buffers
  for (genvar k = 0; k < SMS; k++) begin : g_port
    wam_park_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .hold         (hold),
      .valid        (park_valid[k]),
      .ready        (park_ready[k]),
      .op           (park_op[k]),
      .warp         (park_warp[k]),
      .space        (park_space[k]),
      .width        (park_width[k]),
      .pred         (park_pred[k]),
      .addr         (park_addr[k]),
      .value        (park_value[k]),
      .timeout      (park_timeout[k]),
      .taken        (taken[k]),
      .full         (full[k]),
      .held_op      (held_op[k]),
      .held_warp    (held_warp[k]),
      .held_space   (held_space[k]),
      .held_width   (held_width[k]),
      .held_pred    (held_pred[k]),
      .held_addr    (held_addr[k]),
      .held_value   (held_value[k]),
      .held_timeout (held_timeout[k])
    );

    // Each port checks its request against its own SM's slice, in parallel
    // with the arbitration.
    assign held_parked[k]    = parked_q[{2'(k), held_warp[k]}];
    assign held_busy[k]      = held_parked[k] | pending[{2'(k), held_warp[k]}];
    assign held_bank[k]      = warp_bank_q[{2'(k), held_warp[k]}];
    assign held_park_ok[k]   = held_op[k] == PARK_OP_PARK && !held_busy[k];
    assign held_park_bad[k]  = held_op[k] == PARK_OP_PARK && held_busy[k];
    assign held_remove_ok[k] = held_op[k] == PARK_OP_REMOVE && held_parked[k];
    assign held_op_bad[k]    = held_op[k][1];
    assign held_is_park[k]   = held_op[k] == PARK_OP_PARK;
    assign held_deferred[k]  = held_is_park[k] ? kept[held_addr[k][4:3]]
                                               : held_remove_ok[k] && kept[held_bank[k]];
  end

  // ---------------------------------------------------------------- round robin over ports
  assign upper = full & rotate_q;

  always_comb begin
    logic [SMS-1:0] candidates;
    candidates = (|upper) ? upper : full;
    winner = candidates & (~candidates + SMS'(1));
  end

  always_comb begin
    rotate_next = '0;
    for (int i = 1; i < SMS; i++) begin
      rotate_next[i] = rotate_next[i-1] | winner[i-1];
    end
  end

  // A park or removal whose bank keeps its feed slot three cycles on is not
  // chosen. Nobody else is chosen in its place, so it goes first in the next
  // cycle and waits one cycle at most for the kept slot.
  assign deferred  = |(winner & held_deferred);
  assign pick      = deferred ? '0 : winner;
  assign taken     = pick;
  assign requested = |pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
    end else if (requested) begin
      rotate_q <= rotate_next;
    end
  end

  // ---------------------------------------------------------------- chosen request
  always_comb begin
    chosen_port    = '0;
    chosen_warp    = '0;
    chosen_space   = 1'b0;
    chosen_width   = 1'b0;
    chosen_pred    = '0;
    chosen_addr    = '0;
    chosen_value   = '0;
    chosen_timeout = '0;
    chosen_bank    = '0;
    for (int k = 0; k < SMS; k++) begin
      chosen_port    = chosen_port    | ({2{pick[k]}} & 2'(k));
      chosen_warp    = chosen_warp    | ({SM_WARP_W{pick[k]}} & held_warp[k]);
      chosen_space   = chosen_space   | (pick[k] & held_space[k]);
      chosen_width   = chosen_width   | (pick[k] & held_width[k]);
      chosen_pred    = chosen_pred    | ({PRED_W{pick[k]}} & held_pred[k]);
      chosen_addr    = chosen_addr    | ({PARK_ADDR_W{pick[k]}} & held_addr[k]);
      chosen_value   = chosen_value   | ({VALUE_W{pick[k]}} & held_value[k]);
      chosen_timeout = chosen_timeout | ({TIMEOUT_W{pick[k]}} & held_timeout[k]);
      chosen_bank    = chosen_bank    | ({2{pick[k]}} & held_bank[k]);
    end
  end

  assign warp = {chosen_port, chosen_warp};

  // ---------------------------------------------------------------- protocol checks
  assign park_ok   = |(pick & held_park_ok);
  assign park_bad  = |(pick & held_park_bad);
  assign remove_ok = |(pick & held_remove_ok);
  assign op_bad    = |(pick & held_op_bad);
  assign access    = park_ok | remove_ok;
  assign is_park   = |(pick & held_is_park);

  // ---------------------------------------------------------------- address mapping
  // Bank and set come from the same address bits in both spaces.
  assign tag    = chosen_space ? shared_tag(chosen_port, chosen_addr[20:3])
                               : global_tag(chosen_addr[46:3]);
  assign offset = {chosen_addr[2:1], chosen_addr[0] & ~chosen_width};

  // ---------------------------------------------------------------- parked bits
  // Parked bits follow the directory access register, a cycle after the
  // selection. The next request of the same warp comes from the same port and
  // is chosen two cycles later at the earliest, so it still sees the update.
  assign parking = (directory_ce_q && directory_we_q) ? WARPS'(1) << directory_addr_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_q <= '0;
    end else begin
      parked_q <= (parked_q & ~woken) | parking;
    end
  end

  // The bank of every parked warp is also kept in flops, because a removal
  // must claim its bank's feed slot before the directory read data arrives.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WARPS; i++) begin
      if (parking[i]) begin
        warp_bank_q[i] <= bank_q;
      end
    end
  end

  assign parked_any = |parked_q;

  // ---------------------------------------------------------------- directory access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      directory_ce_q <= 1'b0;
      directory_we_q <= 1'b0;
      park_err       <= 1'b0;
      op_err         <= 1'b0;
      err_warp       <= '0;
    end else begin
      directory_ce_q <= access;
      directory_we_q <= park_ok;
      park_err       <= park_bad;
      op_err         <= op_bad;
      if (park_bad || op_bad) begin
        err_warp <= warp;
      end
    end
  end

  wam_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // Park-only fields are zeroed for a removal to keep its feed word clean. The
  // choice uses the op alone, since the register loads only for a request
  // that passed its checks.
  always_ff @(posedge access_clk) begin
    directory_addr_q <= warp;
    bank_q           <= is_park ? chosen_addr[4:3] : chosen_bank;
    set_q            <= chosen_addr[10:5];
    tag_q            <= is_park ? tag : '0;
    pred_q           <= is_park ? chosen_pred : '0;
    space_q          <= is_park & chosen_space;
    width_q          <= is_park & chosen_width;
    offset_q         <= is_park ? offset : '0;
    timeout_q        <= is_park ? chosen_timeout : '0;
    value_q          <= is_park ? chosen_value : '0;
  end

  // ---------------------------------------------------------------- warp directory
  always_comb begin
    directory_wdata = '0;
    directory_wdata[DIR_TIMEOUT +: TIMEOUT_W] = timeout_q;
    directory_wdata[DIR_OFFSET +: OFFSET_W]   = offset_q;
    directory_wdata[DIR_WIDTH]                = width_q;
    directory_wdata[DIR_SPACE]                = space_q;
    directory_wdata[DIR_PRED +: PRED_W]       = pred_q;
    directory_wdata[DIR_SET +: SET_W]         = set_q;
    directory_wdata[DIR_BANK +: 2]            = bank_q;
  end

  wam_sram_256x32 u_directory (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (directory_ce_q),
    .we            (directory_we_q),
    .addr          (directory_addr_q),
    .wdata         (directory_wdata),
    .rdata         (directory_rdata),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_fail_clr (bist_fail_clr),
    .fail          (bist_fail)
  );

  assign directory_set = directory_rdata[DIR_SET +: SET_W];

  // ---------------------------------------------------------------- feed issue register
  always_comb begin
    fields_next = '0;
    fields_next[PF_VALUE +: VALUE_W]     = value_q;
    fields_next[PF_WARP +: WARP_W]       = directory_addr_q;
    fields_next[PF_PRED +: PRED_W]       = pred_q;
    fields_next[PF_SPACE]                = space_q;
    fields_next[PF_WIDTH]                = width_q;
    fields_next[PF_OFFSET +: OFFSET_W]   = offset_q;
    fields_next[PF_TIMEOUT +: TIMEOUT_W] = timeout_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid  <= '0;
      op_remove <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        op_valid[b] <= directory_ce_q && bank_q == 2'(b);
      end
      op_remove <= directory_ce_q & ~directory_we_q;
    end
  end

  wam_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (directory_ce_q),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    op_bank_q <= bank_q;
    op_set    <= set_q;
    op_tag    <= tag_q;
    op_fields <= fields_next;
  end

  // ---------------------------------------------------------------- in-flight parks
  // A park's set counts as occupied from the cycle after its selection until the
  // cycle in which the bank's occupancy register must show it, whatever the
  // occupancy shows meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAYED-2:0], (|op_valid) & ~op_remove};
    end
  end

  always_ff @(posedge clk) begin
    delay_slot_q <= {delay_slot_q[DELAYED-2:0], {op_bank_q, op_set}};
  end

  assign inflight_valid = {delay_valid_q, (|op_valid) & ~op_remove, directory_ce_q & directory_we_q};
  assign inflight_slot  = {delay_slot_q, {op_bank_q, op_set}, {bank_q, set_q}};

  assign busy = (|full) | directory_ce_q | (|op_valid);

endmodule
