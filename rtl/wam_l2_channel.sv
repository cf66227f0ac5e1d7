// ============================================================================
// wam_l2_channel.sv: L2 request channel pass-through registers
// ============================================================================

module wam_l2_channel
  import wam_pkg::*;
(
  input  logic                       clk,

  input  logic                       in_valid,
  input  logic [3:0]                 in_op,
  input  logic [1:0]                 in_sm,
  input  logic [12:0]                in_id,
  input  logic [GLOBAL_SECTOR_W-1:0] in_sector,
  input  logic [MASK_W-1:0]          in_mask,
  input  logic [DATA_W-1:0]          in_data,

  output logic                       out_valid,
  output logic [3:0]                 out_op,
  output logic [1:0]                 out_sm,
  output logic [12:0]                out_id,
  output logic [GLOBAL_SECTOR_W-1:0] out_sector,
  output logic [MASK_W-1:0]          out_mask,
  output logic [DATA_W-1:0]          out_data,

  output logic                       tap_valid,
  output logic [3:0]                 tap_op,
  output logic [GLOBAL_SECTOR_W-1:0] tap_sector,
  output logic [MASK_W-1:0]          tap_mask,
  output logic [DATA_W-1:0]          tap_data
);

  logic                       stage1_valid;
  logic [3:0]                 stage1_op;
  logic [1:0]                 stage1_sm;
  logic [12:0]                stage1_id;
  logic [GLOBAL_SECTOR_W-1:0] stage1_sector;
  logic [MASK_W-1:0]          stage1_mask;
  logic [DATA_W-1:0]          stage1_data;

  // ---------------------------------------------------------------- stage 1
  // No reset on any bit, valid included, so the channel keeps forwarding
  // through a core reset. The router resets its own copy of the tap.
  always_ff @(posedge clk) begin
    stage1_valid  <= in_valid;
    stage1_op     <= in_op;
    stage1_sm     <= in_sm;
    stage1_id     <= in_id;
    stage1_sector <= in_sector;
    stage1_mask   <= in_mask;
    stage1_data   <= in_data;
  end

  // ---------------------------------------------------------------- stage 2
  always_ff @(posedge clk) begin
    out_valid  <= stage1_valid;
    out_op     <= stage1_op;
    out_sm     <= stage1_sm;
    out_id     <= stage1_id;
    out_sector <= stage1_sector;
    out_mask   <= stage1_mask;
    out_data   <= stage1_data;
  end

  // ---------------------------------------------------------------- router tap
  assign tap_valid  = stage1_valid;
  assign tap_op     = stage1_op;
  assign tap_sector = stage1_sector;
  assign tap_mask   = stage1_mask;
  assign tap_data   = stage1_data;

endmodule
