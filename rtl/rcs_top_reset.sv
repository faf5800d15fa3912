// ============================================================================
// rcs_top_reset.sv  Reset synchronizer and equal-depth reset pipeline
// ============================================================================

module rcs_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic quad_rst_n,
  output logic top_rst_n
);

  logic sync_n;
  logic stage1_q;
  logic stage2_q;

  rcs_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sync_n)
  );

  // Partitions register their reset port once, so they take stage 1
  always_ff @(posedge clk) begin
    stage1_q <= sync_n;
    stage2_q <= stage1_q;
  end

  assign quad_rst_n = stage1_q;
  assign top_rst_n  = stage2_q;

endmodule
