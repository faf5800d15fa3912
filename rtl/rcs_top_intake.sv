// ============================================================================
// rcs_top_intake.sv  Host request link, decode, queue numbers, die credits
// ============================================================================

module rcs_top_intake
  import rcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  // Unlisted packet bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [127:0] host_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]   credit_valid,
  input  logic [7:0]   credit_chan,
  input  logic [11:0]  credit_die,
  input  logic         release_valid,
  input  logic [3:0]   release_queue,

  input  logic [15:0]  chan_ready_seen,
  output logic [3:0]   turn_full,
  input  logic         slot_room,
  input  logic         slot_port_busy,
  output logic         read_valid,
  output logic [3:0]   read_queue,
  output logic [6:0]   read_seq,
  output logic [15:0]  read_key_tag,
  output logic [3:0]   read_channel,
  output logic [2:0]   read_die,
  output logic [23:0]  read_row,
  output logic [3:0]   read_sectors,
  output logic [2:0]   read_flags,

  input  logic         cfg_read_busy,
  output logic         cfg_write_valid,
  output logic         cfg_read_valid,
  output logic [11:0]  cfg_addr,
  output logic [7:0]   cfg_write_data,
  output logic         bad_packet
);

  // Host skid buffer, holding only the packet bits in use
  logic         queue_room;
  logic         packet_valid;
  logic         packet_take;
  logic [81:0]  packet;

  rcs_top_skid #(
    .WIDTH (82)
  ) u_host_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .room      (queue_room),
    .in_valid  (host_req_valid),
    .in_ready  (host_req_ready),
    .in_data   ({host_req_data[127:66], host_req_data[43:32], host_req_data[7:0]}),
    .out_valid (packet_valid),
    .out_take  (packet_take),
    .out_data  (packet)
  );

  // Packet decode
  logic [3:0] packet_type;
  logic       is_read;
  logic       is_cfg_write;
  logic       is_cfg_read;
  logic       is_bad;
  logic [6:0] die_index;

  assign packet_type  = packet[81:78];
  assign is_read      = packet_valid & (packet_type == PKT_READ) & ~bist_mode;
  assign is_cfg_write = packet_valid & (packet_type == PKT_CFG_WRITE);
  assign is_cfg_read  = packet_valid & (packet_type == PKT_CFG_READ);
  assign is_bad       = packet_valid & ~is_read & ~is_cfg_write & ~is_cfg_read;

  assign read_queue   = packet[77:74];
  assign read_key_tag = packet[73:58];
  assign read_channel = packet[57:54];
  assign read_die     = packet[53:51];
  assign read_row     = packet[50:27];
  assign read_sectors = packet[26:23];
  assign read_flags   = packet[22:20];
  assign die_index    = {read_channel, read_die};

  // Queue numbers
  logic [QUEUES-1:0][6:0] tail_q;

  for (genvar q = 0; q < QUEUES; q++) begin : g_tail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[q] <= 7'd0;
      end else if (read_valid && read_queue == 4'(q)) begin
        tail_q[q] <= tail_q[q] + 7'd1;
      end
    end
  end

  assign read_seq = tail_q[read_queue];

  // Accepted packet type and queue, registered at the pins
  logic       accept_valid;
  logic [3:0] accept_type;
  logic [3:0] accept_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= host_req_valid & host_req_ready;
    end
    accept_type  <= host_req_data[127:124];
    accept_queue <= host_req_data[123:120];
  end

  // Queue occupancy from acceptance on the host link to the completion word.
  // Ready is registered before the next packet's queue is known, so it drops
  // while any queue could pass 128 with the packet accepted at this edge.
  logic [QUEUES-1:0][7:0] occupancy_q;
  logic [QUEUES-1:0]      queue_safe;
  logic                   accept_read;

  assign accept_read = accept_valid & (accept_type == PKT_READ) & ~bist_mode;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic add;
    logic remove;

    assign add           = accept_read & (accept_queue == 4'(q));
    assign remove        = release_valid & (release_queue == 4'(q));
    assign queue_safe[q] = (occupancy_q[q] + 8'(add) + 8'(host_req_ready)) < 8'd128;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy_q[q] <= 8'd0;
      end else if (add != remove) begin
        occupancy_q[q] <= add ? occupancy_q[q] + 8'd1 : occupancy_q[q] - 8'd1;
      end
    end
  end

  assign queue_room = &queue_safe;

  // Credit return port registers
  logic [3:0]  credit_valid_q;
  logic [7:0]  credit_chan_q;
  logic [11:0] credit_die_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q <= 4'd0;
    end else begin
      credit_valid_q <= credit_valid;
    end
    credit_chan_q <= credit_chan;
    credit_die_q  <= credit_die;
  end

  // Die credit decoders
  logic [15:0]        take_high;
  logic [7:0]         take_low;
  logic [3:0][3:0]    give_high;
  logic [3:0][7:0]    give_low;

  for (genvar i = 0; i < 16; i++) begin : g_take_high
    assign take_high[i] = read_valid & (die_index[6:3] == 4'(i));
  end
  for (genvar i = 0; i < 8; i++) begin : g_take_low
    assign take_low[i] = die_index[2:0] == 3'(i);
  end
  for (genvar p = 0; p < 4; p++) begin : g_give
    for (genvar i = 0; i < 4; i++) begin : g_high
      assign give_high[p][i] = credit_valid_q[p] & (credit_chan_q[2*p +: 2] == 2'(i));
    end
    for (genvar i = 0; i < 8; i++) begin : g_low
      assign give_low[p][i] = credit_die_q[3*p +: 3] == 3'(i);
    end
  end

  // Die credits
  logic [ALL_DIES-1:0][4:0] credit_q;
  logic [ALL_DIES-1:0]      has_credit;

  for (genvar d = 0; d < ALL_DIES; d++) begin : g_die
    localparam int PART = d / 32;
    logic take;
    logic give;

    assign has_credit[d] = |credit_q[d];
    assign take          = take_high[d / 8] & take_low[d % 8];
    assign give          = give_high[PART][(d / 8) % 4] & give_low[PART][d % 8];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[d] <= 5'(DIE_CREDITS);
      end else if (take != give) begin
        credit_q[d] <= give ? credit_q[d] + 5'd1 : credit_q[d] - 5'd1;
      end
    end
  end

  // Bank port turns. A partition serves its channel c (channel bits 1:0) in
  // the cycles where its phase counter equals c, and a read admitted here is
  // written into its channel's bank six cycles later. Both counters leave
  // reset in the same cycle, so land_phase_q is the partition's phase in the
  // cycle where a read admitted now is written, and frame_offset is that
  // cycle's place in the channel's frame of four cycles from its turn.
  logic [1:0]      land_phase_q;
  logic [4:1]      history_valid;
  logic [4:1][3:0] history_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_phase_q  <= 2'd2;
      history_valid <= '0;
    end else begin
      land_phase_q  <= land_phase_q + 2'd1;
      history_valid <= {history_valid[3:1], read_valid};
    end
    history_channel <= {history_channel[3:1], read_channel};
  end

  // Sampled chan_ready of each channel, one cycle after its partition
  logic [15:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= chan_ready_seen;
    end
  end

  // Writes of the same channel earlier in the frame
  logic [1:0] frame_offset;
  logic [3:1] frame_write;
  logic       frame_full;

  assign frame_offset = land_phase_q - read_channel[1:0];

  for (genvar k = 1; k <= 3; k++) begin : g_frame
    assign frame_write[k] = history_valid[k] & (history_channel[k] == read_channel)
                          & (2'(k) <= frame_offset);
  end

  assign frame_full = (frame_write[1] & frame_write[2]) | (frame_write[1] & frame_write[3])
                    | (frame_write[2] & frame_write[3]);

  // A channel that returned a credit in the last 16 cycles is issuing. A die
  // with WINDOW_DEPTH or more reads outstanding may have reads in its overflow
  // list, and each issue from it then needs a refill read.
  logic [15:0] refill_channel;

  for (genvar c = 0; c < 16; c++) begin : g_refill
    logic [3:0] issue_timer_q;
    logic [7:0] deep;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_timer_q <= 4'd0;
      end else if (give_high[c / 4][c % 4]) begin
        issue_timer_q <= 4'd15;
      end else if (issue_timer_q != 4'd0) begin
        issue_timer_q <= issue_timer_q - 4'd1;
      end
    end

    for (genvar d = 0; d < 8; d++) begin : g_die
      assign deep[d] = credit_q[c * 8 + d] <= 5'(DIE_CREDITS - WINDOW_DEPTH);
    end

    assign refill_channel[c] = ready_q[c] & (issue_timer_q != 4'd0) & (|deep);
  end

  // While the channel's chan_ready is high, a write in its turn leaves the
  // next cycle free for the delayed issue read, and an issuing channel whose
  // dies may need refills takes at most two writes a frame, which leaves a
  // cycle for the refill. A channel that can't issue keeps no cycles.
  logic turn_clear;

  assign turn_clear = ~(ready_q[read_channel] & frame_offset == 2'd1 & frame_write[1])
                    & ~(refill_channel[read_channel] & frame_full);

  // Writes admitted while a channel's chan_ready was low can fill both bank
  // cycles of a later turn. The partition is told two cycles ahead and passes
  // over that turn, so its issue read never waits behind two writes.
  for (genvar p = 0; p < 4; p++) begin : g_turn_full
    logic [3:0] turn_channel;

    assign turn_channel = {2'(p), land_phase_q};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_full[p] <= 1'b0;
      end else begin
        turn_full[p] <= history_valid[4] & (history_channel[4] == turn_channel)
                      & history_valid[3] & (history_channel[3] == turn_channel);
      end
    end
  end

  // Admission
  logic read_admit;

  assign read_admit = has_credit[die_index]
                    & slot_room
                    & ~slot_port_busy
                    & turn_clear;

  assign read_valid      = is_read & read_admit;
  assign cfg_write_valid = is_cfg_write;
  assign cfg_read_valid  = is_cfg_read & ~cfg_read_busy;
  assign bad_packet      = is_bad;
  assign cfg_addr        = packet[19:8];
  assign cfg_write_data  = packet[7:0];

  assign packet_take = read_valid | cfg_write_valid | cfg_read_valid | bad_packet;

endmodule
