// ============================================================================
// fakeram7_128x64.sv  Behavioural model of the 128x64 macro
// ============================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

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

  function automatic logic [63:0] cell_word(logic [6:0] address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_active && address == fault_address) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= cell_word(addr_in, memory[addr_in]);
      end
    end
  end

endmodule
