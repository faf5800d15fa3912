// ============================================================================
// rcs_quad_done.sv  Done intake, tag check and completion forwarding
// ============================================================================

module rcs_quad_done
  import rcs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset_n,

  input  logic [CHANNELS-1:0]                            chan_done_valid,
  output logic [CHANNELS-1:0]                            chan_done_ready,
  input  logic [CHANNELS*DONE_BITS-1:0]                  chan_done_data,

  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                  tag_valid,
  input  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][RTAG_BITS-1:0]   tag,
  output logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                  done_clear,
  output logic [CHANNELS-1:0]                            drop,

  output logic                                           cpl_valid,
  input  logic                                           cpl_ready,
  output logic [CPL_BITS-1:0]                            cpl_data
);

  localparam int BUFFER_DEPTH = 2;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [CHANNELS-1:0]                take_q;
  logic [CHANNELS-1:0][DONE_BITS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q <= '0;
    end else begin
      take_q <= chan_done_valid & chan_done_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      event_q[c] <= chan_done_data[c*DONE_BITS +: DONE_BITS];
    end
  end

  // ==========================================================================
  // Check against the read in flight of the die
  // ==========================================================================

  logic [CHANNELS-1:0]                hit;
  logic [CHANNELS-1:0][CPL_BITS-1:0]  completion;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [DIE_BITS-1:0]  die;
      logic [RTAG_BITS-1:0] event_tag;

      die           = event_q[c][DONE_DIE_LSB +: DIE_BITS];
      event_tag     = event_q[c][DONE_RTAG_LSB +: RTAG_BITS];
      hit[c]        = take_q[c] && tag_valid[c][die] && (tag[c][die] == event_tag);
      drop[c]       = take_q[c] && !hit[c];
      completion[c] = {event_q[c][DONE_SLOT_LSB +: RTAG_BITS + SLOT_BITS], event_q[c][RESULT_BITS-1:0]};
      for (int d = 0; d < CHANNEL_DIES; d++) begin
        done_clear[c][d] = hit[c] && (die == DIE_BITS'(d));
      end
    end
  end

  // ==========================================================================
  // Completion buffer per channel
  // ==========================================================================

  logic [CHANNELS-1:0][BUFFER_DEPTH-1:0][CPL_BITS-1:0] buffer;
  logic [CHANNELS-1:0]                                 write_pointer;
  logic [CHANNELS-1:0]                                 read_pointer;
  logic [CHANNELS-1:0][1:0]                            count;
  logic [CHANNELS-1:0][1:0]                            next_count;
  logic [CHANNELS-1:0]                                 pop;
  logic [CHANNELS-1:0]                                 not_empty;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      not_empty[c]  = (count[c] != 2'd0);
      next_count[c] = count[c] + 2'(hit[c]) - 2'(pop[c]);
    end
  end

  // Ready allows for the event that may still land in the port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count           <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
      chan_done_ready <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= next_count[c];
        if (hit[c]) begin
          write_pointer[c] <= !write_pointer[c];
        end
        if (pop[c]) begin
          read_pointer[c] <= !read_pointer[c];
        end
        chan_done_ready[c] <= (3'(next_count[c]) + 3'(chan_done_ready[c])) < 3'(BUFFER_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (hit[c]) begin
        buffer[c][write_pointer[c]] <= completion[c];
      end
    end
  end

  // ==========================================================================
  // Round robin into the output stage
  // ==========================================================================

  logic                    channel_found;
  logic [CHANNEL_BITS-1:0] channel_pick;
  logic [CHANNEL_BITS-1:0] pointer;
  logic                    skid_valid;
  logic [CPL_BITS-1:0]     skid_data;
  logic                    move;
  logic [CPL_BITS-1:0]     move_data;
  logic                    output_free;

  rcs_quad_round_robin #(
    .WIDTH (CHANNELS)
  ) u_channel_pick (
    .request (not_empty),
    .pointer (pointer),
    .found   (channel_found),
    .index   (channel_pick)
  );

  assign move      = channel_found && !skid_valid;
  assign move_data = buffer[channel_pick][read_pointer[channel_pick]];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = move && (channel_pick == CHANNEL_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (move) begin
      pointer <= channel_pick + 1'b1;
    end
  end

  // ==========================================================================
  // Output register with skid register
  // ==========================================================================

  // cpl_ready is used unregistered here, because a sender with both ends
  // registered cannot tell a taken word from a held one in time.
  assign output_free = !cpl_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      cpl_valid  <= skid_valid || move;
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      cpl_data <= skid_valid ? skid_data : move_data;
    end else if (move) begin
      skid_data <= move_data;
    end
  end

endmodule
