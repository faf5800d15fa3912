// ============================================================================
// rcs_quad_selector.sv  Channel rotation and die selection
// ============================================================================

module rcs_quad_selector
  import rcs_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                reset_n,

  input  logic [CHANNELS-1:0]                                 chan_ready,
  input  logic                                                turn_full,
  output logic [CHANNELS-1:0]                                 ready_seen,
  input  logic [CHANNELS-1:0]                                 stall_next,
  input  logic [CHANNELS-1:0]                                 credit_pending,
  input  logic [CHANNELS-1:0]                                 lane_grant,

  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                       die_eligible,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                       die_aged,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                       die_match,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][LANES-1:0]            die_lane,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][WINDOW_POS_BITS-1:0]  die_position,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][INDEX_BITS-1:0]       die_index,

  output logic [CHANNELS-1:0]                                 select,
  output logic [CHANNELS-1:0][DIE_BITS-1:0]                   select_die,
  output logic [CHANNELS-1:0][WINDOW_POS_BITS-1:0]            select_position,
  output logic [CHANNELS-1:0][INDEX_BITS-1:0]                 select_index,
  output logic [CHANNELS-1:0]                                 select_lane
);

  // ==========================================================================
  // Ready port register and rotation
  // ==========================================================================

  // ready_seen tells intake which channels can be selected: the sampled
  // chan_ready is high and no lane request of the channel waits on a lane
  // whose sampled lane_ready is low. Such a request keeps its channel busy
  // without a grant, so the turn may test ready_seen in place of the sampled
  // chan_ready alone.
  logic [CHANNEL_BITS-1:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= '0;
      phase      <= '0;
    end else begin
      ready_seen <= chan_ready & ~stall_next;
      phase      <= phase + 1'b1;
    end
  end

  // ==========================================================================
  // Choice between dies, one cycle ahead of the turn
  // ==========================================================================

  logic [CHANNELS-1:0]                        choice_valid;
  logic [CHANNELS-1:0][DIE_BITS-1:0]          choice_die;
  logic [CHANNELS-1:0][WINDOW_POS_BITS-1:0]   choice_position;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]        choice_index;
  logic [CHANNELS-1:0][LANES-1:0]             choice_lane;
  logic [CHANNELS-1:0][DIE_BITS-1:0]          pointer;
  logic [CHANNELS-1:0]                        channel_busy;
  logic                                       lane_pointer;
  logic [CHANNELS-1:0]                        lane_from_pointer;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [CHANNEL_DIES-1:0]     aged_request;
    logic [CHANNEL_DIES-1:0]     match_request;
    logic [CHANNEL_DIES-1:0]     tier_request;
    logic                found;
    logic [DIE_BITS-1:0] pick;

    // Aged dies, then matching dies, then any die
    assign aged_request  = die_eligible[c] & die_aged[c];
    assign match_request = die_eligible[c] & die_match[c];
    assign tier_request  = (|aged_request) ? aged_request : ((|match_request) ? match_request : die_eligible[c]);

    rcs_quad_round_robin #(
      .WIDTH (CHANNEL_DIES)
    ) u_die_pick (
      .request (tier_request),
      .pointer (pointer[c]),
      .found   (found),
      .index   (pick)
    );

    always_ff @(posedge clk) begin
      choice_valid[c]    <= reset_n && found;
      choice_die[c]      <= pick;
      choice_position[c] <= die_position[c][pick];
      choice_index[c]    <= die_index[c][pick];
      choice_lane[c]     <= die_lane[c][pick];
    end

    // Turn of this channel. The lane request of the channel's last read may
    // be sent in the turn itself, when a bank write delayed that read by one
    // cycle, and the turn is then taken. The grant comes from a register. A
    // turn whose two bank cycles both carry writes is passed over.
    assign select[c] = (phase == CHANNEL_BITS'(c)) && choice_valid[c] && ready_seen[c]
                    && (!channel_busy[c] || lane_grant[c]) && !credit_pending[c]
                    && !turn_full;

    assign select_die[c]      = choice_die[c];
    assign select_position[c] = choice_position[c];
    assign select_index[c]    = choice_index[c];
    assign lane_from_pointer[c] = !choice_lane[c][0] && !choice_lane[c][1];
    assign select_lane[c]     = choice_lane[c][0] ? 1'b0 : (choice_lane[c][1] ? 1'b1 : lane_pointer);

    // Busy from selection until its lane request is sent
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer[c]      <= '0;
        channel_busy[c] <= 1'b0;
      end else begin
        if (select[c]) begin
          pointer[c] <= choice_die[c] + 1'b1;
        end
        if (select[c]) begin
          channel_busy[c] <= 1'b1;
        end else if (lane_grant[c]) begin
          channel_busy[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Lane pointer for reads that match no lane
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_pointer <= 1'b0;
    end else if (|(select & lane_from_pointer)) begin
      lane_pointer <= !lane_pointer;
    end
  end

endmodule
