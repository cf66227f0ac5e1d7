// ============================================================================
// wam_ahb_slave.sv: AHB-Lite register slave, fabric side of the crossing
// ============================================================================

module wam_ahb_slave (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request_toggle,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata
);

  // ---------------------------------------------------------------- map and encodings
  // Bit i is set when word offset 4i holds a register.
  localparam logic [15:0] MAPPED_WORDS = 16'b0111_0001_1111_1111;
  localparam logic [2:0]  SIZE_WORD    = 3'd2;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  state_t state_next;
  logic   handshake_rst_n;
  logic   acknowledge_sync;
  logic   transfer;
  logic   mapped;
  logic   refused;
  logic   answered;

  assign handshake_rst_n = fabric_rst_n & core_rst_n;

  // ---------------------------------------------------------------- address phase
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign mapped   = (ahb_haddr[11:6] == '0) & (ahb_haddr[1:0] == '0) & MAPPED_WORDS[ahb_haddr[5:2]];
  assign refused  = !core_rst_n | (ahb_hsize != SIZE_WORD) | !mapped;

  // ---------------------------------------------------------------- acknowledge synchronizer
  wam_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign answered = (acknowledge_sync == request_toggle);

  // ---------------------------------------------------------------- transfer state
  // A core reset seen while an access waits ends it with ERROR, and it takes
  // priority over the acknowledge because the core's reset also clears that
  // toggle.
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR2: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (refused) begin
          state_next = ERROR1;
        end else begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        state_next = core_rst_n ? WAIT : ERROR1;
      end
      WAIT: begin
        if (!core_rst_n) begin
          state_next = ERROR1;
        end else if (answered) begin
          state_next = IDLE;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR2);
      ahb_hresp     <= (state_next == ERROR1) | (state_next == ERROR2);
    end
  end

  // ---------------------------------------------------------------- request
  // Index, write flag and write data are held from here until the next
  // transfer, so they are stable for the whole crossing. Only bits [15:0]
  // of the write data cross, since no register has a writable bit above them.
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR2) && transfer && !refused) begin
      request_index <= ahb_haddr[5:2];
      request_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == ISSUE && request_write) begin
      request_wdata <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == ISSUE) begin
      request_toggle <= !request_toggle;
    end
  end

  // ---------------------------------------------------------------- response
  always_ff @(posedge hclk) begin
    if (state == WAIT && core_rst_n && answered) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
