// ============================================================================
// rcs_quad_die.sv  Die window with overflow order list
// ============================================================================

module rcs_quad_die
  import rcs_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic [LANES-1:0]                lane_slot_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot,
  input  logic [7:0]                      age_limit,

  input  logic                            arrive,
  input  logic [INDEX_BITS-1:0]           arrive_index,
  input  logic [SLOT_BITS-1:0]            arrive_slot,

  output logic                            refill_request,
  output logic [INDEX_BITS-1:0]           refill_index,
  input  logic                            refill_launch,
  input  logic                            refill_return,
  input  logic [INDEX_BITS-1:0]           refill_return_index,
  input  logic [SLOT_BITS-1:0]            refill_return_slot,

  input  logic                            turn,
  input  logic                            issue,
  input  logic [WINDOW_POS_BITS-1:0]      issue_position,

  input  logic                            tag_load,
  input  logic [RTAG_BITS-1:0]            tag_value,
  input  logic                            done_clear,
  output logic                            tag_valid,
  output logic [RTAG_BITS-1:0]            tag,

  output logic                            choice_eligible,
  output logic                            choice_aged,
  output logic                            choice_match,
  output logic [LANES-1:0]                choice_lane,
  output logic [WINDOW_POS_BITS-1:0]      choice_position,
  output logic [INDEX_BITS-1:0]           choice_index
);

  localparam int DEPTH = WINDOW_DEPTH;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [DEPTH-1:0]                           window_valid;
  logic [DEPTH-1:0][INDEX_BITS-1:0]           window_index;
  logic [DEPTH-1:0][SLOT_BITS-1:0]            window_slot;
  logic [DEPTH-1:0][LANES-1:0]                window_match;
  logic [OVERFLOW_DEPTH-1:0][INDEX_BITS-1:0]  overflow_index;
  logic [OVERFLOW_BITS-1:0]                   overflow_count;
  logic                                       refill_pending;
  logic                                       busy;
  logic [7:0]                                 age;

  // ==========================================================================
  // Window update
  // ==========================================================================

  logic [DEPTH:0]                  valid_extended;
  logic [DEPTH:0][INDEX_BITS-1:0]  index_extended;
  logic [DEPTH:0][SLOT_BITS-1:0]   slot_extended;
  logic [DEPTH-1:0]                kept_valid;
  logic [DEPTH-1:0][INDEX_BITS-1:0] kept_index;
  logic [DEPTH-1:0][SLOT_BITS-1:0] kept_slot;
  logic [DEPTH-1:0]                kept_before;
  logic [DEPTH-1:0]                next_valid;
  logic [DEPTH-1:0][INDEX_BITS-1:0] next_index;
  logic [DEPTH-1:0][SLOT_BITS-1:0] next_slot;
  logic                            overflow_empty;
  logic                            window_room;
  logic                            arrive_window;
  logic                            arrive_overflow;
  logic                            append;
  logic [INDEX_BITS-1:0]           append_index;
  logic [SLOT_BITS-1:0]            append_slot;

  assign valid_extended = {1'b0, window_valid};
  assign index_extended = {{INDEX_BITS{1'b0}}, window_index};
  assign slot_extended  = {{SLOT_BITS{1'b0}}, window_slot};

  // Issued position leaves, younger reads move down
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (issue && p >= int'(issue_position)) begin
        kept_valid[p] = valid_extended[p + 1];
        kept_index[p] = index_extended[p + 1];
        kept_slot[p]  = slot_extended[p + 1];
      end else begin
        kept_valid[p] = window_valid[p];
        kept_index[p] = window_index[p];
        kept_slot[p]  = window_slot[p];
      end
    end
  end

  // Arrival or refill joins behind the last valid position
  assign overflow_empty  = (overflow_count == '0);
  assign window_room     = !window_valid[DEPTH-1];
  assign arrive_window   = arrive && overflow_empty && !refill_pending && window_room;
  assign arrive_overflow = arrive && !arrive_window;
  assign append          = arrive_window || refill_return;
  assign append_index    = refill_return ? refill_return_index : arrive_index;
  assign append_slot     = refill_return ? refill_return_slot : arrive_slot;
  assign kept_before     = {kept_valid[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (append && !kept_valid[p] && kept_before[p]) begin
        next_valid[p] = 1'b1;
        next_index[p] = append_index;
        next_slot[p]  = append_slot;
      end else begin
        next_valid[p] = kept_valid[p];
        next_index[p] = kept_index[p];
        next_slot[p]  = kept_slot[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_index <= next_index;
    window_slot  <= next_slot;
  end

  // ==========================================================================
  // Overflow order list and refill
  // ==========================================================================

  logic [OVERFLOW_DEPTH:0][INDEX_BITS-1:0]   overflow_extended;
  logic [OVERFLOW_BITS-1:0]                  count_after_pop;
  logic [OVERFLOW_DEPTH-1:0][INDEX_BITS-1:0] next_overflow;

  assign overflow_extended = {{INDEX_BITS{1'b0}}, overflow_index};
  assign count_after_pop   = overflow_count - OVERFLOW_BITS'(refill_launch);

  always_comb begin
    for (int i = 0; i < OVERFLOW_DEPTH; i++) begin
      if (arrive_overflow && i == int'(count_after_pop)) begin
        next_overflow[i] = arrive_index;
      end else if (refill_launch) begin
        next_overflow[i] = overflow_extended[i + 1];
      end else begin
        next_overflow[i] = overflow_index[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow_index <= next_overflow;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_count <= '0;
      refill_pending <= 1'b0;
    end else begin
      overflow_count <= count_after_pop + OVERFLOW_BITS'(arrive_overflow);
      if (refill_launch) begin
        refill_pending <= 1'b1;
      end else if (refill_return) begin
        refill_pending <= 1'b0;
      end
    end
  end

  // A refill in flight holds the position it will fill
  assign refill_request = !overflow_empty && !refill_pending && window_room;
  assign refill_index   = overflow_index[0];

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
      end else if (done_clear) begin
        busy <= 1'b0;
      end
      if (tag_load) begin
        tag_valid <= 1'b1;
      end else if (done_clear) begin
        tag_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag <= tag_value;
    end
  end

  // ==========================================================================
  // Lane match
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      for (int l = 0; l < LANES; l++) begin
        window_match[p][l] <= window_valid[p] && lane_slot_valid[l] && (window_slot[p] == lane_slot[l]);
      end
    end
  end

  // ==========================================================================
  // Aging
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= '0;
    end else if (turn && choice_eligible) begin
      if (issue && issue_position == '0) begin
        age <= '0;
      end else if (age != 8'hff) begin
        age <= age + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Choice inside the die
  // ==========================================================================

  logic                       aged;
  logic                       any_match;
  logic [WINDOW_POS_BITS-1:0] match_position;
  logic [WINDOW_POS_BITS-1:0] position;
  logic                       issue_allowed;

  assign aged      = (age >= age_limit);
  assign any_match = |window_match;

  always_comb begin
    match_position = '0;
    for (int p = DEPTH - 1; p >= 0; p--) begin
      if (|window_match[p]) begin
        match_position = WINDOW_POS_BITS'(p);
      end
    end
  end

  assign position = (aged || !any_match) ? '0 : match_position;

  // With reads outside the window, issue only from a complete window
  assign issue_allowed = overflow_empty || window_valid[DEPTH-1] || (refill_pending && window_valid[DEPTH-2]);

  always_ff @(posedge clk) begin
    choice_eligible <= reset_n && !busy && window_valid[0] && issue_allowed;
    choice_aged     <= aged;
    choice_match    <= any_match && !aged;
    choice_lane     <= window_match[position];
    choice_position <= position;
    choice_index    <= window_index[position];
  end

endmodule
