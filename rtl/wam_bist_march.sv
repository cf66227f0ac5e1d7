// ============================================================================
// wam_bist_march.sv: March C- address and operation sequencer
// ============================================================================

module wam_bist_march #(
  parameter int ADDR_W = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              active,

  output logic              op_ce,
  output logic              op_we,
  output logic [ADDR_W-1:0] op_addr,
  output logic              op_wdata,
  output logic              op_cmp,
  output logic              op_exp
);

  // ---------------------------------------------------------------- elements in run order
  localparam logic [2:0] WRITE_ZERO     = 3'd0;
  localparam logic [2:0] UP_READ_ZERO   = 3'd1;
  localparam logic [2:0] UP_READ_ONE    = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE  = 3'd4;
  localparam logic [2:0] READ_ZERO      = 3'd5;

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  logic [2:0]        element;
  logic              second;
  logic [ADDR_W-1:0] address;
  logic              paired;
  logic              descending;
  logic              last_address;
  logic              writing;

  // ---------------------------------------------------------------- decode
  assign paired       = (element != WRITE_ZERO) & (element != READ_ZERO);
  assign descending   = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign last_address = descending ? (address == '0) : (address == LAST_ADDR);
  assign writing      = (element == WRITE_ZERO) | second;

  // ---------------------------------------------------------------- operation
  assign op_ce    = active;
  assign op_we    = active & writing;
  assign op_addr  = address;
  assign op_wdata = (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
  assign op_cmp   = active & !writing;
  assign op_exp   = (element == UP_READ_ONE) | (element == DOWN_READ_ONE);

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= WRITE_ZERO;
      second  <= 1'b0;
      address <= '0;
    end else if (start) begin
      active  <= 1'b1;
      element <= WRITE_ZERO;
      second  <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == READ_ZERO) begin
          active <= 1'b0;
        end else begin
          element <= element + 3'd1;
          if (element == UP_READ_ONE || element == DOWN_READ_ZERO) begin
            address <= LAST_ADDR;
          end else begin
            address <= '0;
          end
        end
      end
    end
  end

endmodule
