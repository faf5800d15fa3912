// ============================================================================
// fakeram7_256x32.sv  Behavioural model of the 256x32 macro
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // Stuck-at fault, selected by plusargs for the BIST fault run
  string       fault_macro;
  int unsigned fault_address;
  int unsigned fault_bit;
  int unsigned fault_value;
  bit          fault_active;

  initial begin
    string path;
    fault_active = 0;
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      path = $sformatf("%m");
      for (int i = 0; i + fault_macro.len() <= path.len(); i++) begin
        if (path.substr(i, i + fault_macro.len() - 1) == fault_macro) begin
          fault_active = 1;
        end
      end
      if (!$value$plusargs("fault_addr=%d", fault_address)) begin
        fault_address = 0;
      end
      if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      if (!$value$plusargs("fault_value=%d", fault_value)) begin
        fault_value = 1;
      end
      if (fault_active) begin
        $display("fault: %m word %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  function automatic logic [31:0] cell_word(logic [7:0] address, logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (fault_active && address == fault_address) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= cell_word(addr_in, mem[addr_in]);
      end
    end
  end

endmodule
