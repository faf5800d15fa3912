// ============================================================================
// rcs_quad.sv  Scheduler partition for four channels
// ============================================================================

module rcs_quad
  import rcs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS_QUAD-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_QUAD-1:0]       scan_out,

  input  logic                              disp_valid,
  input  logic [1:0]                        disp_chan,
  input  logic [2:0]                        disp_die,
  input  logic [ENTRY_BITS-1:0]             disp_entry,
  input  logic                              disp_turn_full,
  output logic [CHANNELS-1:0]               disp_chan_ready,
  output logic                              credit_valid,
  output logic [1:0]                        credit_chan,
  output logic [2:0]                        credit_die,
  input  logic                              retire_valid,
  input  logic [SLOT_BITS-1:0]              retire_slot,
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [CPL_BITS-1:0]               cpl_data,
  input  logic [7:0]                        cfg_age_limit,
  output logic [15:0]                       cfg_drop_count,

  input  logic                              bist_mode,
  input  logic                              bist_clear,
  input  logic                              bist_op_valid,
  input  logic                              bist_op_write,
  input  logic [7:0]                        bist_op_addr,
  input  logic                              bist_op_data,
  input  logic                              bist_op_alt,
  output logic [CHANNELS-1:0]               bist_fail,

  output logic [CHANNELS-1:0]               chan_desc_valid,
  output logic [CHANNELS*DESC_BITS-1:0]     chan_desc_data,
  input  logic [CHANNELS-1:0]               chan_ready,
  input  logic [CHANNELS-1:0]               chan_done_valid,
  output logic [CHANNELS-1:0]               chan_done_ready,
  input  logic [CHANNELS*DONE_BITS-1:0]     chan_done_data,
  output logic [LANES-1:0]                  lane_req_valid,
  output logic [LANES*LANE_REQ_BITS-1:0]    lane_req_data,
  input  logic [LANES-1:0]                  lane_ready
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset and configuration port registers
  // ==========================================================================

  logic       reset_n;
  logic [7:0] age_limit_q;
  logic       bist_mode_q;
  logic       bist_clear_q;
  logic       bist_op_valid_q;
  logic       bist_op_write_q;
  logic [7:0] bist_op_addr_q;
  logic       bist_op_data_q;
  logic       bist_op_alt_q;
  logic       turn_full_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_limit_q     <= AGE_LIMIT_RESET;
      bist_mode_q     <= 1'b0;
      bist_clear_q    <= 1'b0;
      bist_op_valid_q <= 1'b0;
      turn_full_q     <= 1'b0;
    end else begin
      age_limit_q     <= cfg_age_limit;
      bist_mode_q     <= bist_mode;
      bist_clear_q    <= bist_clear;
      bist_op_valid_q <= bist_op_valid;
      turn_full_q     <= disp_turn_full;
    end
  end

  always_ff @(posedge clk) begin
    bist_op_write_q <= bist_op_write;
    bist_op_addr_q  <= bist_op_addr;
    bist_op_data_q  <= bist_op_data;
    bist_op_alt_q   <= bist_op_alt;
  end

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [CHANNELS-1:0]                 write_valid;
  logic [BANK_ADDR_BITS-1:0]           write_address;
  logic [ENTRY_BITS-1:0]               write_data;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]       arrive;
  logic [INDEX_BITS-1:0]               arrive_index;
  logic [SLOT_BITS-1:0]                arrive_slot;
  logic [CHANNELS-1:0]                 issue_launch;
  logic [CHANNELS-1:0][DIE_BITS-1:0]   launch_die;
  logic [CHANNELS-1:0][INDEX_BITS-1:0] launch_index;

  rcs_quad_intake u_intake (
    .clk           (clk),
    .reset_n       (reset_n),
    .disp_valid    (disp_valid),
    .disp_chan     (disp_chan),
    .disp_die      (disp_die),
    .disp_entry    (disp_entry),
    .issue_launch  (issue_launch),
    .launch_die    (launch_die),
    .launch_index  (launch_index),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .arrive        (arrive),
    .arrive_index  (arrive_index),
    .arrive_slot   (arrive_slot)
  );

  // ==========================================================================
  // Die windows
  // ==========================================================================

  logic [CHANNELS-1:0][LANES-1:0]                            lane_slot_valid;
  logic [CHANNELS-1:0][LANES-1:0][SLOT_BITS-1:0]             lane_slot;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             refill_request;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][INDEX_BITS-1:0]             refill_index;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             refill_launch;
  logic [CHANNELS-1:0]                                       select;
  logic [CHANNELS-1:0][DIE_BITS-1:0]                         select_die;
  logic [CHANNELS-1:0][WINDOW_POS_BITS-1:0]                  select_position;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]                       select_index;
  logic [CHANNELS-1:0]                                       select_lane;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             done_clear;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             tag_valid;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][RTAG_BITS-1:0]              tag;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             die_eligible;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             die_aged;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0]                             die_match;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][LANES-1:0]                  die_lane;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][WINDOW_POS_BITS-1:0]        die_position;
  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][INDEX_BITS-1:0]             die_index;
  logic [CHANNELS-1:0]                                       desc_valid;
  logic [CHANNELS-1:0]                                       desc_lane;
  logic [CHANNELS-1:0]                                       desc_next;
  logic [CHANNELS-1:0]                                       desc_lane_next;
  logic [CHANNELS-1:0]                                       return_valid;
  logic [CHANNELS-1:0][DIE_BITS-1:0]                         read_die;
  logic [CHANNELS-1:0][INDEX_BITS-1:0]                       read_index;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]                       read_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar d = 0; d < CHANNEL_DIES; d++) begin : g_die
      rcs_quad_die u_die (
        .clk                 (clk),
        .reset_n             (reset_n),
        .lane_slot_valid     (lane_slot_valid[c]),
        .lane_slot           (lane_slot[c]),
        .age_limit           (age_limit_q),
        .arrive              (arrive[c][d]),
        .arrive_index        (arrive_index),
        .arrive_slot         (arrive_slot),
        .refill_request      (refill_request[c][d]),
        .refill_index        (refill_index[c][d]),
        .refill_launch       (refill_launch[c][d]),
        .refill_return       (return_valid[c] && read_die[c] == DIE_BITS'(d)),
        .refill_return_index (read_index[c]),
        .refill_return_slot  (read_data[c][ENTRY_SLOT_LSB +: SLOT_BITS]),
        .turn                (select[c]),
        .issue               (select[c] && select_die[c] == DIE_BITS'(d)),
        .issue_position      (select_position[c]),
        .tag_load            (desc_valid[c] && read_die[c] == DIE_BITS'(d)),
        .tag_value           (read_data[c][ENTRY_RTAG_LSB +: RTAG_BITS]),
        .done_clear          (done_clear[c][d]),
        .tag_valid           (tag_valid[c][d]),
        .tag                 (tag[c][d]),
        .choice_eligible     (die_eligible[c][d]),
        .choice_aged         (die_aged[c][d]),
        .choice_match        (die_match[c][d]),
        .choice_lane         (die_lane[c][d]),
        .choice_position     (die_position[c][d]),
        .choice_index        (die_index[c][d])
      );
    end
  end

  // ==========================================================================
  // Selector
  // ==========================================================================

  logic [CHANNELS-1:0] credit_pending;
  logic [CHANNELS-1:0] lane_grant;
  logic [CHANNELS-1:0] lane_stall_next;

  rcs_quad_selector u_selector (
    .clk             (clk),
    .reset_n         (reset_n),
    .chan_ready      (chan_ready),
    .turn_full       (turn_full_q),
    .ready_seen      (disp_chan_ready),
    .stall_next      (lane_stall_next),
    .credit_pending  (credit_pending),
    .lane_grant      (lane_grant),
    .die_eligible    (die_eligible),
    .die_aged        (die_aged),
    .die_match       (die_match),
    .die_lane        (die_lane),
    .die_position    (die_position),
    .die_index       (die_index),
    .select          (select),
    .select_die      (select_die),
    .select_position (select_position),
    .select_index    (select_index),
    .select_lane     (select_lane)
  );

  // ==========================================================================
  // Bank ports and pending banks
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    logic                      port_enable;
    logic                      port_write;
    logic [BANK_ADDR_BITS-1:0] port_address;

    rcs_quad_bank_port u_port (
      .clk            (clk),
      .reset_n        (reset_n),
      .write_valid    (write_valid[c]),
      .write_address  (write_address),
      .select         (select[c]),
      .select_die     (select_die[c]),
      .select_index   (select_index[c]),
      .select_lane    (select_lane[c]),
      .refill_request (refill_request[c]),
      .refill_index   (refill_index[c]),
      .refill_launch  (refill_launch[c]),
      .port_enable    (port_enable),
      .port_write     (port_write),
      .port_address   (port_address),
      .issue_launch   (issue_launch[c]),
      .launch_die     (launch_die[c]),
      .launch_index   (launch_index[c]),
      .desc_valid     (desc_valid[c]),
      .desc_lane      (desc_lane[c]),
      .desc_next      (desc_next[c]),
      .desc_lane_next (desc_lane_next[c]),
      .return_valid   (return_valid[c]),
      .read_die       (read_die[c]),
      .read_index     (read_index[c])
    );

    rcs_bank_wrapper u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .enable        (port_enable),
      .write         (port_write),
      .address       (port_address),
      .write_data    (write_data),
      .read_data     (read_data[c]),
      .bist_mode     (bist_mode_q),
      .bist_clear    (bist_clear_q),
      .bist_op_valid (bist_op_valid_q),
      .bist_op_write (bist_op_write_q),
      .bist_op_addr  (bist_op_addr_q),
      .bist_op_data  (bist_op_data_q),
      .bist_op_alt   (bist_op_alt_q),
      .bist_fail     (bist_fail[c])
    );

    assign chan_desc_valid[c] = desc_valid[c];
    assign chan_desc_data[c*DESC_BITS +: DESC_BITS] = {desc_lane[c], read_die[c], read_data[c]};
  end

  // ==========================================================================
  // Lane requests
  // ==========================================================================

  rcs_quad_lane_request u_lane_request (
    .clk             (clk),
    .reset_n         (reset_n),
    .desc_valid      (desc_valid),
    .desc_lane       (desc_lane),
    .desc_entry      (read_data),
    .desc_next       (desc_next),
    .desc_lane_next  (desc_lane_next),
    .grant_ahead     (lane_grant),
    .stall_next      (lane_stall_next),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .lane_slot_valid (lane_slot_valid),
    .lane_slot       (lane_slot),
    .lane_req_valid  (lane_req_valid),
    .lane_req_data   (lane_req_data),
    .lane_ready      (lane_ready)
  );

  // ==========================================================================
  // Credit return
  // ==========================================================================

  rcs_quad_credit u_credit (
    .clk            (clk),
    .reset_n        (reset_n),
    .issue_launch   (issue_launch),
    .launch_die     (launch_die),
    .credit_pending (credit_pending),
    .credit_valid   (credit_valid),
    .credit_chan    (credit_chan),
    .credit_die     (credit_die)
  );

  // ==========================================================================
  // Done events and completions
  // ==========================================================================

  logic [CHANNELS-1:0] drop;

  rcs_quad_done u_done (
    .clk             (clk),
    .reset_n         (reset_n),
    .chan_done_valid (chan_done_valid),
    .chan_done_ready (chan_done_ready),
    .chan_done_data  (chan_done_data),
    .tag_valid       (tag_valid),
    .tag             (tag),
    .done_clear      (done_clear),
    .drop            (drop),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data)
  );

  rcs_quad_drop_counter u_drop_counter (
    .clk            (clk),
    .reset_n        (reset_n),
    .drop           (drop),
    .cfg_drop_count (cfg_drop_count)
  );

endmodule
