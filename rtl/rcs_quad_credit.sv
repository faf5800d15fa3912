// ============================================================================
// rcs_quad_credit.sv  Die credit return to the top
// ============================================================================

module rcs_quad_credit
  import rcs_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic [CHANNELS-1:0]                issue_launch,
  input  logic [CHANNELS-1:0][DIE_BITS-1:0]  launch_die,
  output logic [CHANNELS-1:0]                credit_pending,

  output logic                               credit_valid,
  output logic [CHANNEL_BITS-1:0]            credit_chan,
  output logic [DIE_BITS-1:0]                credit_die
);

  logic [CHANNELS-1:0][DIE_BITS-1:0] pending_die;
  logic [CHANNELS-1:0]               request;
  logic [CHANNELS-1:0][DIE_BITS-1:0] request_die;
  logic                              found;
  logic [CHANNEL_BITS-1:0]           pick;
  logic [CHANNEL_BITS-1:0]           pointer;

  // A channel is not selected while its credit waits, so a launch never
  // meets a waiting credit of its own channel. A waiting credit goes before
  // every launch: launches fall in their channel's turn or the cycle after,
  // so at most one credit waits, and it leaves before its channel's turn.
  logic                any_pending;
  logic [CHANNELS-1:0] wanted;

  assign any_pending = |credit_pending;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      wanted[c]      = credit_pending[c] || issue_launch[c];
      request[c]     = any_pending ? credit_pending[c] : issue_launch[c];
      request_die[c] = credit_pending[c] ? pending_die[c] : launch_die[c];
    end
  end

  rcs_quad_round_robin #(
    .WIDTH (CHANNELS)
  ) u_channel_pick (
    .request (request),
    .pointer (pointer),
    .found   (found),
    .index   (pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pending <= '0;
      pointer        <= '0;
      credit_valid   <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_pending[c] <= wanted[c] && !(found && pick == CHANNEL_BITS'(c));
      end
      if (found) begin
        pointer <= pick + 1'b1;
      end
      credit_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (issue_launch[c]) begin
        pending_die[c] <= launch_die[c];
      end
    end
    credit_chan <= pick;
    credit_die  <= request_die[pick];
  end

endmodule
