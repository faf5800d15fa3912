// ============================================================================
// lane_grant_ahead.sv  Proof harness for the registered lane grant
// ============================================================================

module lane_grant_ahead
  import rcs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic [CHANNELS-1:0]                    desc_next,
  input  logic [CHANNELS-1:0]                    desc_lane_next,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]    desc_entry,
  input  logic                                   retire_valid,
  input  logic [SLOT_BITS-1:0]                   retire_slot,
  input  logic [LANES-1:0]                       lane_ready
);

  // Bank port's descriptor registers
  logic [CHANNELS-1:0] desc_valid;
  logic [CHANNELS-1:0] desc_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= desc_next;
    end
    desc_lane <= desc_lane_next;
  end

  logic [CHANNELS-1:0]                           grant_ahead;
  logic [CHANNELS-1:0][LANES-1:0]                lane_slot_valid;
  logic [CHANNELS-1:0][LANES-1:0][SLOT_BITS-1:0] lane_slot;
  logic [LANES-1:0]                              lane_req_valid;
  logic [LANES*LANE_REQ_BITS-1:0]                lane_req_data;

  rcs_quad_lane_request dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .desc_valid      (desc_valid),
    .desc_lane       (desc_lane),
    .desc_entry      (desc_entry),
    .desc_next       (desc_next),
    .desc_lane_next  (desc_lane_next),
    .grant_ahead     (grant_ahead),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .lane_slot_valid (lane_slot_valid),
    .lane_slot       (lane_slot),
    .lane_req_valid  (lane_req_valid),
    .lane_req_data   (lane_req_data),
    .lane_ready      (lane_ready)
  );

  // Reset in the first cycle
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // The registered grant equals the arbiter's grant in every cycle
  always_comb begin
    if (started) begin
      assert (grant_ahead == dut.grant);
    end
  end

endmodule
