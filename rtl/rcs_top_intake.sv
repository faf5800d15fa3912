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
  // cycle where a read admitted now is written. A read whose write would
  // follow a write of the same channel in that channel's turn waits one
  // cycle, so an issue read delayed by the turn's write launches in the next
  // cycle.
  logic [1:0] land_phase_q;
  logic       turn_write_q;
  logic [3:0] turn_channel_q;
  logic       turn_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_phase_q <= 2'd2;
      turn_write_q <= 1'b0;
    end else begin
      land_phase_q <= land_phase_q + 2'd1;
      turn_write_q <= read_valid & (read_channel[1:0] == land_phase_q);
    end
    turn_channel_q <= read_channel;
  end

  assign turn_clear = ~(turn_write_q & (turn_channel_q == read_channel));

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
