// ============================================================================
// rcs_top.sv  Read coalescing scheduler, top level
// ============================================================================

module rcs_top
  import rcs_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         scan_clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic                         mbist_mode,
  input  logic [SCAN_CHAINS_ALL-1:0]   scan_in,
  output logic [SCAN_CHAINS_ALL-1:0]   scan_out,
  output logic                         mbist_done,
  output logic [MACROS-1:0]            mbist_fail,

  input  logic                         host_req_valid,
  output logic                         host_req_ready,
  input  logic [127:0]                 host_req_data,
  output logic                         host_cpl_valid,
  input  logic                         host_cpl_ready,
  output logic [63:0]                  host_cpl_data,

  output logic [15:0]                  chan_desc_valid,
  output logic [16*DESC_BITS-1:0]      chan_desc_data,
  input  logic [15:0]                  chan_ready,
  input  logic [15:0]                  chan_done_valid,
  output logic [15:0]                  chan_done_ready,
  input  logic [16*DONE_BITS-1:0]      chan_done_data,
  output logic [7:0]                   lane_req_valid,
  output logic [8*LANE_REQ_BITS-1:0]   lane_req_data,
  input  logic [7:0]                   lane_ready
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk;
  logic quad_rst_n;
  logic top_rst_n;

  rcs_clock_mux u_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  rcs_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .quad_rst_n (quad_rst_n),
    .top_rst_n  (top_rst_n)
  );

  // Own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS_TOP-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                    = scan_in[SCAN_CHAINS_TOP-1:0];
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // ==========================================================================
  // Intake and slot map
  // ==========================================================================

  logic        bist_mode;
  logic [3:0]  credit_valid;
  logic [7:0]  credit_chan;
  logic [11:0] credit_die;
  logic        release_valid;
  logic [3:0]  release_queue;
  logic        slot_room;
  logic [15:0] chan_ready_seen;
  logic [3:0]  turn_full;
  logic        slot_port_busy;
  logic        read_valid;
  logic [3:0]  read_queue;
  logic [6:0]  read_seq;
  logic [15:0] read_key_tag;
  logic [3:0]  read_channel;
  logic [2:0]  read_die;
  logic [23:0] read_row;
  logic [3:0]  read_sectors;
  logic [2:0]  read_flags;
  logic        cfg_read_busy;
  logic        cfg_write_valid;
  logic        cfg_read_valid;
  logic [11:0] cfg_addr;
  logic [7:0]  cfg_write_data;
  logic [31:0] cfg_read_data;
  logic        bad_packet;

  rcs_top_intake u_intake (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .bist_mode       (bist_mode),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .credit_valid    (credit_valid),
    .credit_chan     (credit_chan),
    .credit_die      (credit_die),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .chan_ready_seen (chan_ready_seen),
    .turn_full       (turn_full),
    .slot_room       (slot_room),
    .slot_port_busy  (slot_port_busy),
    .read_valid      (read_valid),
    .read_queue      (read_queue),
    .read_seq        (read_seq),
    .read_key_tag    (read_key_tag),
    .read_channel    (read_channel),
    .read_die        (read_die),
    .read_row        (read_row),
    .read_sectors    (read_sectors),
    .read_flags      (read_flags),
    .cfg_read_busy   (cfg_read_busy),
    .cfg_write_valid (cfg_write_valid),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_addr        (cfg_addr),
    .cfg_write_data  (cfg_write_data),
    .bad_packet      (bad_packet)
  );

  logic [3:0]  dec_valid;
  logic [23:0] dec_slot;
  logic [3:0]  disp_valid;
  logic [1:0]  disp_chan;
  logic [2:0]  disp_die;
  logic [63:0] disp_entry;
  logic        retire_valid;
  logic [5:0]  retire_slot;
  logic        all_pinned;

  logic        bist_clear;
  logic        bist_op_valid;
  logic        bist_op_write;
  logic [7:0]  bist_op_addr;
  logic        bist_op_data;
  logic        bist_op_alt;
  logic [8:0]  top_fail;

  rcs_top_slot_map u_slot_map (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .read_valid    (read_valid),
    .read_queue    (read_queue),
    .read_seq      (read_seq),
    .read_key_tag  (read_key_tag),
    .read_channel  (read_channel),
    .read_die      (read_die),
    .read_row      (read_row),
    .read_sectors  (read_sectors),
    .read_flags    (read_flags),
    .slot_room     (slot_room),
    .port_busy     (slot_port_busy),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .disp_valid    (disp_valid),
    .disp_chan     (disp_chan),
    .disp_die      (disp_die),
    .disp_entry    (disp_entry),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .all_pinned    (all_pinned),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_alt   (bist_op_alt),
    .bist_fail     (top_fail[0])
  );

  // ==========================================================================
  // Completions, reorder buffer and completion link
  // ==========================================================================

  logic [3:0]      cpl_valid;
  logic [3:0]      cpl_ready;
  logic [4*49-1:0] cpl_data;
  logic [7:0]      bank_busy;
  logic [7:0]      bank_write;
  logic [63:0]     bank_addr;
  logic [255:0]    bank_data_n;

  rcs_top_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .bank_busy   (bank_busy),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_data_n (bank_data_n),
    .dec_valid   (dec_valid),
    .dec_slot    (dec_slot)
  );

  logic        drain_valid;
  logic [42:0] drain_data;
  logic        drain_pop;

  rcs_top_reorder u_reorder (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_data_n   (bank_data_n),
    .bank_busy     (bank_busy),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_pop     (drain_pop),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_alt   (bist_op_alt),
    .bist_fail     (top_fail[8:1])
  );

  rcs_top_cpl_link u_cpl_link (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .cfg_read_valid (cfg_read_valid),
    .cfg_addr       (cfg_addr),
    .cfg_read_data  (cfg_read_data),
    .cfg_read_busy  (cfg_read_busy),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_pop      (drain_pop),
    .release_valid  (release_valid),
    .release_queue  (release_queue),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (host_cpl_data)
  );

  // ==========================================================================
  // Configuration and BIST
  // ==========================================================================

  logic [63:0] drop_count;
  logic [7:0]  age_limit;
  logic        bist_start;
  logic        bist_running;
  logic [15:0] quad_fail;

  rcs_top_config u_config (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .bist_mode       (bist_mode),
    .cfg_write_valid (cfg_write_valid),
    .cfg_addr        (cfg_addr),
    .cfg_write_data  (cfg_write_data),
    .cfg_read_data   (cfg_read_data),
    .bad_packet      (bad_packet),
    .all_pinned      (all_pinned),
    .drop_count      (drop_count),
    .bist_done       (mbist_done),
    .bist_running    (bist_running),
    .bist_fail       (mbist_fail),
    .age_limit       (age_limit),
    .bist_start      (bist_start)
  );

  rcs_top_bist u_bist (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .mbist_mode    (mbist_mode),
    .start         (bist_start),
    .quad_fail     (quad_fail),
    .top_fail      (top_fail),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_alt   (bist_op_alt),
    .running       (bist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Partitions, channels 4p to 4p+3 and lanes 2p to 2p+1
  // ==========================================================================

  rcs_quad u_quad0 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS_TOP + 0*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out        (scan_out[SCAN_CHAINS_TOP + 0*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .disp_valid      (disp_valid[0]),
    .disp_chan       (disp_chan),
    .disp_die        (disp_die),
    .disp_entry      (disp_entry),
    .disp_turn_full  (turn_full[0]),
    .disp_chan_ready (chan_ready_seen[4*0 +: 4]),
    .credit_valid    (credit_valid[0]),
    .credit_chan     (credit_chan[2*0 +: 2]),
    .credit_die      (credit_die[3*0 +: 3]),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .cpl_valid       (cpl_valid[0]),
    .cpl_ready       (cpl_ready[0]),
    .cpl_data        (cpl_data[49*0 +: 49]),
    .cfg_age_limit   (age_limit),
    .cfg_drop_count  (drop_count[16*0 +: 16]),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_alt     (bist_op_alt),
    .bist_fail       (quad_fail[4*0 +: 4]),
    .chan_desc_valid (chan_desc_valid[4*0 +: 4]),
    .chan_desc_data  (chan_desc_data[0 +: 4*DESC_BITS]),
    .chan_ready      (chan_ready[4*0 +: 4]),
    .chan_done_valid (chan_done_valid[4*0 +: 4]),
    .chan_done_ready (chan_done_ready[4*0 +: 4]),
    .chan_done_data  (chan_done_data[0 +: 4*DONE_BITS]),
    .lane_req_valid  (lane_req_valid[2*0 +: 2]),
    .lane_req_data   (lane_req_data[0 +: 2*LANE_REQ_BITS]),
    .lane_ready      (lane_ready[2*0 +: 2])
  );

  rcs_quad u_quad1 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS_TOP + 1*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out        (scan_out[SCAN_CHAINS_TOP + 1*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .disp_valid      (disp_valid[1]),
    .disp_chan       (disp_chan),
    .disp_die        (disp_die),
    .disp_entry      (disp_entry),
    .disp_turn_full  (turn_full[1]),
    .disp_chan_ready (chan_ready_seen[4*1 +: 4]),
    .credit_valid    (credit_valid[1]),
    .credit_chan     (credit_chan[2*1 +: 2]),
    .credit_die      (credit_die[3*1 +: 3]),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .cpl_valid       (cpl_valid[1]),
    .cpl_ready       (cpl_ready[1]),
    .cpl_data        (cpl_data[49*1 +: 49]),
    .cfg_age_limit   (age_limit),
    .cfg_drop_count  (drop_count[16*1 +: 16]),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_alt     (bist_op_alt),
    .bist_fail       (quad_fail[4*1 +: 4]),
    .chan_desc_valid (chan_desc_valid[4*1 +: 4]),
    .chan_desc_data  (chan_desc_data[4*DESC_BITS*1 +: 4*DESC_BITS]),
    .chan_ready      (chan_ready[4*1 +: 4]),
    .chan_done_valid (chan_done_valid[4*1 +: 4]),
    .chan_done_ready (chan_done_ready[4*1 +: 4]),
    .chan_done_data  (chan_done_data[4*DONE_BITS*1 +: 4*DONE_BITS]),
    .lane_req_valid  (lane_req_valid[2*1 +: 2]),
    .lane_req_data   (lane_req_data[2*LANE_REQ_BITS*1 +: 2*LANE_REQ_BITS]),
    .lane_ready      (lane_ready[2*1 +: 2])
  );

  rcs_quad u_quad2 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS_TOP + 2*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out        (scan_out[SCAN_CHAINS_TOP + 2*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .disp_valid      (disp_valid[2]),
    .disp_chan       (disp_chan),
    .disp_die        (disp_die),
    .disp_entry      (disp_entry),
    .disp_turn_full  (turn_full[2]),
    .disp_chan_ready (chan_ready_seen[4*2 +: 4]),
    .credit_valid    (credit_valid[2]),
    .credit_chan     (credit_chan[2*2 +: 2]),
    .credit_die      (credit_die[3*2 +: 3]),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .cpl_valid       (cpl_valid[2]),
    .cpl_ready       (cpl_ready[2]),
    .cpl_data        (cpl_data[49*2 +: 49]),
    .cfg_age_limit   (age_limit),
    .cfg_drop_count  (drop_count[16*2 +: 16]),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_alt     (bist_op_alt),
    .bist_fail       (quad_fail[4*2 +: 4]),
    .chan_desc_valid (chan_desc_valid[4*2 +: 4]),
    .chan_desc_data  (chan_desc_data[4*DESC_BITS*2 +: 4*DESC_BITS]),
    .chan_ready      (chan_ready[4*2 +: 4]),
    .chan_done_valid (chan_done_valid[4*2 +: 4]),
    .chan_done_ready (chan_done_ready[4*2 +: 4]),
    .chan_done_data  (chan_done_data[4*DONE_BITS*2 +: 4*DONE_BITS]),
    .lane_req_valid  (lane_req_valid[2*2 +: 2]),
    .lane_req_data   (lane_req_data[2*LANE_REQ_BITS*2 +: 2*LANE_REQ_BITS]),
    .lane_ready      (lane_ready[2*2 +: 2])
  );

  rcs_quad u_quad3 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS_TOP + 3*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out        (scan_out[SCAN_CHAINS_TOP + 3*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .disp_valid      (disp_valid[3]),
    .disp_chan       (disp_chan),
    .disp_die        (disp_die),
    .disp_entry      (disp_entry),
    .disp_turn_full  (turn_full[3]),
    .disp_chan_ready (chan_ready_seen[4*3 +: 4]),
    .credit_valid    (credit_valid[3]),
    .credit_chan     (credit_chan[2*3 +: 2]),
    .credit_die      (credit_die[3*3 +: 3]),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .cpl_valid       (cpl_valid[3]),
    .cpl_ready       (cpl_ready[3]),
    .cpl_data        (cpl_data[49*3 +: 49]),
    .cfg_age_limit   (age_limit),
    .cfg_drop_count  (drop_count[16*3 +: 16]),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_alt     (bist_op_alt),
    .bist_fail       (quad_fail[4*3 +: 4]),
    .chan_desc_valid (chan_desc_valid[4*3 +: 4]),
    .chan_desc_data  (chan_desc_data[4*DESC_BITS*3 +: 4*DESC_BITS]),
    .chan_ready      (chan_ready[4*3 +: 4]),
    .chan_done_valid (chan_done_valid[4*3 +: 4]),
    .chan_done_ready (chan_done_ready[4*3 +: 4]),
    .chan_done_data  (chan_done_data[4*DONE_BITS*3 +: 4*DONE_BITS]),
    .lane_req_valid  (lane_req_valid[2*3 +: 2]),
    .lane_req_data   (lane_req_data[2*LANE_REQ_BITS*3 +: 2*LANE_REQ_BITS]),
    .lane_ready      (lane_ready[2*3 +: 2])
  );

endmodule
