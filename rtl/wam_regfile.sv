// ============================================================================
// wam_regfile.sv: register map, router counters and epoch tick
// ============================================================================

module wam_regfile
  import wam_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                access_valid,
  input  logic                access_write,
  input  logic [3:0]          access_index,
  input  logic [15:0]         access_wdata,
  output logic [31:0]         access_rdata,

  input  logic [BANKS-1:0]    stat_lookups,
  input  logic [2:0]          stat_drops,
  input  logic [2:0]          stat_overflows,
  input  logic                stat_park_err,
  input  logic                stat_op_err,
  input  logic [WARP_W-1:0]   stat_err_warp,

  output logic                bist_start,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic                bist_pass,
  input  logic                bist_fail_seen,
  input  logic                bist_drain_timeout,
  input  logic [5:0]          bist_first_fail,
  input  logic [MACROS-1:0]   bist_fail_mask,
  input  logic [15:0]         bist_cycles,

  output logic [BANKS-1:0]    bank_tick
);

  // ---------------------------------------------------------------- register indexes
  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_EPOCH       = 4'd1;
  localparam logic [3:0] INDEX_STATUS      = 4'd2;
  localparam logic [3:0] INDEX_ERR_WARP    = 4'd3;
  localparam logic [3:0] INDEX_BIST_CTRL   = 4'd4;
  localparam logic [3:0] INDEX_BIST_STATUS = 4'd5;
  localparam logic [3:0] INDEX_BIST_FAIL0  = 4'd6;
  localparam logic [3:0] INDEX_BIST_FAIL1  = 4'd7;
  localparam logic [3:0] INDEX_BIST_CYCLES = 4'd8;
  localparam logic [3:0] INDEX_LOOKUPS     = 4'd12;
  localparam logic [3:0] INDEX_DROPS       = 4'd13;
  localparam logic [3:0] INDEX_OVERFLOWS   = 4'd14;

  // ---------------------------------------------------------------- reset values
  localparam logic [31:0] DESIGN_ID     = 32'h5741_4D01;
  localparam logic [15:0] EPOCH_DEFAULT = 16'h0400;

  // ---------------------------------------------------------------- statistics counters
  localparam int COUNTER_LOOKUPS   = 0;
  localparam int COUNTER_DROPS     = 1;
  localparam int COUNTER_OVERFLOWS = 2;
  localparam int COUNTERS          = 3;

  logic [BANKS-1:0]  lookups_q;
  logic [2:0]        drops_q;
  logic [2:0]        overflows_q;
  logic              park_err_q;
  logic              op_err_q;
  logic [WARP_W-1:0] err_warp_q;

  logic [15:0]       epoch;
  logic [1:0]        status;
  logic [WARP_W-1:0] err_warp;
  logic [2:0]        lookup_count;
  logic [1:0]        status_clear;
  logic              write_epoch;
  logic              write_status;

  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0]       count_carry;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0][31:0] count_value;

  logic [15:0]       epoch_count;
  logic              epoch_last;
  logic              epoch_due;

  // ---------------------------------------------------------------- router statistics in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_q   <= '0;
      drops_q     <= '0;
      overflows_q <= '0;
      park_err_q  <= 1'b0;
      op_err_q    <= 1'b0;
    end else begin
      lookups_q   <= stat_lookups;
      drops_q     <= stat_drops;
      overflows_q <= stat_overflows;
      park_err_q  <= stat_park_err;
      op_err_q    <= stat_op_err;
    end
  end

  always_ff @(posedge clk) begin
    err_warp_q <= stat_err_warp;
  end

  // ---------------------------------------------------------------- write strobes
  assign write_epoch  = access_valid & access_write & (access_index == INDEX_EPOCH);
  assign write_status = access_valid & access_write & (access_index == INDEX_STATUS);
  assign bist_start   = access_valid & access_write & (access_index == INDEX_BIST_CTRL) & access_wdata[0];
  assign status_clear = write_status ? access_wdata[1:0] : 2'b00;

  // ---------------------------------------------------------------- EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= EPOCH_DEFAULT;
    end else if (write_epoch) begin
      epoch <= access_wdata;
    end
  end

  // ---------------------------------------------------------------- STATUS and ERR_WARP
  // A new error in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status   <= 2'b00;
      err_warp <= '0;
    end else begin
      status <= (status & ~status_clear) | {op_err_q, park_err_q};
      if (park_err_q || op_err_q) begin
        err_warp <= err_warp_q;
      end
    end
  end

  // ---------------------------------------------------------------- counters
  // Each counter carries from its low half to its high half through a
  // register, so no carry chain is longer than 16 bits. A read adds the
  // pending carry back, so the low half never appears to wrap alone.
  // The lookup bits are counted in a cycle of their own, off the adder's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
    end else begin
      lookup_count <= 3'(lookups_q[0]) + 3'(lookups_q[1]) + 3'(lookups_q[2]) + 3'(lookups_q[3]);
    end
  end

  assign count_step = {overflows_q, drops_q, lookup_count};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[i]   <= '0;
        count_carry[i] <= 1'b0;
        count_high[i]  <= '0;
      end else begin
        {count_carry[i], count_low[i]} <= 17'(count_low[i]) + 17'(count_step[i]);
        count_high[i]                  <= count_high[i] + 16'(count_carry[i]);
      end
    end

    assign count_value[i] = {count_high[i] + 16'(count_carry[i]), count_low[i]};
  end

  // ---------------------------------------------------------------- epoch tick
  // The count runs from EPOCH down to 1 and reloads there, so no load needs
  // a subtraction. A write of EPOCH reloads it at once, so a shorter epoch
  // never waits out the rest of a longer one.
  assign epoch_last = (epoch_count == 16'd1);
  assign epoch_due  = epoch_last & (epoch != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= EPOCH_DEFAULT;
    end else if (write_epoch) begin
      epoch_count <= access_wdata;
    end else if (epoch_last) begin
      epoch_count <= epoch;
    end else begin
      epoch_count <= epoch_count - 16'd1;
    end
  end

  // Every bank has its own tick register, to be placed next to it. The keep
  // on each block stops synthesis from merging the copies.
  for (genvar b = 0; b < BANKS; b++) begin : g_tick
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_tick[b] <= 1'b0;
      end else begin
        bank_tick[b] <= epoch_due;
      end
    end
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    access_rdata = '0;
    case (access_index)
      INDEX_ID:          access_rdata = DESIGN_ID;
      INDEX_EPOCH:       access_rdata = {16'd0, epoch};
      INDEX_STATUS:      access_rdata = {30'd0, status};
      INDEX_ERR_WARP:    access_rdata = {24'd0, err_warp};
      INDEX_BIST_STATUS: access_rdata = {18'd0, bist_first_fail, 3'd0, bist_drain_timeout, bist_fail_seen, bist_pass, bist_done, bist_busy};
      INDEX_BIST_FAIL0:  access_rdata = bist_fail_mask[31:0];
      INDEX_BIST_FAIL1:  access_rdata = {27'd0, bist_fail_mask[MACROS-1:32]};
      INDEX_BIST_CYCLES: access_rdata = {16'd0, bist_cycles};
      INDEX_LOOKUPS:     access_rdata = count_value[COUNTER_LOOKUPS];
      INDEX_DROPS:       access_rdata = count_value[COUNTER_DROPS];
      INDEX_OVERFLOWS:   access_rdata = count_value[COUNTER_OVERFLOWS];
      default:           access_rdata = '0;
    endcase
  end

endmodule
