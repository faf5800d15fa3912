// ============================================================================
// rcs_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module rcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Shift mode holds the reset released so that chains shift freely
  assign rst_sync_n = sync_q | scan_mode;

endmodule
