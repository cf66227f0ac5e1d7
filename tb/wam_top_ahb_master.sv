// ============================================================================
// wam_top_ahb_master.sv: AHB-Lite master and response checker
// ============================================================================

`timescale 1ns/1ps

module wam_top_ahb_master
  import wam_model_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

  localparam int MAX_WAITS = 8;

  typedef struct {
    int          id;
    bit          select;
    logic [1:0]  trans;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;


  // ---------------------------------------------------------------- state
  request_t pending[$];
  request_t address_phase;
  bit       address_valid;
  request_t data_phase;
  bit       data_valid;
  bit       data_error_first;
  int       data_waits;
  realtime  data_taken_time;

  wam_ahb_result  results [int];
  int       next_id;
  int       completed;
  int       taken_count;
  realtime  last_taken_time;
  longint   hcycle;
  int       reset_cycles;
  int       failures;
  bit       hold_not_ready;
  int       okay_count;
  int       okay_waits_min;
  int       okay_waits_max;
  bit [31:0] noise;

  assign hready = hold_not_ready ? 1'b0 : hreadyout;

  initial begin
    pending.delete();
    address_valid    = 1'b0;
    data_valid       = 1'b0;
    data_error_first = 1'b0;
    data_waits       = 0;
    next_id          = 0;
    completed        = 0;
    taken_count      = 0;
    last_taken_time  = 0;
    hcycle           = 0;
    reset_cycles     = 0;
    failures         = 0;
    hold_not_ready   = 1'b0;
    okay_count       = 0;
    okay_waits_min   = 1000;
    okay_waits_max   = 0;
    noise            = 32'h1234_5679;
    hsel             = 1'b0;
    haddr            = '0;
    htrans           = HTRANS_IDLE;
    hwrite           = 1'b0;
    hsize            = 3'd2;
    hwdata           = '0;
  end

  function void fail(string message);
    failures++;
    $display("BENCH FAIL AHB hclk cycle %0d: %s", hcycle, message);
  endfunction

  function void finish(bit error, bit aborted);
    wam_ahb_result result;

    result.rdata       = hrdata;
    result.error       = error;
    result.aborted     = aborted;
    result.waits       = data_waits;
    result.taken_time  = data_taken_time;
    results[data_phase.id] = result;
    completed++;
    data_valid       = 1'b0;
    data_error_first = 1'b0;
  endfunction

  // ---------------------------------------------------------------- sample and check
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_cycles++;
      if (reset_cycles > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      end
      if (data_valid) finish(1'b0, 1'b1);
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        finish(1'b0, 1'b1);
        address_valid = 1'b0;
      end
    end else begin
      reset_cycles = 0;
      if ($isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
      if (data_valid) begin
        if (data_phase.trans != HTRANS_NONSEQ) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b hresp %b", hreadyout, hresp));
          end
          finish(1'b0, 1'b0);
        end else if (data_error_first) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
            fail($sformatf("second ERROR cycle shows hreadyout %b hresp %b", hreadyout, hresp));
          end
          finish(1'b1, 1'b0);
        end else if (hreadyout) begin
          if (hresp) fail("ERROR response without its first cycle");
          if (data_waits > 0) begin
            okay_count++;
            if (data_waits < okay_waits_min) okay_waits_min = data_waits;
            if (data_waits > okay_waits_max) okay_waits_max = data_waits;
          end
          finish(1'b0, 1'b0);
        end else begin
          if (hresp) data_error_first = 1'b1;
          else data_waits++;
          if (data_waits > MAX_WAITS + 2) begin
            fail($sformatf("data phase of 0x%03h still waiting after %0d cycles", data_phase.addr, data_waits));
            finish(1'b1, 1'b1);
          end
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end
      if (hready && address_valid) begin
        if (address_phase.select) begin
          data_phase       = address_phase;
          data_valid       = 1'b1;
          data_error_first = 1'b0;
          data_waits       = 0;
          data_taken_time  = $realtime;
          last_taken_time  = $realtime;
          taken_count++;
        end else begin
          data_phase = address_phase;
          data_valid = 1'b1;
          finish(1'b0, 1'b0);
        end
        address_valid = 1'b0;
      end
    end
    hcycle++;
  end

  // ---------------------------------------------------------------- drive
  always @(negedge hclk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (!hresetn) begin
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      haddr  = noise[11:0];
      hwrite = noise[12];
      hsize  = 3'd2;
      hwdata = noise;
    end else begin
      if (!address_valid && pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_valid = 1'b1;
      end
      if (address_valid) begin
        hsel   = address_phase.select;
        htrans = address_phase.trans;
        haddr  = address_phase.addr;
        hwrite = address_phase.write;
        hsize  = address_phase.size;
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        haddr  = noise[11:0];
        hwrite = noise[12];
        hsize  = 3'd2;
      end
      hwdata = data_valid && data_phase.write ? data_phase.wdata : noise;
    end
  end

  // ---------------------------------------------------------------- requests
  function int post(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size,
                    logic [1:0] trans, bit select);
    request_t request;
    request.id     = next_id;
    request.select = select;
    request.trans  = trans;
    request.addr   = addr;
    request.write  = write;
    request.size   = size;
    request.wdata  = wdata;
    pending.push_back(request);
    next_id++;
    return request.id;
  endfunction

  task automatic wait_result(int id, output wam_ahb_result result);
    while (!results.exists(id)) @(posedge hclk);
    result = results[id];
    results.delete(id);
  endtask

  task automatic access(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size,
                        output wam_ahb_result result);
    int id;

    id = post(addr, write, wdata, size, HTRANS_NONSEQ, 1'b1);
    wait_result(id, result);
  endtask

endmodule
