// ============================================================================
// rcs_clock_mux.sv  Scan clock selection at the clock root
// ============================================================================

module rcs_clock_mux (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : core_clk;

endmodule
