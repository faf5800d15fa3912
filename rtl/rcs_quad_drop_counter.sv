// ============================================================================
// rcs_quad_drop_counter.sv  Saturating count of dropped done events
// ============================================================================

module rcs_quad_drop_counter
  import rcs_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic [CHANNELS-1:0] drop,
  output logic [15:0]         cfg_drop_count
);

  logic [2:0]  drops;
  logic [16:0] sum;

  always_comb begin
    drops = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      drops = drops + 3'(drop[c]);
    end
  end

  assign sum = {1'b0, cfg_drop_count} + 17'(drops);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_drop_count <= '0;
    end else if (sum[16]) begin
      cfg_drop_count <= 16'hffff;
    end else begin
      cfg_drop_count <= sum[15:0];
    end
  end

endmodule
