// ============================================================================
// wam_xcheck_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module wam_xcheck_tb;

  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          test_mode;
  logic          scan_en;
  logic [57:0]   scan_in;
  wire  [57:0]   scan_out;

  logic [3:0]    snp_valid;
  logic [3:0]    park_valid;
  wire  [3:0]    park_ready;
  wire  [15:0]   wake_valid;
  wire  [95:0]   wake_warp;
  wire  [31:0]   wake_reason;

  logic          l2_in_valid;
  wire           l2_out_valid;
  wire  [350:0]  l2_out_fields;

  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  int            cycles;
  int            misses;
  bit            skip_reset;

  wam_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sm0_snp_valid   (snp_valid[0]),
    .sm0_snp_atomic  (1'b0),
    .sm0_snp_sector  (18'd0),
    .sm0_snp_mask    (32'd0),
    .sm0_snp_data    (256'd0),
    .sm0_park_valid  (park_valid[0]),
    .sm0_park_ready  (park_ready[0]),
    .sm0_park_op     (2'd0),
    .sm0_park_warp   (6'd0),
    .sm0_park_space  (1'b0),
    .sm0_park_width  (1'b0),
    .sm0_park_pred   (4'd0),
    .sm0_park_addr   (47'd0),
    .sm0_park_value  (64'd0),
    .sm0_park_timeout(5'd0),
    .sm0_wake_valid  (wake_valid[3:0]),
    .sm0_wake_warp   (wake_warp[23:0]),
    .sm0_wake_reason (wake_reason[7:0]),
    .sm0_wake_credit (4'd0),
    .sm1_snp_valid   (snp_valid[1]),
    .sm1_snp_atomic  (1'b0),
    .sm1_snp_sector  (18'd0),
    .sm1_snp_mask    (32'd0),
    .sm1_snp_data    (256'd0),
    .sm1_park_valid  (park_valid[1]),
    .sm1_park_ready  (park_ready[1]),
    .sm1_park_op     (2'd0),
    .sm1_park_warp   (6'd0),
    .sm1_park_space  (1'b0),
    .sm1_park_width  (1'b0),
    .sm1_park_pred   (4'd0),
    .sm1_park_addr   (47'd0),
    .sm1_park_value  (64'd0),
    .sm1_park_timeout(5'd0),
    .sm1_wake_valid  (wake_valid[7:4]),
    .sm1_wake_warp   (wake_warp[47:24]),
    .sm1_wake_reason (wake_reason[15:8]),
    .sm1_wake_credit (4'd0),
    .sm2_snp_valid   (snp_valid[2]),
    .sm2_snp_atomic  (1'b0),
    .sm2_snp_sector  (18'd0),
    .sm2_snp_mask    (32'd0),
    .sm2_snp_data    (256'd0),
    .sm2_park_valid  (park_valid[2]),
    .sm2_park_ready  (park_ready[2]),
    .sm2_park_op     (2'd0),
    .sm2_park_warp   (6'd0),
    .sm2_park_space  (1'b0),
    .sm2_park_width  (1'b0),
    .sm2_park_pred   (4'd0),
    .sm2_park_addr   (47'd0),
    .sm2_park_value  (64'd0),
    .sm2_park_timeout(5'd0),
    .sm2_wake_valid  (wake_valid[11:8]),
    .sm2_wake_warp   (wake_warp[71:48]),
    .sm2_wake_reason (wake_reason[23:16]),
    .sm2_wake_credit (4'd0),
    .sm3_snp_valid   (snp_valid[3]),
    .sm3_snp_atomic  (1'b0),
    .sm3_snp_sector  (18'd0),
    .sm3_snp_mask    (32'd0),
    .sm3_snp_data    (256'd0),
    .sm3_park_valid  (park_valid[3]),
    .sm3_park_ready  (park_ready[3]),
    .sm3_park_op     (2'd0),
    .sm3_park_warp   (6'd0),
    .sm3_park_space  (1'b0),
    .sm3_park_width  (1'b0),
    .sm3_park_pred   (4'd0),
    .sm3_park_addr   (47'd0),
    .sm3_park_value  (64'd0),
    .sm3_park_timeout(5'd0),
    .sm3_wake_valid  (wake_valid[15:12]),
    .sm3_wake_warp   (wake_warp[95:72]),
    .sm3_wake_reason (wake_reason[31:24]),
    .sm3_wake_credit (4'd0),
    .l2_in_valid     (l2_in_valid),
    .l2_in_op        (4'd0),
    .l2_in_sm        (2'd0),
    .l2_in_id        (13'd0),
    .l2_in_sector    (44'd0),
    .l2_in_mask      (32'd0),
    .l2_in_data      (256'd0),
    .l2_out_valid    (l2_out_valid),
    .l2_out_op       (l2_out_fields[350:347]),
    .l2_out_sm       (l2_out_fields[346:345]),
    .l2_out_id       (l2_out_fields[344:332]),
    .l2_out_sector   (l2_out_fields[331:288]),
    .l2_out_mask     (l2_out_fields[287:256]),
    .l2_out_data     (l2_out_fields[255:0]),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // ---------------------------------------------------------------- clocks
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  initial hclk = 1'b0;
  always #1.25 hclk = ~hclk;

  // ---------------------------------------------------------------- stimulus
  // Every input is known from time zero; only the flops start unknown.
  initial begin
    skip_reset  = $test$plusargs("skip_reset");
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    snp_valid   = '0;
    park_valid  = '0;
    l2_in_valid = 1'b0;
    if (skip_reset) begin
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end
    #20;
    rst_n   = 1'b1;
    hresetn = 1'b1;
  end

  // ---------------------------------------------------------------- check
  // From 20 core cycles after the resets rise, every control output must be
  // 0 or 1 in every cycle.
  initial begin
    misses = 0;
    for (cycles = 0; cycles < 80; cycles++) begin
      @(negedge clk);
      if (cycles >= 40) begin
        if ((^{park_ready, wake_valid, l2_out_valid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
          misses++;
          $display("XCHECK MISS cycle %0d ready %b wake %b l2 %b hreadyout %b hresp %b",
                   cycles, park_ready, wake_valid, l2_out_valid, ahb_hreadyout, ahb_hresp);
        end
      end
    end
    if (misses == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d cycles with unknown control outputs", misses);
    end
    $finish;
  end

endmodule
