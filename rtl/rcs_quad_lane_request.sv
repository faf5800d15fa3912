// ============================================================================
// rcs_quad_lane_request.sv  Lane requests and lane slot registers
// ============================================================================

module rcs_quad_lane_request
  import rcs_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            reset_n,

  input  logic [CHANNELS-1:0]                             desc_valid,
  input  logic [CHANNELS-1:0]                             desc_lane,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]             desc_entry,
  input  logic [CHANNELS-1:0]                             desc_next,
  input  logic [CHANNELS-1:0]                             desc_lane_next,
  output logic [CHANNELS-1:0]                             grant_ahead,
  output logic [CHANNELS-1:0]                             stall_next,

  input  logic                                            retire_valid,
  input  logic [SLOT_BITS-1:0]                            retire_slot,
  output logic [CHANNELS-1:0][LANES-1:0]                  lane_slot_valid,
  output logic [CHANNELS-1:0][LANES-1:0][SLOT_BITS-1:0]   lane_slot,

  output logic [LANES-1:0]                                lane_req_valid,
  output logic [LANES*LANE_REQ_BITS-1:0]                  lane_req_data,
  input  logic [LANES-1:0]                                lane_ready
);

  localparam int REQUEST_BITS = RTAG_BITS + SLOT_BITS + KEY_BITS;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [LANES-1:0]     ready_q;
  logic                 retire_valid_q;
  logic [SLOT_BITS-1:0] retire_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q        <= '0;
      retire_valid_q <= 1'b0;
    end else begin
      ready_q        <= lane_ready;
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_q <= retire_slot;
  end

  // ==========================================================================
  // Holding register per channel
  // ==========================================================================

  logic [CHANNELS-1:0]                   hold_valid;
  logic [CHANNELS-1:0]                   hold_lane;
  logic [CHANNELS-1:0][REQUEST_BITS-1:0] hold_request;
  logic [CHANNELS-1:0]                   source_valid;
  logic [CHANNELS-1:0]                   source_lane;
  logic [CHANNELS-1:0][REQUEST_BITS-1:0] source_request;
  logic [CHANNELS-1:0]                   hold_retired;
  logic [CHANNELS-1:0]                   source_retired;
  logic [CHANNELS-1:0]                   grant;
  logic [CHANNELS-1:0]                   next_hold_valid;

  assign next_hold_valid = source_valid & ~grant;

  // A new descriptor passes straight on when its lane is free
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      source_valid[c]   = hold_valid[c] || desc_valid[c];
      source_lane[c]    = hold_valid[c] ? hold_lane[c] : desc_lane[c];
      source_request[c] = hold_valid[c] ? hold_request[c] : desc_entry[c][ENTRY_KEY_LSB +: REQUEST_BITS];
    end
  end

  // A request whose slot was retired while it waited leaves no hint behind
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      source_retired[c] = (hold_valid[c] && hold_retired[c])
                       || (retire_valid_q && retire_slot_q == source_request[c][KEY_BITS +: SLOT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_retired <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hold_retired[c] <= source_valid[c] && !grant[c] && source_retired[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hold_valid[c] <= next_hold_valid[c];
      end
    end
  end

  // A request held in the next cycle while its lane's sampled lane_ready is
  // low then: the channel can't be selected until that lane is ready again
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stall_next[c] = next_hold_valid[c] && !lane_ready[source_lane[c]];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!hold_valid[c]) begin
        hold_lane[c]    <= desc_lane[c];
        hold_request[c] <= source_request[c];
      end
    end
  end

  // ==========================================================================
  // Round robin per lane
  // ==========================================================================

  logic [LANES-1:0][CHANNELS-1:0]     lane_request;
  logic [LANES-1:0]                   lane_found;
  logic [LANES-1:0][CHANNEL_BITS-1:0] lane_pick;
  logic [LANES-1:0][CHANNEL_BITS-1:0] pointer;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        lane_request[l][c] = source_valid[c] && (source_lane[c] == 1'(l)) && ready_q[l];
      end
    end

    rcs_quad_round_robin #(
      .WIDTH (CHANNELS)
    ) u_channel_pick (
      .request (lane_request[l]),
      .pointer (pointer[l]),
      .found   (lane_found[l]),
      .index   (lane_pick[l])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer[l]        <= '0;
        lane_req_valid[l] <= 1'b0;
      end else begin
        lane_req_valid[l] <= lane_found[l];
        if (lane_found[l]) begin
          pointer[l] <= lane_pick[l] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_req_data[l*LANE_REQ_BITS +: LANE_REQ_BITS] <= {lane_pick[l], source_request[lane_pick[l]]};
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_found[l] && lane_pick[l] == CHANNEL_BITS'(c)) begin
          grant[c] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Grants of the next cycle
  // ==========================================================================

  // The arbitration is repeated on the next cycle's requests and registered,
  // so grant_ahead equals grant in every cycle and the selector can take a
  // turn on it without the arbiter in its path.
  logic [CHANNELS-1:0]                next_source_valid;
  logic [CHANNELS-1:0]                next_source_lane;
  logic [LANES-1:0][CHANNELS-1:0]     next_request;
  logic [LANES-1:0][CHANNEL_BITS-1:0] next_pointer;
  logic [LANES-1:0]                   next_found;
  logic [LANES-1:0][CHANNEL_BITS-1:0] next_pick;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      next_source_valid[c] = next_hold_valid[c] || desc_next[c];
      next_source_lane[c]  = next_hold_valid[c] ? source_lane[c] : desc_lane_next[c];
    end
    for (int l = 0; l < LANES; l++) begin
      next_pointer[l] = lane_found[l] ? lane_pick[l] + 1'b1 : pointer[l];
      for (int c = 0; c < CHANNELS; c++) begin
        next_request[l][c] = next_source_valid[c] && (next_source_lane[c] == 1'(l)) && lane_ready[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_next
    rcs_quad_round_robin #(
      .WIDTH (CHANNELS)
    ) u_channel_pick (
      .request (next_request[l]),
      .pointer (next_pointer[l]),
      .found   (next_found[l]),
      .index   (next_pick[l])
    );
  end

  logic [CHANNELS-1:0] next_grant;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      next_grant[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (next_found[l] && next_pick[l] == CHANNEL_BITS'(c)) begin
          next_grant[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_ahead <= '0;
    end else begin
      grant_ahead <= next_grant;
    end
  end

  // ==========================================================================
  // Lane slot registers, one copy per channel
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_copy
    for (genvar l = 0; l < LANES; l++) begin : g_lane_slot
      logic [SLOT_BITS-1:0] sent_slot;
      logic                 sent_retired;

      assign sent_slot    = source_request[lane_pick[l]][KEY_BITS +: SLOT_BITS];
      assign sent_retired = source_retired[lane_pick[l]];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          lane_slot_valid[c][l] <= 1'b0;
        end else if (lane_found[l]) begin
          lane_slot_valid[c][l] <= !sent_retired;
        end else if (retire_valid_q && retire_slot_q == lane_slot[c][l]) begin
          lane_slot_valid[c][l] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (lane_found[l]) begin
          lane_slot[c][l] <= sent_slot;
        end
      end
    end
  end

endmodule
