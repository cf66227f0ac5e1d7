// ============================================================================
// fakeram7_64x256.sv: behavioural model of the 64x256 SRAM macro
// ============================================================================

// Reads return the addressed word after the rising edge, the old word on a
// write. Without chip enable the output holds. A write replaces the word.
// +fault_macro=N makes data bit +fault_bit (default 0) of macro N read stuck at
// +fault_value (default 1); N follows the BIST macro numbering.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];
  logic [255:0] word;

  int fault_macro;
  int fault_bit;
  bit fault_value;
  int own_macro;

  // ---------------------------------------------------------------- macro number from the instance path
  function automatic int digit_after(input string path, input string key);
    int position;
    digit_after = -1;
    for (position = 0; position + key.len() < path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        if (path[position + key.len()] >= "0" && path[position + key.len()] <= "9") begin
          digit_after = int'(path[position + key.len()]) - 48;
        end
      end
    end
  endfunction

  function automatic bit contains(input string path, input string key);
    int position;
    contains = 1'b0;
    for (position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        contains = 1'b1;
      end
    end
  endfunction

  function automatic int macro_number(input string path);
    int bank;
    bank = digit_after(path, "u_bank");
    macro_number = -1;
    if (contains(path, "u_directory")) begin
      macro_number = 36;
    end else if (bank >= 0 && digit_after(path, "u_tag") >= 0) begin
      macro_number = 9 * bank + digit_after(path, "u_tag");
    end else if (bank >= 0 && digit_after(path, "u_record") >= 0) begin
      macro_number = 9 * bank + 4 + digit_after(path, "u_record");
    end else if (bank >= 0 && contains(path, "u_value")) begin
      macro_number = 9 * bank + 8;
    end
  endfunction

  initial begin
    fault_macro = -1;
    fault_bit = 0;
    fault_value = 1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    own_macro = macro_number($sformatf("%m"));
  end

  // ---------------------------------------------------------------- array
  always_comb begin
    word = memory[addr_in];
    if (fault_macro >= 0 && fault_macro == own_macro) begin
      word[fault_bit % 256] = fault_value;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
