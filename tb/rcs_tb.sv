// ============================================================================
// rcs_tb.sv  Self-checking top-level testbench of rcs_top
// ============================================================================

`timescale 1ns/1ps

module rcs_tb;
  import rcs_pkg::*;
  import rcs_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                          core_clk;
  logic                          scan_clk;
  logic                          rst_n;
  logic                          scan_mode;
  logic                          scan_en;
  logic                          mbist_mode;
  logic [SCAN_CHAINS_ALL-1:0]    scan_in;
  logic [SCAN_CHAINS_ALL-1:0]    scan_out;
  logic                          mbist_done;
  logic [24:0]                   mbist_fail;
  logic                          host_req_valid;
  logic                          host_req_ready;
  logic [127:0]                  host_req_data;
  logic                          host_cpl_valid;
  logic                          host_cpl_ready;
  logic [63:0]                   host_cpl_data;
  logic [15:0]                   chan_desc_valid;
  logic [16*DESC_BITS-1:0]       chan_desc_data;
  wire  [15:0]                   chan_ready;
  wire  [15:0]                   chan_done_valid;
  logic [15:0]                   chan_done_ready;
  wire  [16*DONE_BITS-1:0]       chan_done_data;
  logic [7:0]                    lane_req_valid;
  logic [8*LANE_REQ_BITS-1:0]    lane_req_data;
  wire  [7:0]                    lane_ready;

  rcs_top dut (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .chan_desc_valid (chan_desc_valid),
    .chan_desc_data  (chan_desc_data),
    .chan_ready      (chan_ready),
    .chan_done_valid (chan_done_valid),
    .chan_done_ready (chan_done_ready),
    .chan_done_data  (chan_done_data),
    .lane_req_valid  (lane_req_valid),
    .lane_req_data   (lane_req_data),
    .lane_ready      (lane_ready)
  );

  // ==========================================================================
  // Channel and lane models
  // ==========================================================================

  int unsigned cycle;
  int unsigned rise_cycle    [16];
  int unsigned channel_work  [16];
  int unsigned channel_stale [16];
  int unsigned channel_errors[16];
  int unsigned lane_requests [8];
  int unsigned lane_reloads  [8];
  int unsigned lane_errors   [8];

  for (genvar c = 0; c < 16; c++) begin : g_channel
    rcs_tb_channel #(
      .CHANNEL (c)
    ) u_channel (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .cycle       (cycle),
      .desc_valid  (chan_desc_valid[c]),
      .desc_data   (chan_desc_data[c*DESC_BITS +: DESC_BITS]),
      .ready       (chan_ready[c]),
      .done_valid  (chan_done_valid[c]),
      .done_ready  (chan_done_ready[c]),
      .done_data   (chan_done_data[c*DONE_BITS +: DONE_BITS]),
      .rise_cycle  (rise_cycle[c]),
      .work_count  (channel_work[c]),
      .stale_count (channel_stale[c]),
      .error_count (channel_errors[c])
    );
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    rcs_tb_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .cycle         (cycle),
      .req_valid     (lane_req_valid[l]),
      .req_data      (lane_req_data[l*LANE_REQ_BITS +: LANE_REQ_BITS]),
      .ready         (lane_ready[l]),
      .request_count (lane_requests[l]),
      .reload_count  (lane_reloads[l]),
      .error_count   (lane_errors[l])
    );
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  // A partition forwards one completion per cycle in round-robin order, so
  // while the top takes each one, a done event waits at most for the other
  // three channels and the ready register
  localparam int unsigned DONE_WAIT_LIMIT = 8;

  string       test_name;
  string       test_list [$];
  int unsigned seed;
  int unsigned rng;
  int unsigned error_count;
  int unsigned max_cycles;
  int unsigned run_start;
  real         period_ns;
  int unsigned period_ps;
  int unsigned reset_low_cycles;
  int unsigned reset_fall_cycle;
  bit          awaiting_ready;
  int unsigned release_cycle;
  int unsigned first_ready_cycle;
  int unsigned first_accept_cycle;
  bit          first_accept_pending;
  int unsigned last_progress;

  // Host model
  logic [127:0] host_queue [$];
  bit           host_holding;
  logic [127:0] host_word;
  int unsigned  host_gap_pct;
  bit           gen_on;
  int unsigned  gen_rate_pct;
  int unsigned  gen_queue_min;
  int unsigned  gen_queue_max;
  logic [15:0]  gen_channel_mask;
  logic [7:0]   gen_die_mask;
  logic [15:0]  gen_tags [$];
  int unsigned  gen_main_tag_pct;
  int unsigned  cpl_ready_pct;
  bit           cpl_force_low;
  bit           cpl_on_offer;

  // Configuration read expectations, in send order and in accept order
  bit           cfg_send_auto  [$];
  logic [31:0]  cfg_send_value [$];
  logic [31:0]  cfg_send_mask  [$];
  logic [11:0]  cfg_wait_addr  [$];
  logic [31:0]  cfg_wait_value [$];
  logic [31:0]  cfg_wait_mask  [$];
  logic [31:0]  last_cfg_data;
  int unsigned  cfg_responses;

  // Register model
  logic [7:0]   age_limit_model;
  int unsigned  bad_count;
  int unsigned  drop_count [4];
  bit           bist_started;
  int unsigned  bist_start_cycle;
  bit           bist_done_seen;
  int unsigned  bist_done_cycle;
  bit           bist_fail_seen [25];
  int unsigned  bist_fail_cycle [25];

  // Reads by reorder tag
  bit           r_live     [4096];
  bit           r_issued   [4096];
  bit           r_done     [4096];
  logic [15:0]  r_key      [4096];
  logic [3:0]   r_channel  [4096];
  logic [2:0]   r_die      [4096];
  logic [23:0]  r_row      [4096];
  logic [3:0]   r_sectors  [4096];
  logic [2:0]   r_flags    [4096];
  logic [5:0]   r_slot     [4096];
  int unsigned  r_accept   [4096];
  int unsigned  r_issue    [4096];
  int unsigned  r_done_at  [4096];
  int unsigned  r_cpl_at   [4096];
  int unsigned  r_bypass   [4096];

  // Queues, dies, slots and lanes
  int unsigned  accept_count [16];
  int unsigned  head_count  [16];
  int unsigned  outstanding [16];
  int unsigned  die_pending [128][$];
  int unsigned  die_bypass  [128];
  int unsigned  die_done    [128];
  int unsigned  die_last_issue [128];
  int unsigned  head_wait   [16];
  int unsigned  early_reuse;
  bit           early_reuse_reported [16];
  int unsigned  intake_held;
  int unsigned  cfg_overlap;
  int unsigned  credit_excess;
  int unsigned  slot_count  [64];
  logic [15:0]  slot_key    [64];
  int unsigned  key_count   [65536];
  logic [5:0]   key_slot    [65536];
  bit           key_seen    [65536];
  int unsigned  bucket_keys [256];
  logic [34:0]  lane_expect [int];
  bit           lane_wait   [16];
  logic [10:0]  lane_wait_rtag [16];

  // Bank entries across a reset
  bit           entry_capture_due;
  bit           entry_hold [16];
  logic [63:0]  entry_held [16];

  // Host completion link
  bit           cpl_last_valid;
  bit           cpl_last_ready;
  logic [63:0]  cpl_last_data;

  // Statistics
  int unsigned  accepted;
  int unsigned  completed;
  int unsigned  issued;
  int unsigned  done_total;
  int unsigned  drop_total;
  int unsigned  max_bypass;
  int unsigned  done_at_last_accept;
  bit           window_on;
  int unsigned  window_accepts;
  int unsigned  window_completions;
  int unsigned  window_cycles;
  int unsigned  window_drain_idle;
  bit           log_accepts;
  int unsigned  accept_log [$];

  // Pin history of a channel under a burst check
  bit           burst_log_on;
  int unsigned  burst_channel;
  int unsigned  burst_log_start;
  bit           burst_prior_desc;
  bit           burst_prior_deep;
  bit           burst_desc [$];
  bit           burst_deep [$];
  bit           burst_sure [$];
  int unsigned  recent_dies [$];
  int unsigned  last_desc_cycle [16];
  bit           last_desc_seen [16];
  bit           latency_armed [16];
  int unsigned  latency_seen  [4][8];
  int unsigned  latency_trials;
  int unsigned  latency_min;
  int unsigned  latency_max;
  int unsigned  arrival_offset [33];
  bit           watch_key_on;
  logic [15:0]  watch_key;
  int unsigned  watch_accept_cycle;
  int unsigned  watch_accepts;

  // Exact choice inside a die
  bit           die_exact [128];
  logic [15:0]  lane_tag_model [8];
  bit           lane_tag_valid [8];
  int unsigned  lane_change_cycle [8];
  int unsigned  exact_checks;
  int unsigned  exact_skips;
  int unsigned  fresh_count;
  bit           last_desc_lane [16];
  bit           lane_log_on;
  int unsigned  lane_log [$];

  // Turn phase of each channel position, from the cycles of its descriptors
  logic [3:0]   turn_mask [4];
  bit           turn_reported [4];
  int unsigned  turn_last_cycle [4];
  int unsigned  turn_last_channel [4];

  // Stream phase whose bank writes meet the turn of each channel position
  int unsigned  turn_stream_phase [4];
  bit           turn_stream_known [4];

  // Descriptor gaps of watched channels
  bit           gap_watch [16];
  bit           gap_seen [16];
  bit           gap_armed [16];
  int unsigned  gap_last [16];
  int unsigned  gap_low_at [16];
  int unsigned  gap_die [16];
  int unsigned  gap_entry [16];
  int unsigned  gap_histogram [16][12];
  int unsigned  gap_checked [16];
  int unsigned  gap_longest [16];
  int unsigned  gap_over [16];
  int unsigned  desc_log [16][$];

  // Reads known to sit in their die's window
  bit           r_direct   [4096];
  bit           die_spilled [128];
  int unsigned  die_in_flight [128];
  int unsigned  die_done_at [128];

  // Turn of channel position 0, cycle modulo 4
  int unsigned  turn_zero;

  // Frame limit summed over its quiet checks
  int unsigned  frame_windows;
  int           frame_margin;
  string        frame_tightest;

  // Turns of a channel after its chan_ready rise
  bit           rise_log_on;
  int unsigned  rise_channel;
  int unsigned  rise_turn;
  int unsigned  rise_first;
  int unsigned  rise_at;
  bit           rise_own_rule;
  string        rise_signal;
  int unsigned  rise_start;
  bit           rise_desc [$];
  bit           rise_ready [$];
  bit           rise_lanes [$];
  bit           rise_own [$];
  bit           rise_eligible [$];
  int unsigned  rise_writes [$];
  int unsigned  rise_slip;
  int unsigned  rise_full;
  int unsigned  rise_full_eligible;
  int unsigned  rise_taken;
  int unsigned  rise_delayed;
  int unsigned  die_spill_cycle [128];
  int unsigned  ready_high_since [16];

  // Round robin between dies and done event waits
  int unsigned  die_pointer [16];
  logic [7:0]   rr_expect [16];
  int unsigned  rr_checks;
  int unsigned  done_wait [16];
  int unsigned  done_wait_max [16];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random32();
    return next_random(rng);
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance_pct(int unsigned pct);
    return (random32() % 100) < pct;
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 30) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned model_errors();
    int unsigned total;
    total = error_count;
    for (int c = 0; c < 16; c++) begin
      total = total + channel_errors[c];
    end
    for (int l = 0; l < 8; l++) begin
      total = total + lane_errors[l];
    end
    return total;
  endfunction

  function automatic int unsigned live_reads();
    int unsigned total;
    total = 0;
    for (int q = 0; q < 16; q++) begin
      total = total + outstanding[q];
    end
    return total;
  endfunction

  function automatic logic [127:0] read_packet(int unsigned queue, logic [15:0] key_tag,
                                               int unsigned channel, int unsigned die);
    logic [127:0] word;
    word           = {random32(), random32(), random32(), random32()};
    word[127:124]  = PKT_READ;
    word[123:120]  = queue[3:0];
    word[119:104]  = key_tag;
    word[103:100]  = channel[3:0];
    word[99:97]    = die[2:0];
    return word;
  endfunction

  function automatic logic [127:0] config_packet(logic [3:0] kind, logic [11:0] address,
                                                 logic [31:0] data);
    logic [127:0] word;
    word          = '0;
    word[127:124] = kind;
    word[43:32]   = address;
    word[31:0]    = data;
    return word;
  endfunction

  function automatic int unsigned pick_from_mask(logic [15:0] mask, int unsigned width);
    int unsigned index;
    if (mask == 0) begin
      return 0;
    end
    do begin
      index = random32() % width;
    end while (!mask[index]);
    return index;
  endfunction

  function automatic logic [127:0] generated_read();
    logic [15:0] key_tag;
    if (gen_main_tag_pct > 0 && chance_pct(gen_main_tag_pct)) begin
      key_tag = gen_tags[0];
    end else begin
      key_tag = gen_tags[random32() % gen_tags.size()];
    end
    return read_packet(pick(gen_queue_min, gen_queue_max), key_tag,
                       pick_from_mask(gen_channel_mask, 16),
                       pick_from_mask({8'h00, gen_die_mask}, 8));
  endfunction

  // Expected register value and the bits that are checked
  function automatic void expect_register(logic [11:0] address, output logic [31:0] value,
                                          output logic [31:0] mask);
    value = '0;
    mask  = '1;
    case (address)
      REG_ID: begin
        value = BLOCK_ID;
      end
      REG_AGE_LIMIT: begin
        value = {24'h0, age_limit_model};
      end
      REG_STATUS: begin
        value = {30'h0, mbist_mode, 1'b0};
        mask  = 32'hFFFF_FFFE;
      end
      REG_DROP_COUNT0, REG_DROP_COUNT0 + 12'd1, REG_DROP_COUNT0 + 12'd2, REG_DROP_COUNT0 + 12'd3: begin
        value = drop_count[address - REG_DROP_COUNT0];
      end
      REG_BAD_PACKETS: begin
        value = bad_count;
      end
      REG_BIST_STATUS, REG_BIST_FAIL: begin
        if (mbist_mode && bist_started) begin
          mask = '0;
        end
      end
      default: begin
        value = '0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard reset
  // ==========================================================================

  function automatic void flush_scoreboard();
    for (int t = 0; t < 4096; t++) begin
      r_live[t]   = 0;
      r_issued[t] = 0;
      r_done[t]   = 0;
    end
    for (int t = 0; t < 2048; t++) begin
      hold_rtag[t] = 0;
    end
    for (int q = 0; q < 16; q++) begin
      accept_count[q] = 0;
      head_wait[q]    = 0;
      head_count[q]   = 0;
      outstanding[q] = 0;
    end
    for (int d = 0; d < 128; d++) begin
      die_pending[d].delete();
      die_bypass[d]    = 0;
      die_spilled[d]   = 0;
      die_in_flight[d] = 0;
      die_done_at[d]   = 0;
    end
    for (int p = 0; p < 4; p++) begin
      turn_mask[p]     = 0;
      turn_reported[p] = 0;
    end
    for (int s = 0; s < 64; s++) begin
      slot_count[s] = 0;
    end
    for (int k = 0; k < 65536; k++) begin
      key_count[k] = 0;
      key_seen[k]  = 0;
    end
    for (int b = 0; b < 256; b++) begin
      bucket_keys[b] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      lane_wait[c]     = 0;
      latency_armed[c] = 0;
      die_pointer[c]   = 0;
      rr_expect[c]     = 0;
    end
    lane_expect.delete();
    for (int l = 0; l < 8; l++) begin
      lane_tag_valid[l] = 0;
    end
    for (int d = 0; d < 128; d++) begin
      die_exact[d] = 0;
    end
    host_queue.delete();
    host_holding = 0;
    cfg_send_auto.delete();
    cfg_send_value.delete();
    cfg_send_mask.delete();
    cfg_wait_addr.delete();
    cfg_wait_value.delete();
    cfg_wait_mask.delete();
    age_limit_model = AGE_LIMIT_RESET;
    bad_count       = 0;
    for (int p = 0; p < 4; p++) begin
      drop_count[p] = 0;
    end
    bist_started   = 0;
    bist_done_seen = 0;
    for (int m = 0; m < 25; m++) begin
      bist_fail_seen[m] = 0;
    end
    cpl_last_valid = 0;
  endfunction

  // ==========================================================================
  // Host model
  // ==========================================================================

  always @(negedge core_clk) begin
    if (!host_holding) begin
      if (host_queue.size() > 0) begin
        if (!chance_pct(host_gap_pct)) begin
          host_word    = host_queue.pop_front();
          host_holding = 1;
        end
      end else if (gen_on && rst_n && chance_pct(gen_rate_pct)) begin
        host_word    = generated_read();
        host_holding = 1;
      end
    end
    host_req_valid = host_holding;
    host_req_data  = host_holding ? host_word : {random32(), random32(), random32(), random32()};
    host_cpl_ready = !cpl_force_low && (!cpl_on_offer || host_cpl_valid) && chance_pct(cpl_ready_pct);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Reads are kept by entry {queue, count[7:0]}, so two reads that share a
  // reorder tag (one returned late, one accepted early) stay apart.
  function automatic int unsigned entry_of(int unsigned queue, int unsigned count);
    return queue * 256 + count % 256;
  endfunction

  function automatic int older_entry(int first, int second);
    if (first < 0) begin
      return second;
    end
    if (second < 0) begin
      return first;
    end
    return r_accept[first] <= r_accept[second] ? first : second;
  endfunction

  // Live read of this reorder tag that is not yet issued
  function automatic int unissued_entry(logic [10:0] rtag, int unsigned channel, logic [2:0] die);
    int found;
    int matching;
    found    = -1;
    matching = -1;
    for (int g = 0; g < 2; g++) begin
      int unsigned entry;
      entry = rtag[10:7] * 256 + g * 128 + rtag[6:0];
      if (r_live[entry] && !r_issued[entry]) begin
        found = older_entry(found, entry);
        if (r_channel[entry] == channel && r_die[entry] == die) begin
          matching = older_entry(matching, entry);
        end
      end
    end
    return matching >= 0 ? matching : found;
  endfunction

  // Choice inside a die from the scheduling rules, while the die is alone
  // on its channel and the lane slot registers have settled
  function automatic void check_choice(int unsigned channel, int unsigned die_index, int entry);
    int unsigned first_lane;
    int          expected;
    bit          settled;
    first_lane = (channel / 4) * 2;
    settled    = 1;
    for (int l = 0; l < 2; l++) begin
      if (cycle - lane_change_cycle[first_lane + l] < 12) begin
        settled = 0;
      end
    end
    if (!settled) begin
      exact_skips = exact_skips + 1;
      return;
    end
    exact_checks = exact_checks + 1;
    expected     = die_pending[die_index][0];
    if (die_bypass[die_index] < age_limit_model) begin
      for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
        if (i < die_pending[die_index].size()) begin
          for (int l = 0; l < 2; l++) begin
            if (lane_tag_valid[first_lane + l] &&
                lane_tag_model[first_lane + l] == r_key[die_pending[die_index][i]]) begin
              expected = die_pending[die_index][i];
            end
          end
        end
      end
    end
    if (entry != expected) begin
      fail($sformatf("channel %0d die %0d issued key 0x%04h (accepted in cycle %0d), the rules choose key 0x%04h (accepted in cycle %0d), %0d bypasses, AGE_LIMIT %0d",
                     channel, die_index % 8, r_key[entry], r_accept[entry], r_key[expected],
                     r_accept[expected], die_bypass[die_index], age_limit_model));
    end
  endfunction

  // Descriptor against its submitted read
  function automatic void check_descriptor(int unsigned channel, logic [67:0] descriptor);
    logic        lane_bit;
    logic [2:0]  die;
    logic [10:0] rtag;
    logic [5:0]  slot;
    logic [15:0] key_tag;
    int          entry;
    int unsigned die_index;
    int          position;
    int unsigned lane;

    lane_bit = descriptor[67];
    die      = descriptor[66:64];
    rtag     = descriptor[63:53];
    slot     = descriptor[52:47];
    key_tag  = descriptor[46:31];
    issued   = issued + 1;
    last_progress = cycle;

    entry = unissued_entry(rtag, channel, die);
    if (entry < 0) begin
      fail($sformatf("channel %0d descriptor with rtag 0x%03h matches no submitted read that is not yet issued",
                     channel, rtag));
      return;
    end
    if (r_channel[entry] != channel || r_die[entry] != die) begin
      fail($sformatf("rtag 0x%03h for channel %0d die %0d appeared on channel %0d die %0d",
                     rtag, r_channel[entry], r_die[entry], channel, die));
      return;
    end
    if (r_key[entry] != key_tag || r_row[entry] != descriptor[30:7] ||
        r_sectors[entry] != descriptor[6:3] || r_flags[entry] != descriptor[2:0]) begin
      fail($sformatf("rtag 0x%03h descriptor fields differ: key 0x%04h/0x%04h row 0x%06h/0x%06h sectors %0d/%0d flags %0d/%0d",
                     rtag, key_tag, r_key[entry], descriptor[30:7], r_row[entry],
                     descriptor[6:3], r_sectors[entry], descriptor[2:0], r_flags[entry]));
    end
    r_issued[entry] = 1;
    r_issue[entry]  = cycle;
    r_slot[entry]   = slot;

    // Lane request rule of the channel
    if (lane_wait[channel]) begin
      fail($sformatf("channel %0d issued rtag 0x%03h while the lane request of rtag 0x%03h was still waiting",
                     channel, rtag, lane_wait_rtag[channel]));
    end
    lane_wait[channel]      = 1;
    lane_wait_rtag[channel] = rtag;
    lane = (channel / 4) * 2 + lane_bit;
    if (lane_expect.exists(lane * 2048 + rtag)) begin
      fail($sformatf("rtag 0x%03h issued while an earlier lane request of that rtag is still expected", rtag));
    end
    lane_expect[lane * 2048 + rtag] = {channel[1:0], rtag[10:0], slot, key_tag};

    // One key per slot and one slot per key
    if (slot_count[slot] > 0 && slot_key[slot] != key_tag) begin
      fail($sformatf("slot %0d carries key 0x%04h (rtag 0x%03h) while reads of key 0x%04h hold it",
                     slot, key_tag, rtag, slot_key[slot]));
    end
    if (key_count[key_tag] > 0 && key_slot[key_tag] != slot && bucket_keys[bucket_of(key_tag)] < 5) begin
      fail($sformatf("key 0x%04h in flight in slot %0d and slot %0d at once (rtag 0x%03h)",
                     key_tag, key_slot[key_tag], slot, rtag));
    end
    slot_count[slot]   = slot_count[slot] + 1;
    slot_key[slot]     = key_tag;
    key_count[key_tag] = key_count[key_tag] + 1;
    key_slot[key_tag]  = slot;

    // Age order and the aging bound
    die_index = channel * 8 + die;
    position  = -1;
    for (int i = 0; i < die_pending[die_index].size(); i++) begin
      if (position < 0 && die_pending[die_index][i] == entry) begin
        position = i;
      end
    end
    r_bypass[entry] = die_bypass[die_index];
    last_desc_lane[channel] = lane_bit;

    // Round robin between the dies of the channel
    if (rr_expect[channel] != 0) begin
      int unsigned expected_die;
      expected_die = die_pointer[channel];
      while (!rr_expect[channel][expected_die]) begin
        expected_die = (expected_die + 1) % 8;
      end
      rr_checks = rr_checks + 1;
      if (die != expected_die) begin
        fail($sformatf("channel %0d issued die %0d, round robin from die %0d over dies 0x%02h gives die %0d",
                       channel, die, die_pointer[channel], rr_expect[channel], expected_die));
      end
      rr_expect[channel][die] = 0;
    end
    die_pointer[channel] = (die + 1) % 8;

    if (die_exact[die_index] && position >= 0) begin
      check_choice(channel, die_index, entry);
    end
    if (position < 0) begin
      fail($sformatf("rtag 0x%03h missing from the age list of channel %0d die %0d", rtag, channel, die));
    end else begin
      if (position == 0) begin
        die_bypass[die_index] = 0;
      end else begin
        die_bypass[die_index] = die_bypass[die_index] + 1;
        if (die_bypass[die_index] > age_limit_model) begin
          fail($sformatf("channel %0d die %0d issued %0d younger reads ahead of its oldest (AGE_LIMIT %0d)",
                         channel, die, die_bypass[die_index], age_limit_model));
        end
        if (die_bypass[die_index] > max_bypass) begin
          max_bypass = die_bypass[die_index];
        end
      end
      die_pending[die_index].delete(position);
    end
    die_last_issue[die_index] = cycle;
    die_in_flight[die_index]  = die_in_flight[die_index] + 1;
    if (die_pending[die_index].size() == 0) begin
      die_spilled[die_index] = 0;
    end
    for (int i = 0; i < die_pending[die_index].size(); i++) begin
      if (cycle - r_accept[die_pending[die_index][i]] < 16) begin
        arrival_offset[16 - (cycle - r_accept[die_pending[die_index][i]])] =
          arrival_offset[16 - (cycle - r_accept[die_pending[die_index][i]])] + 1;
      end
    end

    // Issue latency from the chan_ready rise
    if (latency_armed[channel]) begin
      int unsigned latency;
      latency_armed[channel] = 0;
      latency = cycle - rise_cycle[channel];
      if (latency_trials == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (latency_trials == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      latency_trials = latency_trials + 1;
      if (latency < 4 || latency > 7) begin
        fail($sformatf("channel %0d descriptor %0d cycles after chan_ready rose (limit 4 to 7)",
                       channel, latency));
      end else begin
        latency_seen[rise_cycle[channel] % 4][latency] = latency_seen[rise_cycle[channel] % 4][latency] + 1;
      end
    end
  endfunction

  // Lane request against its descriptor
  function automatic void check_lane_request(int unsigned lane, logic [34:0] request);
    logic [10:0] rtag;
    int unsigned channel;
    rtag    = request[32:22];
    channel = (lane / 2) * 4 + request[34:33];
    if (!lane_expect.exists(lane * 2048 + rtag)) begin
      if (lane_expect.exists((lane ^ 1) * 2048 + rtag)) begin
        fail($sformatf("lane request of rtag 0x%03h on lane %0d, its descriptor named lane %0d",
                       rtag, lane, lane ^ 1));
      end else begin
        fail($sformatf("lane %0d request with rtag 0x%03h matches no issued descriptor", lane, rtag));
      end
      return;
    end
    if (lane_expect[lane * 2048 + rtag] != request) begin
      fail($sformatf("lane %0d request of rtag 0x%03h is 0x%09h, descriptor gives 0x%09h",
                     lane, rtag, request, lane_expect[lane * 2048 + rtag]));
    end
    lane_expect.delete(lane * 2048 + rtag);
    lane_tag_model[lane]    = request[15:0];
    lane_tag_valid[lane]    = 1;
    lane_change_cycle[lane] = cycle;
    if (lane_log_on) begin
      lane_log.push_back(lane * 4 + request[34:33]);
    end
    if (lane_wait[channel] && lane_wait_rtag[channel] == rtag) begin
      lane_wait[channel] = 0;
    end
  endfunction

  // Done event accepted by the design
  function automatic void check_done(int unsigned channel, logic [51:0] event_word);
    logic [10:0] rtag;
    logic [2:0]  die;
    int          entry;
    rtag  = event_word[51:41];
    die   = event_word[34:32];
    entry = -1;
    last_progress = cycle;
    for (int g = 0; g < 2; g++) begin
      int unsigned candidate;
      candidate = rtag[10:7] * 256 + g * 128 + rtag[6:0];
      if (r_live[candidate] && r_issued[candidate] && !r_done[candidate] &&
          r_channel[candidate] == channel && r_die[candidate] == die) begin
        entry = older_entry(entry, candidate);
      end
    end
    if (entry >= 0) begin
      r_done[entry]    = 1;
      r_done_at[entry] = cycle;
      done_total       = done_total + 1;
      die_done[channel * 8 + die] = die_done[channel * 8 + die] + 1;
      die_done_at[channel * 8 + die] = cycle;
      if (die_in_flight[channel * 8 + die] > 0) begin
        die_in_flight[channel * 8 + die] = die_in_flight[channel * 8 + die] - 1;
      end
      slot_count[r_slot[entry]] = slot_count[r_slot[entry]] - 1;
      key_count[r_key[entry]]   = key_count[r_key[entry]] - 1;
    end else begin
      drop_total = drop_total + 1;
      if (drop_count[channel / 4] < 16'hFFFF) begin
        drop_count[channel / 4] = drop_count[channel / 4] + 1;
      end
    end
  endfunction

  // Completion word on the host link
  function automatic void check_completion(logic [63:0] word, ref bit config_response);
    logic [10:0] rtag;
    int unsigned queue;
    int unsigned entry;
    logic [10:0] expected;
    config_response = 0;
    last_progress   = cycle;
    case (word[63:62])
      CPL_READ: begin
        rtag     = word[61:51];
        queue    = rtag[10:7];
        entry    = entry_of(queue, head_count[queue]);
        expected = {queue[3:0], head_count[queue][6:0]};
        if (word[50:32] != 0) begin
          fail($sformatf("read completion 0x%016h has nonzero unlisted bits", word));
        end
        if (mbist_mode) begin
          fail("read completion in bist mode");
          return;
        end
        if (outstanding[queue] == 0 || !r_live[entry]) begin
          fail($sformatf("read completion for rtag 0x%03h, queue %0d has no read outstanding", rtag, queue));
          return;
        end
        if (rtag != expected) begin
          fail($sformatf("read completion for rtag 0x%03h, queue %0d expects rtag 0x%03h next",
                         rtag, queue, expected));
          return;
        end
        if (!r_done[entry]) begin
          fail($sformatf("completion of rtag 0x%03h before its done event was accepted", rtag));
        end else if (r_done_at[entry] >= cycle) begin
          fail($sformatf("completion of rtag 0x%03h in the cycle of its done event", rtag));
        end
        if (word[31:0] != read_result(rtag, r_row[entry])) begin
          fail($sformatf("completion of rtag 0x%03h returns 0x%08h, its done event gave 0x%08h",
                         rtag, word[31:0], read_result(rtag, r_row[entry])));
        end
        r_live[entry]      = 0;
        r_cpl_at[entry]    = cycle;
        head_wait[queue]   = 0;
        head_count[queue]  = (head_count[queue] + 1) % 256;
        outstanding[queue] = outstanding[queue] - 1;
        completed          = completed + 1;
        if (window_on) begin
          window_completions = window_completions + 1;
        end
      end
      CPL_CFG: begin
        config_response = 1;
        if (word[61:44] != 0) begin
          fail($sformatf("configuration response 0x%016h has nonzero unlisted bits", word));
        end
        if (cfg_wait_addr.size() == 0) begin
          fail($sformatf("configuration response 0x%016h without a configuration read", word));
          return;
        end
        if (word[43:32] != cfg_wait_addr[0]) begin
          fail($sformatf("configuration response for address 0x%03h, read was of 0x%03h",
                         word[43:32], cfg_wait_addr[0]));
        end else if ((word[31:0] & cfg_wait_mask[0]) != (cfg_wait_value[0] & cfg_wait_mask[0])) begin
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                         word[43:32], word[31:0], cfg_wait_value[0], cfg_wait_mask[0]));
        end
        last_cfg_data = word[31:0];
        cfg_responses = cfg_responses + 1;
        void'(cfg_wait_addr.pop_front());
        void'(cfg_wait_value.pop_front());
        void'(cfg_wait_mask.pop_front());
      end
      default: begin
        fail($sformatf("completion word 0x%016h of unknown kind", word));
      end
    endcase
  endfunction

  // Packet accepted by the design
  function automatic void accept_packet(logic [127:0] word, bit response_now);
    logic [3:0]  queue;
    logic [10:0] rtag;
    logic [15:0] key_tag;
    int unsigned entry;
    int unsigned die_index;
    logic [31:0] value;
    logic [31:0] mask;
    last_progress = cycle;
    if (first_accept_pending) begin
      first_accept_pending = 0;
      first_accept_cycle   = cycle;
    end
    case (word[127:124])
      PKT_READ: begin
        if (mbist_mode) begin
          if (bad_count < 16'hFFFF) begin
            bad_count = bad_count + 1;
          end
          return;
        end
        queue   = word[123:120];
        key_tag = word[119:104];
        rtag    = {queue, accept_count[queue][6:0]};
        entry   = entry_of(queue, accept_count[queue]);
        if (outstanding[queue] >= 128) begin
          early_reuse = early_reuse + 1;
          if (!early_reuse_reported[queue]) begin
            early_reuse_reported[queue] = 1;
            fail($sformatf("queue %0d accepted rtag 0x%03h while the completion of the earlier read with that reorder tag (accepted in cycle %0d, done event in cycle %0d) was not yet returned, 128 reads outstanding",
                           queue, rtag, r_accept[entry_of(queue, head_count[queue])],
                           r_done_at[entry_of(queue, head_count[queue])]));
          end
        end
        if (r_live[entry]) begin
          fail($sformatf("queue %0d accepted a read with 256 reads outstanding", queue));
          return;
        end
        r_live[entry]    = 1;
        r_issued[entry]  = 0;
        r_done[entry]    = 0;
        r_key[entry]     = key_tag;
        r_channel[entry] = word[103:100];
        r_die[entry]     = word[99:97];
        r_row[entry]     = word[96:73];
        r_sectors[entry] = word[72:69];
        r_flags[entry]   = word[68:66];
        r_accept[entry]  = cycle;
        accept_count[queue] = (accept_count[queue] + 1) % 256;
        outstanding[queue]  = outstanding[queue] + 1;
        die_index = word[103:100] * 8 + word[99:97];
        recent_dies.push_back(die_index);
        if (recent_dies.size() > 1 + intake_held) begin
          void'(recent_dies.pop_front());
        end

        // A read enters the window at once while the die has never used its
        // overflow list since it was last empty, so no refill can be ahead
        r_direct[entry] = die_pending[die_index].size() < WINDOW_DEPTH && !die_spilled[die_index];
        die_pending[die_index].push_back(entry);
        if (die_pending[die_index].size() > WINDOW_DEPTH) begin
          if (!die_spilled[die_index]) begin
            die_spill_cycle[die_index] = cycle;
          end
          die_spilled[die_index] = 1;
        end
        if (die_pending[die_index].size() > 17 + intake_held) begin
          credit_excess = credit_excess + 1;
          if (credit_excess == 1) begin
            fail($sformatf("channel %0d die %0d accepted read number %0d that is not yet issued, its region holds 16",
                           word[103:100], word[99:97], die_pending[die_index].size()));
          end
        end
        if (cycle - die_last_issue[die_index] <= 16) begin
          arrival_offset[16 + cycle - die_last_issue[die_index]] =
            arrival_offset[16 + cycle - die_last_issue[die_index]] + 1;
        end
        if (!key_seen[key_tag]) begin
          key_seen[key_tag] = 1;
          bucket_keys[bucket_of(key_tag)] = bucket_keys[bucket_of(key_tag)] + 1;
        end
        if (watch_key_on && key_tag == watch_key) begin
          watch_accept_cycle = cycle;
          watch_accepts      = watch_accepts + 1;
        end
        accepted            = accepted + 1;
        done_at_last_accept = done_total;
        if (window_on) begin
          window_accepts = window_accepts + 1;
        end
        if (log_accepts) begin
          accept_log.push_back(cycle);
        end
      end
      PKT_CFG_WRITE: begin
        if (word[43:32] == REG_AGE_LIMIT) begin
          age_limit_model = word[7:0];
        end
        if (word[43:32] == REG_CONTROL && word[0] && mbist_mode) begin
          bist_started     = 1;
          bist_start_cycle = cycle;
          bist_done_seen   = 0;
          for (int m = 0; m < 25; m++) begin
            bist_fail_seen[m] = 0;
          end
        end
      end
      PKT_CFG_READ: begin
        // The response of this edge may already be off the list
        if (int'(cfg_wait_addr.size()) - (response_now ? 1 : 0) > int'(intake_held)) begin
          cfg_overlap = cfg_overlap + 1;
          if (cfg_overlap == 1) begin
            fail($sformatf("configuration read of 0x%03h accepted while %0d earlier responses are outstanding",
                           word[43:32], cfg_wait_addr.size() - (response_now ? 1 : 0)));
          end
        end
        expect_register(word[43:32], value, mask);
        if (cfg_send_auto.size() > 0) begin
          if (!cfg_send_auto[0]) begin
            value = cfg_send_value[0];
            mask  = cfg_send_mask[0];
          end
          void'(cfg_send_auto.pop_front());
          void'(cfg_send_value.pop_front());
          void'(cfg_send_mask.pop_front());
        end
        cfg_wait_addr.push_back(word[43:32]);
        cfg_wait_value.push_back(value);
        cfg_wait_mask.push_back(mask);
      end
      default: begin
        if (bad_count < 16'hFFFF) begin
          bad_count = bad_count + 1;
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Issue timing
  // ==========================================================================

  // A selection is made in the channel's turn and its descriptor follows 3
  // cycles later, or 4 after a bank write, so the descriptors of a channel
  // position fall on at most two adjacent values of the cycle modulo 4. All
  // partitions leave reset together, so their positions share one turn.
  function automatic void check_turn(int unsigned channel);
    int unsigned position;
    logic [3:0]  seen;
    position = channel % 4;
    seen     = turn_mask[position] | (4'b0001 << (cycle % 4));
    if (!(seen inside {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100, 4'b1001})) begin
      if (!turn_reported[position]) begin
        turn_reported[position] = 1;
        fail($sformatf("partition %0d channel %0d descriptor in a cycle %0d modulo 4, while channel %0d descriptors since reset came in cycles %s modulo 4 (last on channel %0d in cycle %0d): an issue read waited two cycles or more behind bank writes",
                       channel / 4, channel, cycle % 4, position, mask_text(turn_mask[position]),
                       turn_last_channel[position], turn_last_cycle[position]));
      end
      return;
    end
    turn_mask[position]         = seen;
    turn_last_cycle[position]   = cycle;
    turn_last_channel[position] = channel;
    for (int other = 0; other < 4; other++) begin
      if (other != position && $countones(seen) == 2 && turn_mask[other] == seen && !turn_reported[position]) begin
        turn_reported[position] = 1;
        fail($sformatf("partition %0d channel %0d: channel positions %0d and %0d both have descriptors in cycles %s modulo 4, so they share a turn",
                       channel / 4, channel, other, position, mask_text(seen)));
      end
    end
  endfunction

  function automatic string mask_text(logic [3:0] mask);
    string text;
    text = "";
    for (int r = 0; r < 4; r++) begin
      if (mask[r]) begin
        text = {text, text.len() > 0 ? "," : "", $sformatf("%0d", r)};
      end
    end
    return {"{", text, "}"};
  endfunction

  // Gap limit while a channel holds an eligible read. The next turn comes 0
  // or 1 cycle after a descriptor, and its descriptor 3 or 4 cycles later.
  // The check needs chan_ready high at the pin from the cycle before the
  // descriptor on, so that the port register holds it high at that turn.
  localparam int unsigned GAP_LIMIT = 5;

  function automatic void watch_gaps(int unsigned channel, bit on);
    gap_watch[channel]   = on;
    gap_seen[channel]    = 0;
    gap_armed[channel]   = 0;
    gap_low_at[channel]  = cycle;
    gap_checked[channel] = 0;
    gap_longest[channel] = 0;
    gap_over[channel]    = 0;
    for (int g = 0; g < 12; g++) begin
      gap_histogram[channel][g] = 0;
    end
    desc_log[channel].delete();
  endfunction

  // A die that is idle and holds a read in its window, written long ago.
  // Idle counts from 4 cycles after the done event and written from 16
  // cycles after acceptance, beyond the intake hold and the 6 cycles to
  // the bank write.
  function automatic bit eligible_die(int unsigned channel, output int unsigned die,
                                      output int unsigned entry);
    for (int d = 0; d < 8; d++) begin
      int unsigned die_index;
      die_index = channel * 8 + d;
      if (die_in_flight[die_index] == 0 && cycle - die_done_at[die_index] >= 4) begin
        foreach (die_pending[die_index][i]) begin
          if (r_direct[die_pending[die_index][i]] && cycle - r_accept[die_pending[die_index][i]] >= 16) begin
            die   = d;
            entry = die_pending[die_index][i];
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void step_gaps();
    for (int c = 0; c < 16; c++) begin
      if (gap_watch[c]) begin
        if (!chan_ready[c] || lane_ready[(c / 4) * 2 +: 2] != 2'b11) begin
          gap_low_at[c] = cycle;
          gap_armed[c]  = 0;
        end
        if (chan_desc_valid[c]) begin
          int unsigned gap;
          if (gap_seen[c]) begin
            gap = cycle - gap_last[c];
            gap_histogram[c][gap < 11 ? gap : 11] = gap_histogram[c][gap < 11 ? gap : 11] + 1;
            if (gap_armed[c]) begin
              gap_checked[c] = gap_checked[c] + 1;
              if (gap > gap_longest[c]) begin
                gap_longest[c] = gap;
              end
            end
          end
          gap_seen[c] = 1;
          gap_last[c] = cycle;
          desc_log[c].push_back(cycle);
          gap_armed[c] = cycle - gap_low_at[c] >= 2 && eligible_die(c, gap_die[c], gap_entry[c]);
        end else if (gap_armed[c] && cycle - gap_last[c] > GAP_LIMIT) begin
          gap_armed[c]   = 0;
          gap_checked[c] = gap_checked[c] + 1;
          gap_over[c]    = gap_over[c] + 1;
          if (gap_over[c] == 1) begin
            fail($sformatf("partition %0d channel %0d: no descriptor for %0d cycles after the one in cycle %0d, while chan_ready was high and die %0d was idle with a read in its window accepted in cycle %0d (limit %0d cycles)",
                           c / 4, c, cycle - gap_last[c], gap_last[c], gap_die[c], r_accept[gap_entry[c]],
                           GAP_LIMIT));
          end
        end
      end
    end
  endfunction

  function automatic void print_gaps(string label, int unsigned channel);
    $write("%s: channel %0d descriptor gaps (cycles:count)", label, channel);
    for (int g = 1; g < 12; g++) begin
      if (gap_histogram[channel][g] > 0) begin
        $write(" %0d%s:%0d", g, g == 11 ? "+" : "", gap_histogram[channel][g]);
      end
    end
    $display(", %0d gaps checked against %0d cycles, longest checked %0d, %0d over the limit",
             gap_checked[channel], GAP_LIMIT, gap_longest[channel], gap_over[channel]);
  endfunction

  // Descriptors of a channel in cycles first to last
  function automatic int unsigned count_descriptors(int unsigned channel, int unsigned first,
                                                    int unsigned last);
    int unsigned count;
    count = 0;
    foreach (desc_log[channel][i]) begin
      if (desc_log[channel][i] >= first && desc_log[channel][i] <= last) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Burst acceptance
  // ==========================================================================

  // A burst into one channel is taken at three reads in every four cycles,
  // and at two while the channel issues (a credit in the last 16 cycles) and
  // one of its dies holds WINDOW_DEPTH reads. The pins show a credit as the
  // descriptor one cycle later, and the bench counts a read from its accept
  // to its descriptor, so its die counts never fall below the partition's.
  // Intake decides up to BURST_GUARD cycles away from the pins (packet to
  // admission and packets held), so a window is held to three reads when no
  // descriptor or no deep die comes within that margin. Every other window,
  // also one whose state the pins cannot tell, is held to two.
  localparam int BURST_GUARD = 8;

  function automatic void watch_burst(int unsigned channel);
    burst_log_on     = 1;
    burst_channel    = channel;
    burst_log_start  = cycle;
    burst_prior_desc = last_desc_seen[channel] && cycle - last_desc_cycle[channel] <= 16 + BURST_GUARD + 18;
    burst_prior_deep = 0;
    for (int d = 0; d < 8; d++) begin
      if (die_pending[channel * 8 + d].size() >= WINDOW_DEPTH) begin
        burst_prior_deep = 1;
      end
    end
    burst_desc.delete();
    burst_deep.delete();
    burst_sure.delete();
  endfunction

  function automatic void step_burst();
    bit          deep;
    bit          sure;
    int unsigned total;
    for (int c = 0; c < 16; c++) begin
      if (chan_desc_valid[c]) begin
        last_desc_cycle[c] = cycle;
        last_desc_seen[c]  = 1;
      end
    end
    if (burst_log_on) begin
      deep  = 0;
      sure  = 0;
      total = 0;
      for (int d = 0; d < 8; d++) begin
        int unsigned waiting;
        if (die_pending[burst_channel * 8 + d].size() >= WINDOW_DEPTH) begin
          deep = 1;
        end
        waiting = 0;
        foreach (recent_dies[i]) begin
          waiting = waiting + (recent_dies[i] == burst_channel * 8 + d);
        end
        if (die_pending[burst_channel * 8 + d].size() >= WINDOW_DEPTH + waiting + 1) begin
          sure = 1;
        end
        total = total + die_pending[burst_channel * 8 + d].size();
      end
      if (total >= 8 * (WINDOW_DEPTH - 1) + 1 + (1 + intake_held) + 1) begin
        sure = 1;
      end
      burst_desc.push_back(chan_desc_valid[burst_channel]);
      burst_deep.push_back(deep);
      burst_sure.push_back(sure);
    end
  endfunction

  // Descriptor or deep die of the logged channel in cycles first to last.
  // Cycles before the log take the state found at its start, and cycles
  // after it count as both.
  function automatic bit burst_seen(bit deep, int first, int last);
    int start;
    start = int'(burst_log_start);
    if (first < start && (deep ? burst_prior_deep : burst_prior_desc)) begin
      return 1;
    end
    if (last >= start + int'(burst_desc.size())) begin
      return 1;
    end
    for (int t = first < start ? start : first; t <= last; t++) begin
      if (deep ? burst_deep[t - start] : burst_desc[t - start]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int unsigned burst_need(int start);
    if (burst_seen(0, start - BURST_GUARD - 18, start + 3 + BURST_GUARD + 2) &&
        burst_seen(1, start - BURST_GUARD, start + 3 + BURST_GUARD)) begin
      return 2;
    end
    return 3;
  endfunction

  // Burst into one channel. With three_only set, every window of the burst
  // must be held to three reads.
  task automatic check_burst(string label, int unsigned channel, int unsigned count, bit three_only = 0);
    int          first;
    int          last;
    int          bound;
    int          placed;
    int unsigned need [$];
    bit          lazy [$];
    int unsigned windows [4];
    int unsigned fewest [4];
    int unsigned fewest_at [4];
    int unsigned index;

    // Pins logged past the last accept for the classification
    wait_cycles(BURST_GUARD + 6);
    burst_log_on = 0;
    if (accept_log.size() != count) begin
      fail($sformatf("%s logged %0d accepts of %0d reads", label, accept_log.size(), count));
      return;
    end
    first = int'(accept_log[0]);
    last  = int'(accept_log[count - 1]);
    for (int start = first; start <= first + 4 * int'(count); start++) begin
      need.push_back(burst_need(start));
    end

    // Fewest accepts in four consecutive cycles
    for (int k = 2; k <= 3; k++) begin
      windows[k]   = 0;
      fewest[k]    = 4;
      fewest_at[k] = 0;
    end
    index = 0;
    for (int start = first; start + 3 <= last; start++) begin
      int unsigned taken;
      int unsigned k;
      while (int'(accept_log[index]) < start) begin
        index = index + 1;
      end
      taken = 0;
      for (int i = index; i < count && int'(accept_log[i]) <= start + 3; i++) begin
        taken = taken + 1;
      end
      k          = need[start - first];
      windows[k] = windows[k] + 1;
      if (taken < fewest[k]) begin
        fewest[k]    = taken;
        fewest_at[k] = start;
      end
    end

    // Longest burst that these minimums allow, each read as late as they permit
    lazy.push_back(1);
    placed = 1;
    bound  = 1;
    while (placed < int'(count) && bound < need.size()) begin
      bit forced;
      forced = 0;
      for (int start = bound - 3 < 0 ? 0 : bound - 3; start <= bound; start++) begin
        int taken;
        taken = 0;
        for (int t = start; t < bound; t++) begin
          taken = taken + lazy[t];
        end
        if (taken + (start + 3 - bound) < int'(need[start])) begin
          forced = 1;
        end
      end
      lazy.push_back(forced);
      placed = placed + forced;
      bound  = bound + 1;
    end

    $display("%s: %0d reads into channel %0d accepted in cycles %0d to %0d, %0d cycles with %0d holes (window minimums allow %0d cycles); %0d windows held to three reads, fewest %0d; %0d held to two, fewest %0d",
             label, count, channel, first, last, last - first + 1, last - first + 1 - int'(count), bound,
             windows[3], windows[3] > 0 ? fewest[3] : 0, windows[2], windows[2] > 0 ? fewest[2] : 0);
    if (last - first + 1 > bound) begin
      fail($sformatf("%s: %0d reads into channel %0d took %0d cycles from first to last accept, the window minimums allow %0d",
                     label, count, channel, last - first + 1, bound));
    end
    if (windows[3] > 0 && fewest[3] < 3) begin
      fail($sformatf("%s: channel %0d burst took %0d reads in cycles %0d to %0d, the rule is three reads in every four cycles while the channel is not issuing or none of its dies holds %0d reads",
                     label, channel, fewest[3], fewest_at[3], fewest_at[3] + 3, WINDOW_DEPTH));
    end
    if (windows[2] > 0 && fewest[2] < 2) begin
      fail($sformatf("%s: channel %0d burst took %0d reads in cycles %0d to %0d, the rule is two reads in every four cycles while the channel issues from deep dies",
                     label, channel, fewest[2], fewest_at[2], fewest_at[2] + 3));
    end
    if (three_only && windows[2] > 0) begin
      fail($sformatf("%s: %0d windows of the burst into channel %0d were not held to three reads, so the three-in-four rate went unchecked there",
                     label, windows[2], channel));
    end
  endtask

  // Upper bound of the frame rule. While a channel issues (a credit in the
  // last 16 cycles) and one of its dies holds WINDOW_DEPTH reads, intake
  // admits at most two of its reads in a frame, and at most 1 + intake_held
  // accepted reads wait for admission. A descriptor reaches the pins 3
  // cycles after its issue read returns the credit, so a cycle counts as
  // issuing with a descriptor 3 to 12 cycles before it, which leaves 3
  // cycles for a credit that waits or crosses to the intake. A cycle counts
  // as deep when one die holds WINDOW_DEPTH reads besides those that may
  // wait at intake and one more, or when the channel's reads, less those
  // that may wait and one more, cannot all fit below WINDOW_DEPTH in its
  // eight dies. Windows of FRAME_SPAN cycles or more whose cycles, with two
  // more on either side, all count as both are held to the bound.
  localparam int unsigned FRAME_SPAN = 32;

  // Most writes that the frame rule lets into count consecutive cycles,
  // over the four places of the first cycle in its frame. A frame takes two
  // writes, and one only when it is cut to its first two cycles, since a
  // write in the turn leaves the next cycle free.
  function automatic int unsigned frame_writes(int unsigned count);
    int unsigned most;
    most = 0;
    for (int place = 0; place < 4; place++) begin
      int unsigned total;
      int unsigned first;
      int unsigned left;
      int unsigned covered;
      total = 0;
      first = place;
      left  = count;
      while (left > 0) begin
        covered = left < 4 - first ? left : 4 - first;
        if (first == 0 && covered == 2) begin
          total = total + 1;
        end else begin
          total = total + (covered < 2 ? covered : 2);
        end
        left  = left - covered;
        first = 0;
      end
      if (total > most) begin
        most = total;
      end
    end
    return most;
  endfunction

  function automatic void check_frame_limit(string label, int unsigned channel, bit quiet = 0);
    int          start;
    int          size;
    bit          ruled [$];
    int unsigned taken_sum [$];
    int unsigned index;
    int unsigned windows;
    int unsigned over;
    int          margin;
    int          tight_first;
    int          tight_last;
    int unsigned tight_taken;
    int unsigned tight_bound;

    start = int'(burst_log_start);
    size  = burst_desc.size();

    // Issuing and deep cycles, and accepts summed over the log
    index = 0;
    taken_sum.push_back(0);
    for (int t = 0; t < size; t++) begin
      bit          issuing;
      int unsigned taken;
      issuing = 0;
      for (int u = t < 12 ? 0 : t - 12; u <= t - 3; u++) begin
        issuing = issuing | burst_desc[u];
      end
      ruled.push_back(issuing && burst_sure[t]);
      taken = 0;
      while (index < accept_log.size() && int'(accept_log[index]) <= start + t) begin
        if (int'(accept_log[index]) == start + t) begin
          taken = taken + 1;
        end
        index = index + 1;
      end
      taken_sum.push_back(taken_sum[t] + taken);
    end

    // Every window held to the bound
    windows = 0;
    over    = 0;
    margin  = -1000;
    for (int first = 2; first + 2 < size; first++) begin
      bit clear;
      clear = ruled[first - 2] && ruled[first - 1] && ruled[first] && ruled[first + 1];
      for (int last = first; clear && last + 2 < size; last++) begin
        clear = clear && ruled[last + 2];
        if (clear && last - first + 1 >= int'(FRAME_SPAN)) begin
          int unsigned taken;
          int unsigned bound;
          taken   = taken_sum[last + 1] - taken_sum[first];
          bound   = frame_writes(last - first + 1) + 1 + intake_held;
          windows = windows + 1;
          if (taken > bound) begin
            over = over + 1;
          end
          if (int'(taken) - int'(bound) > margin) begin
            margin      = int'(taken) - int'(bound);
            tight_first = start + first;
            tight_last  = start + last;
            tight_taken = taken;
            tight_bound = bound;
          end
        end
      end
    end
    if (windows == 0) begin
      fail($sformatf("%s: no window of %0d cycles in which channel %0d surely issued from deep dies, so the frame limit went unchecked",
                     label, FRAME_SPAN, channel));
      return;
    end
    if (!quiet) begin
      $display("%s: %0d windows of %0d cycles or more held to two reads a frame, the tightest %0d reads in cycles %0d to %0d against a bound of %0d",
               label, windows, FRAME_SPAN, tight_taken, tight_first, tight_last, tight_bound);
    end
    frame_windows = frame_windows + windows;
    if (margin > frame_margin) begin
      frame_margin   = margin;
      frame_tightest = $sformatf("%0d reads in cycles %0d to %0d against a bound of %0d (%s)", tight_taken,
                                 tight_first, tight_last, tight_bound, label);
    end
    if (over > 0) begin
      fail($sformatf("%s: channel %0d took %0d reads in cycles %0d to %0d while it issued and a die held %0d reads or more, two a frame allow %0d (%0d windows over)",
                     label, channel, tight_taken, tight_first, tight_last, WINDOW_DEPTH, tight_bound, over));
    end
  endfunction

  // Upper bound of the free cycle after a turn write. While a channel's
  // chan_ready is high, a frame whose turn carries a write of the channel
  // leaves the next cycle free, so a frame takes three writes. Intake sees
  // chan_ready two cycles after the pin and admits a read one cycle after
  // its accept, so reads accepted from the cycle after the rise on are held
  // to the rule, with at most 1 + intake_held of them waiting at intake.
  // Windows of TURN_SPAN cycles or more are held to the bound.
  localparam int unsigned TURN_SPAN = 24;

  // Most writes in count consecutive cycles, over the four places of the
  // first cycle in its frame
  function automatic int unsigned turn_writes(int unsigned count);
    int unsigned most;
    most = 0;
    for (int place = 0; place < 4; place++) begin
      int unsigned total;
      total = count;
      for (int i = 1; i < int'(count); i++) begin
        if ((place + i) % 4 == 1) begin
          total = total - 1;
        end
      end
      if (total > most) begin
        most = total;
      end
    end
    return most;
  endfunction

  function automatic void check_turn_spacing(string label, int unsigned channel, int unsigned first,
                                             int unsigned last);
    int unsigned taken_sum [$];
    int unsigned index;
    int unsigned windows;
    int unsigned over;
    int          margin;
    int unsigned tight_first;
    int unsigned tight_last;
    int unsigned tight_taken;
    int unsigned tight_bound;

    // chan_ready high from the cycle before the first accept
    if (!chan_ready[channel] || ready_high_since[channel] + 1 > first) begin
      fail($sformatf("%s: chan_ready of channel %0d low since cycle %0d, so the free cycle after a turn write went unchecked from cycle %0d",
                     label, channel, ready_high_since[channel], first));
      return;
    end

    // Accepts summed over the cycles first to last
    index = 0;
    taken_sum.push_back(0);
    for (int t = int'(first); t <= int'(last); t++) begin
      int unsigned taken;
      taken = 0;
      while (index < accept_log.size() && int'(accept_log[index]) <= t) begin
        if (int'(accept_log[index]) == t) begin
          taken = taken + 1;
        end
        index = index + 1;
      end
      taken_sum.push_back(taken_sum[taken_sum.size() - 1] + taken);
    end

    windows = 0;
    over    = 0;
    margin  = -1000;
    for (int s = 0; s + int'(TURN_SPAN) <= int'(last) - int'(first) + 1; s++) begin
      for (int e = s + int'(TURN_SPAN) - 1; e <= int'(last) - int'(first); e++) begin
        int unsigned taken;
        int unsigned bound;
        taken   = taken_sum[e + 1] - taken_sum[s];
        bound   = turn_writes(e - s + 1) + 1 + intake_held;
        windows = windows + 1;
        if (taken > bound) begin
          over = over + 1;
        end
        if (int'(taken) - int'(bound) > margin) begin
          margin      = int'(taken) - int'(bound);
          tight_first = first + s;
          tight_last  = first + e;
          tight_taken = taken;
          tight_bound = bound;
        end
      end
    end
    if (windows == 0) begin
      fail($sformatf("%s: fewer than %0d cycles of channel %0d accepts with chan_ready high, so the free cycle after a turn write went unchecked",
                     label, TURN_SPAN, channel));
      return;
    end
    $display("%s: %0d windows of %0d cycles or more from cycle %0d held to three reads a frame, the tightest %0d reads in cycles %0d to %0d against a bound of %0d",
             label, windows, TURN_SPAN, first, tight_taken, tight_first, tight_last, tight_bound);
    if (over > 0) begin
      fail($sformatf("%s: channel %0d took %0d reads in cycles %0d to %0d with chan_ready high, a free cycle after each turn write allows %0d (%0d windows over)",
                     label, channel, tight_taken, tight_first, tight_last, tight_bound, over));
    end
  endfunction

  // A die of the rise channel that the selector can surely serve in a turn
  // in cycle t. The die is idle since 5 cycles, and its window is complete:
  // it has not used its overflow list, or not issued since. It holds a read
  // that entered the window directly and whose write has been launched
  // before t. A read accepted up to the rise is written 7 cycles after its
  // accept, or rise_slip cycles later where the trial lets intake hold one,
  // and a later one may wait at intake, so it counts from 16 cycles.
  function automatic bit rise_die_ready(int unsigned channel, int unsigned t);
    for (int d = 0; d < 8; d++) begin
      int unsigned die_index;
      die_index = channel * 8 + d;
      if (die_in_flight[die_index] == 0 && t >= die_done_at[die_index] + 5 &&
          !(die_spilled[die_index] && die_last_issue[die_index] >= die_spill_cycle[die_index])) begin
        foreach (die_pending[die_index][i]) begin
          int unsigned entry;
          entry = die_pending[die_index][i];
          if (r_direct[entry] &&
              t >= r_accept[entry] + (r_accept[entry] <= rise_at ? 8 + rise_slip : 16)) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void step_rise();
    bit others;
    if (!rise_log_on) begin
      return;
    end
    others = 1;
    for (int c = (rise_channel / 4) * 4; c < (rise_channel / 4) * 4 + 4; c++) begin
      if (c != rise_channel && (channel_work[c] != 0 || lane_wait[c])) begin
        others = 0;
      end
    end
    rise_desc.push_back(chan_desc_valid[rise_channel]);
    rise_ready.push_back(chan_ready[rise_channel]);
    rise_lanes.push_back(others && lane_ready[(rise_channel / 4) * 2 +: 2] == 2'b11);
    rise_own.push_back(others && !lane_wait[rise_channel]);
    rise_eligible.push_back(rise_die_ready(rise_channel, cycle));
  endfunction

  // Turns of the rise channel against the writes of the burst. Reads
  // accepted up to rise_at were admitted by rise_at + 1, while intake saw
  // rise_signal low, and the trial gives their write cycles in rise_writes.
  // Later reads are admitted from rise_at + 2 on and written from
  // rise_at + 8 on, so every write up to rise_at + 7 is known. A turn whose
  // two bank cycles both carry such writes is full and must be passed over.
  // Every other turn from the rise on must be taken while chan_ready was
  // high in the cycle before it, a die can surely be served and no lane
  // request of another channel of the partition can be in the way. The
  // partition's lanes must also be ready in the 8 cycles up to the turn.
  // With rise_own_rule set, the lanes are not looked at, and the channel's
  // own last lane request must instead be on the pins by the cycle after
  // the turn. A taken turn's descriptor follows 3 cycles after it, or 4
  // when a write takes the turn.
  function automatic void check_rise_turns(string label);
    int unsigned last;
    int unsigned full;
    int unsigned checked;
    bit          written [$];
    last    = rise_start + rise_desc.size() - 1;
    full    = 0;
    checked = 0;
    for (int unsigned t = rise_start; t <= rise_at + 8; t++) begin
      written.push_back(0);
    end
    if (rise_writes.size() == 0 || rise_writes[0] < rise_start || rise_writes[rise_writes.size() - 1] > rise_at + 7) begin
      fail($sformatf("%s: writes of the burst in cycles %0d to %0d, outside cycles %0d to %0d", label,
                     rise_writes.size() > 0 ? rise_writes[0] : 0,
                     rise_writes.size() > 0 ? rise_writes[rise_writes.size() - 1] : 0, rise_start, rise_at + 7));
      return;
    end
    foreach (rise_writes[k]) begin
      written[rise_writes[k] - rise_start] = 1;
    end

    for (int unsigned t = rise_at + 1; t + 4 <= last; t++) begin
      int unsigned i;
      bit          is_full;
      bit          early;
      bit          late;
      bit          lanes;
      i = t - rise_start;

      // Descriptors only 3 or 4 cycles after a turn
      if (rise_desc[i + 4] && (t + 1) % 4 != rise_turn && t % 4 != rise_turn) begin
        fail($sformatf("%s: channel %0d descriptor in cycle %0d, which is not 3 or 4 cycles after one of its turns (cycles 4n+%0d): its issue read waited for a second bank write",
                       label, rise_channel, t + 4, rise_turn));
      end
      if (t % 4 != rise_turn) begin
        continue;
      end
      is_full = t <= rise_at + 6 && written[i] && written[i + 1];
      early   = rise_desc[i + 3];
      late    = rise_desc[i + 4];
      lanes   = 1;
      if (rise_own_rule) begin
        lanes = rise_own[i + 1];
      end else begin
        for (int unsigned j = i < 8 ? 0 : i - 8; j <= i; j++) begin
          lanes = lanes && rise_lanes[j];
        end
      end

      if (is_full) begin
        full      = full + 1;
        rise_full = rise_full + 1;
        if (rise_eligible[i]) begin
          rise_full_eligible = rise_full_eligible + 1;
        end
        if (early || late) begin
          fail($sformatf("%s: channel %0d issued in its turn in cycle %0d (descriptor in cycle %0d), whose two bank cycles carry writes of reads admitted while intake saw %s low",
                         label, rise_channel, t, early ? t + 3 : t + 4, rise_signal));
        end
      end else if (rise_ready[i - 1] && lanes && rise_eligible[i]) begin
        checked    = checked + 1;
        rise_taken = rise_taken + 1;
        if (!early && !late) begin
          fail($sformatf("%s: channel %0d passed over its turn in cycle %0d, which is not full (%s rose in cycle %0d), while a die held a read in its window",
                         label, rise_channel, t, rise_signal, rise_at));
        end
      end

      // Up to rise_at + 7 the bank cycle of the turn is known
      if (t <= rise_at + 7 && early && written[i]) begin
        fail($sformatf("%s: channel %0d descriptor in cycle %0d, 3 cycles after its turn, whose bank cycle carries a write of the burst",
                       label, rise_channel, t + 3));
      end
      if (t <= rise_at + 7 && late && !written[i]) begin
        fail($sformatf("%s: channel %0d descriptor in cycle %0d, 4 cycles after its turn, whose bank cycle carries no write",
                       label, rise_channel, t + 4));
      end
      if (late) begin
        rise_delayed = rise_delayed + 1;
      end
    end
    $display("%s: %s rose in cycle %0d, %0d cycles after the burst began, channel %0d turn in cycles 4n+%0d; %0d full turns passed over, %0d other turns checked as taken",
             label, rise_signal, rise_at, rise_at - rise_first, rise_channel, rise_turn, full, checked);
  endfunction

  always @(negedge core_clk) begin
    bit response_now;
    #0.001;

    // Reset window
    if (!rst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      if (reset_low_cycles > 8) begin
        if (host_req_ready || host_cpl_valid || chan_desc_valid != 0 ||
            chan_done_ready != 0 || lane_req_valid != 0) begin
          fail($sformatf("port active in reset: host_req_ready %0b host_cpl_valid %0b chan_desc_valid 0x%04h chan_done_ready 0x%04h lane_req_valid 0x%02h",
                         host_req_ready, host_cpl_valid, chan_desc_valid, chan_done_ready, lane_req_valid));
        end
      end
      for (int p = 0; p < 4; p++) begin
        turn_mask[p]     = 0;
        turn_reported[p] = 0;
      end
      last_progress = cycle;
    end else begin
      if (reset_low_cycles > 0) begin
        reset_low_cycles     = 0;
        awaiting_ready       = 1;
        release_cycle        = cycle;
        first_accept_pending = 1;
      end
      if (awaiting_ready) begin
        if (host_req_ready) begin
          awaiting_ready    = 0;
          first_ready_cycle = cycle;
        end else if (cycle - release_cycle > 24) begin
          fail("host_req_ready still low 24 cycles after reset release");
          awaiting_ready = 0;
        end
      end

      // Bist mode keeps the channels quiet
      if (mbist_mode && (chan_desc_valid != 0 || lane_req_valid != 0)) begin
        fail("descriptor or lane request in bist mode");
      end

      // Descriptors, then lane requests
      if (!mbist_mode) begin
        for (int c = 0; c < 16; c++) begin
          if (chan_desc_valid[c]) begin
            check_descriptor(c, chan_desc_data[c*DESC_BITS +: DESC_BITS]);
            check_turn(c);
          end
        end
        for (int l = 0; l < 8; l++) begin
          if (lane_req_valid[l]) begin
            check_lane_request(l, lane_req_data[l*LANE_REQ_BITS +: LANE_REQ_BITS]);
          end
        end
      end

      // Done events
      for (int c = 0; c < 16; c++) begin
        if (chan_done_valid[c] && chan_done_ready[c]) begin
          check_done(c, chan_done_data[c*DONE_BITS +: DONE_BITS]);
        end
        if (chan_done_valid[c] && !chan_done_ready[c]) begin
          done_wait[c] = done_wait[c] + 1;
          if (done_wait[c] > done_wait_max[c]) begin
            done_wait_max[c] = done_wait[c];
          end
        end else begin
          done_wait[c] = 0;
        end
      end

      step_gaps();
      step_burst();
      step_rise();
      for (int c = 0; c < 16; c++) begin
        if (!chan_ready[c]) begin
          ready_high_since[c] = cycle + 1;
        end
      end

      // Completion link, held stable until it transfers
      if (cpl_last_valid && !cpl_last_ready && (!host_cpl_valid || host_cpl_data != cpl_last_data)) begin
        fail($sformatf("host_cpl word 0x%016h withdrawn or changed before it transferred", cpl_last_data));
      end
      response_now = 0;
      if (host_cpl_valid && host_cpl_ready) begin
        check_completion(host_cpl_data, response_now);
      end
      cpl_last_valid = host_cpl_valid;
      cpl_last_ready = host_cpl_ready;
      cpl_last_data  = host_cpl_data;

      // Request link
      if (host_req_valid && host_req_ready) begin
        accept_packet(host_req_data, response_now);
        host_holding = 0;
      end

      // Memory BIST outputs
      if (mbist_done && !bist_done_seen) begin
        if (!mbist_mode || !bist_started) begin
          fail("mbist_done high without a march");
        end
        bist_done_seen  = 1;
        bist_done_cycle = cycle;
      end
      if (mbist_mode && bist_started) begin
        for (int m = 0; m < 25; m++) begin
          if (mbist_fail[m] && !bist_fail_seen[m]) begin
            bist_fail_seen[m]  = 1;
            bist_fail_cycle[m] = cycle;
          end
        end
      end
      if (!mbist_mode && mbist_fail != 0) begin
        fail($sformatf("mbist_fail 0x%07h in func mode", mbist_fail));
      end
    end

    // Bank entries held from reset cycle 4 to the first descriptor
    if (entry_capture_due && cycle >= reset_fall_cycle + 4) begin
      entry_capture_due = 0;
      for (int c = 0; c < 16; c++) begin
        entry_hold[c] = 1;
        entry_held[c] = chan_desc_data[c*DESC_BITS +: ENTRY_BITS];
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (entry_hold[c] && (chan_desc_valid[c] || (rst_n && mbist_mode))) begin
          entry_hold[c] = 0;
        end else if (entry_hold[c] && chan_desc_data[c*DESC_BITS +: ENTRY_BITS] != entry_held[c]) begin
          fail($sformatf("channel %0d descriptor entry changed from 0x%016h to 0x%016h %0d cycles after rst_n fell, with no descriptor since",
                         c, entry_held[c], chan_desc_data[c*DESC_BITS +: ENTRY_BITS], cycle - reset_fall_cycle));
          entry_hold[c] = 0;
        end
      end
    end

    // A done head is returnable and must not wait for ever
    for (int q = 0; q < 16; q++) begin
      int unsigned head;
      head = entry_of(q, head_count[q]);
      if (rst_n && outstanding[q] > 0 && r_done[head] && host_cpl_ready) begin
        head_wait[q] = head_wait[q] + 1;
        if (head_wait[q] == 200) begin
          fail($sformatf("queue %0d head rtag 0x%03h, done event accepted in cycle %0d, not returned in 200 cycles of host_cpl_ready high",
                         q, {4'(q), head_count[q][6:0]}, r_done_at[head]));
        end
      end else if (!(outstanding[q] > 0 && r_done[head])) begin
        head_wait[q] = 0;
      end
    end

    // Steady window and watchdogs
    if (window_on) begin
      bit returnable;
      window_cycles = window_cycles + 1;
      returnable    = 0;
      for (int q = 0; q < 16; q++) begin
        if (head_wait[q] > 16) begin
          returnable = 1;
        end
      end
      if (returnable && !host_cpl_valid) begin
        window_drain_idle = window_drain_idle + 1;
      end
    end
    if (cycle - last_progress > 4000 && (live_reads() > 0 || host_holding || cfg_wait_addr.size() > 0)) begin
      fail("no transfer on any port for 4000 cycles with work outstanding");
      finish_run();
    end
    if (cycle - run_start > max_cycles) begin
      fail($sformatf("watchdog: test exceeds %0d cycles", max_cycles));
      finish_run();
    end
    if (error_count > 30) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    core_clk  = 0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1;
      #((period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  // The count changes 1 ps after each rising edge, away from every sample point
  always @(posedge core_clk) begin
    #0.001;
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic tick();
    @(posedge core_clk);
    #0.002;
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic wait_phase(int unsigned phase);
    while (cycle % 4 != phase) begin
      tick();
    end
  endtask

  task automatic finish_run();
    int unsigned total;
    total = model_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  task automatic send(logic [127:0] word);
    host_queue.push_back(word);
  endtask

  task automatic send_read(int unsigned queue, logic [15:0] key_tag, int unsigned channel, int unsigned die);
    send(read_packet(queue, key_tag, channel, die));
  endtask

  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    send(config_packet(PKT_CFG_WRITE, address, data));
  endtask

  task automatic cfg_read(logic [11:0] address);
    cfg_send_auto.push_back(1);
    cfg_send_value.push_back('0);
    cfg_send_mask.push_back('0);
    send(config_packet(PKT_CFG_READ, address, '0));
  endtask

  task automatic cfg_read_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    cfg_send_auto.push_back(0);
    cfg_send_value.push_back(value);
    cfg_send_mask.push_back(mask);
    send(config_packet(PKT_CFG_READ, address, '0));
  endtask

  task automatic wait_host_empty();
    int unsigned start;
    start = cycle;
    while (host_queue.size() > 0 || host_holding) begin
      tick();
      if (cycle - start > 20000) begin
        fail("host packets not accepted within 20000 cycles");
        finish_run();
      end
    end
  endtask

  function automatic bit all_quiet();
    if (host_queue.size() > 0 || host_holding || live_reads() > 0 ||
        cfg_wait_addr.size() > 0 || lane_expect.size() > 0) begin
      return 0;
    end
    for (int c = 0; c < 16; c++) begin
      if (channel_work[c] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(int unsigned limit = 20000);
    int unsigned start;
    start = cycle;
    while (!all_quiet()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d reads outstanding, %0d lane requests expected, host %0d queued",
                       limit, live_reads(), lane_expect.size(), host_queue.size()));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // Reset pulse of the minimum length, asserted and released off the clock edge
  task automatic reset_pulse(bit bist, bit first_access, bit at_once = 0);
    int unsigned offset_ps;
    offset_ps = pick(10, 500);
    if (!at_once) begin
      @(posedge core_clk);
    end
    #(offset_ps / 1000.0);
    rst_n      = 0;
    mbist_mode = bist;

    reset_fall_cycle  = cycle;
    entry_capture_due = 1;
    for (int c = 0; c < 16; c++) begin
      entry_hold[c] = 0;
    end
    flush_scoreboard();
    repeat (12) begin
      @(posedge core_clk);
    end
    if (first_access) begin
      send_read(pick(0, 14), 16'h5A5A, pick(0, 15), pick(0, 7));
    end
    repeat (4) begin
      @(posedge core_clk);
    end
    #(offset_ps / 1000.0);
    rst_n = 1;
  endtask

  task automatic wait_ready_after_reset();
    int unsigned start;
    start = cycle;
    while (!host_req_ready) begin
      tick();
      if (cycle - start > 30) begin
        fail("host_req_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic check_first_access();
    int unsigned start;
    start = cycle;
    while (first_accept_pending) begin
      tick();
      if (cycle - start > 40) begin
        fail("packet offered since reset was not accepted");
        finish_run();
      end
    end
    if (first_accept_cycle != first_ready_cycle) begin
      fail($sformatf("first packet accepted in cycle %0d, host_req_ready first high in cycle %0d",
                     first_accept_cycle, first_ready_cycle));
    end
  endtask

  // Knobs of an unhurried system
  task automatic default_knobs();
    chan_latency_min   = 8;
    chan_latency_max   = 40;
    chan_room_min      = 4;
    chan_room_max      = 8;
    chan_start_pct     = 100;
    chan_done_gap_pct  = 0;
    chan_bogus_permil  = 0;
    chan_keep_on_reset = 0;
    chan_ready_lag     = 0;
    lane_room_min      = 4;
    lane_room_max      = 8;
    lane_take_pct      = 100;
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c]  = 0;
      chan_bogus_once[c] = 0;
    end
    for (int l = 0; l < 8; l++) begin
      lane_force_low[l] = 0;
    end
    host_gap_pct     = 0;
    cpl_ready_pct    = 100;
    cpl_force_low    = 0;
    cpl_on_offer     = 0;
    gen_on           = 0;
    gen_rate_pct     = 100;
    gen_queue_min    = 0;
    gen_queue_max    = 15;
    gen_channel_mask = 16'hFFFF;
    gen_die_mask     = 8'hFF;
    gen_main_tag_pct = 0;
    gen_tags.delete();
    for (int i = 0; i < 24; i++) begin
      gen_tags.push_back(16'(random32()));
    end
  endtask

  task automatic set_tags(int unsigned count);
    gen_tags.delete();
    for (int i = 0; i < count; i++) begin
      gen_tags.push_back(16'(random32()));
    end
  endtask

  // Raise chan_ready on a channel holding one read and count pin to pin cycles
  task automatic latency_trial(int unsigned channel, int unsigned phase);
    int unsigned start;
    wait_quiet();
    chan_force_low[channel] = 1;
    wait_cycles(4);
    send_read(pick(0, 14), gen_tags[random32() % gen_tags.size()], channel, pick(0, 7));
    wait_host_empty();
    wait_cycles(24);
    wait_phase(phase);
    latency_armed[channel]  = 1;
    chan_force_low[channel] = 0;
    start = cycle;
    while (latency_armed[channel]) begin
      tick();
      if (cycle - start > 40) begin
        fail($sformatf("channel %0d: no descriptor 40 cycles after chan_ready rose", channel));
        latency_armed[channel] = 0;
      end
    end
  endtask

  task automatic print_latency();
    for (int p = 0; p < 4; p++) begin
      $display("issue latency, chan_ready rise in cycle 4n+%0d: 4:%0d 5:%0d 6:%0d 7:%0d", p,
               latency_seen[p][4], latency_seen[p][5], latency_seen[p][6], latency_seen[p][7]);
    end
    $display("issue latency summary: %0d trials, min %0d, max %0d cycles", latency_trials, latency_min,
             latency_max);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload and reads per thousand cycles
  task automatic run_workload();
    int unsigned figure;
    int unsigned reloads;
    int unsigned requests;
    max_cycles = 40000;
    set_tags(24);
    gen_on = 1;
    wait_cycles(1500);
    window_accepts     = 0;
    window_completions = 0;
    window_cycles      = 0;
    window_drain_idle  = 0;
    window_on          = 1;
    wait_cycles(10000);
    window_on = 0;
    gen_on    = 0;
    wait_quiet();
    figure = (window_completions * 1000 + window_cycles / 2) / window_cycles;
    reloads  = 0;
    requests = 0;
    for (int l = 0; l < 8; l++) begin
      reloads  = reloads + lane_reloads[l];
      requests = requests + lane_requests[l];
    end
    $display("workload: %0d completions and %0d accepts in %0d cycles, %0d lane requests, %0d key reloads, max bypass %0d",
             window_completions, window_accepts, window_cycles, requests, reloads, max_bypass);
    $display("workload: host_cpl_valid low in %0d window cycles while a queue head had been done for more than 16 cycles",
             window_drain_idle);
    $display("FIGURE reads_per_kcycle %0d", figure);
  endtask

  // R1 and R7, single reads and chan_ready rises at each rotation phase
  task automatic run_phases();
    int unsigned channel;
    bit          phase_seen [4];
    int unsigned tries;
    max_cycles = 60000;
    set_tags(8);

    // R7 on every channel
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 4; p++) begin
        latency_trial(c, p);
      end
    end
    wait_quiet();
    print_latency();
    for (int p = 0; p < 4; p++) begin
      if (latency_seen[p][4] + latency_seen[p][5] + latency_seen[p][6] + latency_seen[p][7] == 0) begin
        fail($sformatf("no latency measured for rise phase %0d", p));
      end
    end

    // R1 on idle channels
    for (int k = 0; k < 4; k++) begin
      channel = k * 5 % 16;
      for (int p = 0; p < 4; p++) begin
        wait_phase(p);
        send_read(pick(0, 14), gen_tags[0], channel, p * 2);
        wait_cycles(3);
      end
      wait_quiet();
    end

    // R1 on busy channels, die 0 idle, other dies issuing
    watch_key    = 16'hC0DE;
    watch_key_on = 1;
    for (int k = 0; k < 4; k++) begin
      channel          = 3 + k * 4;
      gen_channel_mask = 16'h1 << channel;
      gen_die_mask     = 8'hFE;
      gen_rate_pct     = 30;
      gen_on           = 1;
      for (int p = 0; p < 4; p++) begin
        phase_seen[p] = 0;
      end
      tries = 0;
      while (!(phase_seen[0] && phase_seen[1] && phase_seen[2] && phase_seen[3]) && tries < 64) begin
        int unsigned count_before;
        tries  = tries + 1;
        count_before = watch_accepts;
        wait_phase(tries % 4);
        send_read(pick(0, 14), watch_key, channel, 0);
        while (watch_accepts == count_before) begin
          tick();
        end
        phase_seen[watch_accept_cycle % 4] = 1;
        wait_cycles(20 + pick(0, 7));
      end
      if (!(phase_seen[0] && phase_seen[1] && phase_seen[2] && phase_seen[3])) begin
        fail($sformatf("channel %0d: single reads did not arrive at all four phases", channel));
      end
      gen_on = 0;
      wait_quiet();
    end
    watch_key_on = 0;
  endtask

  // R2, full die region and R3
  task automatic run_window();
    int unsigned channel;
    int unsigned die;
    int unsigned count_before;
    int unsigned delay;
    max_cycles = 60000;
    set_tags(4);
    chan_latency_min = 10;
    chan_latency_max = 14;

    // R2, die holding 9 to 16 reads with arrivals around each issue
    for (int it = 0; it < 16; it++) begin
      if (it == 0) begin
        cfg_write(REG_AGE_LIMIT, 0);
      end
      if (it == 8) begin
        cfg_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);
      end
      channel = (it * 7 + 3) % 16;
      die     = (it * 3 + 5) % 8;
      wait_quiet();
      chan_force_low[channel] = 1;
      for (int k = 0; k < 9 + it % 8; k++) begin
        send_read(pick(0, 14), gen_tags[k % 2], channel, die);
      end
      wait_host_empty();
      wait_cycles(20);
      chan_force_low[channel] = 0;
      for (int j = 0; j < 4; j++) begin
        count_before = die_done[channel * 8 + die];
        while (die_done[channel * 8 + die] == count_before) begin
          tick();
        end
        delay = (it * 4 + j) % 16;
        wait_cycles(delay);
        send_read(pick(0, 14), gen_tags[j % 3], channel, die);
      end
      wait_quiet();
    end
    $write("R2 reads accepted k cycles after a descriptor of their die (k:count):");
    for (int k = 0; k < 33; k++) begin
      $write(" %0d:%0d", k - 16, arrival_offset[k]);
    end
    $display("");

    // Full die region, 16 credits
    for (int it = 0; it < 2; it++) begin
      channel = 6 + it * 5;
      die     = 2 + it;
      wait_quiet();
      chan_force_low[channel] = 1;
      count_before = accepted;
      for (int k = 0; k < 20; k++) begin
        send_read(pick(0, 14), gen_tags[k % 3], channel, die);
      end
      wait_cycles(80);
      $display("full region: channel %0d die %0d took %0d reads with chan_ready low",
               channel, die, accepted - count_before);
      if (accepted - count_before < 16 || accepted - count_before > 16 + intake_held) begin
        fail($sformatf("channel %0d die %0d took %0d reads with chan_ready low, its region holds 16",
                       channel, die, accepted - count_before));
      end
      if (!host_holding) begin
        fail("intake did not stall on a die without credit");
      end
      chan_force_low[channel] = 0;
      wait_quiet();
    end

    // R3, 128 descriptors to one channel while it issues
    chan_latency_min = 3;
    chan_latency_max = 6;
    channel = 9;
    send_read(0, gen_tags[0], 0, 0);
    send_read(1, gen_tags[1], 1, 0);
    wait_quiet();
    watch_gaps(channel, 1);
    watch_burst(channel);
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 128; k++) begin
      send_read(k % 15, gen_tags[k % 2], channel, k % 8);
    end
    wait_host_empty();
    log_accepts = 0;
    check_burst("R3 burst", channel, 128);
    check_turn_spacing("R3 burst", channel, accept_log[0], accept_log[127]);
    wait_quiet();
    print_gaps("R3 burst", channel);
    if (gap_checked[channel] < 16) begin
      fail($sformatf("R3 burst: only %0d descriptor gaps of channel %0d checked", gap_checked[channel], channel));
    end
    watch_gaps(channel, 0);

    // Burst into a channel held off with chan_ready low, whose dies fill
    // past the window without issuing
    channel = 5;
    wait_quiet();
    chan_force_low[channel] = 1;
    wait_cycles(24);
    watch_burst(channel);
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 48; k++) begin
      send_read(k % 15, gen_tags[k % 2], channel, k % 8);
    end
    wait_host_empty();
    log_accepts = 0;
    check_burst("held burst", channel, 48, 1);
    chan_force_low[channel] = 0;
    wait_quiet();

    channel = 9;
    for (int p = 0; p < 4; p++) begin
      latency_trial(channel, p);
    end
    wait_quiet();
    print_latency();

    // Full overflow list with its refill held back by bank writes. The other
    // dies of the channel are kept busy, so their reads only write the bank,
    // and the die's next read arrives while its refill still waits.
    chan_latency_min = 10;
    chan_latency_max = 14;
    for (int c = 0; c < 16; c++) begin
      int unsigned base;
      int unsigned others [7];
      die = (c + 1) % 8;
      for (int k = 0; k < 7; k++) begin
        others[k] = (die + 1 + k) % 8;
      end
      wait_quiet();

      // Other dies busy with done events held in the channel
      base = accept_count[13];
      for (int k = 0; k < 7; k++) begin
        hold_rtag[{4'd13, 7'(base + k)}] = 1;
        send_read(13, gen_tags[0], c, others[k]);
      end
      wait_host_empty();
      wait_cycles(40);

      // Sixteen reads fill the window and the overflow list
      chan_force_low[c] = 1;
      for (int k = 0; k < 16; k++) begin
        send_read(pick(0, 12), gen_tags[k % 2], c, die);
      end
      wait_host_empty();
      wait_cycles(20);

      // Writes to the bank in every cycle but one, which takes the issue read
      count_before = accepted;
      for (int k = 0; k < 20; k++) begin
        send_read(pick(0, 12), gen_tags[0], c, others[k % 7]);
      end
      cfg_write(REG_AGE_LIMIT, age_limit_model);
      for (int k = 0; k < 12; k++) begin
        send_read(pick(0, 12), gen_tags[0], c, others[k % 7]);
      end
      send_read(pick(0, 12), gen_tags[1], c, die);
      for (int k = 0; k < 10; k++) begin
        send_read(pick(0, 12), gen_tags[0], c, others[k % 7]);
      end
      while (accepted - count_before < 10) begin
        tick();
      end
      chan_force_low[c] = 0;
      wait_host_empty();
      wait_cycles(40);
      for (int k = 0; k < 7; k++) begin
        hold_rtag[{4'd13, 7'(base + k)}] = 0;
      end
      wait_quiet();
    end
  endtask

  // Longest gap between descriptors of a channel in cycles first to last
  function automatic int unsigned longest_gap(int unsigned channel, int unsigned first,
                                              int unsigned last);
    int unsigned longest;
    int unsigned previous;
    longest  = 0;
    previous = first;
    foreach (desc_log[channel][i]) begin
      if (desc_log[channel][i] >= first && desc_log[channel][i] <= last) begin
        if (desc_log[channel][i] - previous > longest) begin
          longest = desc_log[channel][i] - previous;
        end
        previous = desc_log[channel][i];
      end
    end
    if (last - previous > longest) begin
      longest = last - previous;
    end
    return longest;
  endfunction

  // Stream of bank writes into one channel while it issues
  task automatic run_bank_stream();
    int unsigned channel;
    int unsigned rise;
    int unsigned first;
    int unsigned last;
    int unsigned steady;
    int unsigned expected;
    max_cycles = 8000;
    set_tags(2);
    chan_latency_min = 1;
    chan_latency_max = 2;
    channel = 14;

    // Slot map warmed, so no read of the stream costs a miss bubble
    send_read(0, gen_tags[0], 0, 0);
    send_read(1, gen_tags[1], 1, 0);
    wait_quiet();

    for (int offset = 0; offset < 4; offset++) begin
      // Five reads on each die wait behind chan_ready low
      watch_gaps(channel, 1);
      chan_force_low[channel] = 1;
      for (int k = 0; k < 5; k++) begin
        for (int d = 0; d < 8; d++) begin
          send_read((k * 8 + d) % 15, gen_tags[d % 2], channel, d);
        end
      end
      wait_host_empty();
      wait_cycles(20);

      // chan_ready rises in each phase in turn, with the stream behind it
      wait_phase(offset);
      chan_force_low[channel] = 0;
      rise = cycle;
      watch_burst(channel);
      accept_log.delete();
      log_accepts = 1;
      for (int k = 0; k < 60; k++) begin
        send_read((k + 3) % 15, gen_tags[k % 2], channel, k % 8);
      end
      wait_host_empty();
      log_accepts = 0;
      wait_quiet();

      check_burst($sformatf("bank stream %0d", offset), channel, 60);
      check_turn_spacing($sformatf("bank stream %0d", offset), channel, rise + 1, accept_log[59]);
      if (gap_low_at[channel] > rise) begin
        fail($sformatf("bank stream %0d: chan_ready of channel %0d fell in cycle %0d", offset, channel,
                       gap_low_at[channel]));
      end
      if (accept_log.size() == 60) begin
        first    = accept_log[0];
        last     = accept_log[59];
        steady   = count_descriptors(channel, first + 16, last);
        expected = (last - first - 15) / 4;
        $display("bank stream %0d: chan_ready rose in cycle %0d, first descriptor %0d cycles later, longest gap %0d cycles while the stream ran, %0d descriptors in the %0d cycles from cycle %0d",
                 offset, rise, desc_log[channel].size() > 0 ? desc_log[channel][0] - rise : 0,
                 longest_gap(channel, desc_log[channel].size() > 0 ? desc_log[channel][0] : rise, last),
                 steady, last - first - 15, first + 16);
        if (steady + 1 < expected) begin
          fail($sformatf("bank stream %0d: channel %0d had %0d descriptors in the %0d cycles from cycle %0d while its bank took the stream, a turn every 4 cycles gives %0d",
                         offset, channel, steady, last - first - 15, first + 16, expected));
        end
      end
      print_gaps($sformatf("bank stream %0d", offset), channel);
      if (gap_checked[channel] < 10) begin
        fail($sformatf("bank stream %0d: only %0d descriptor gaps of channel %0d checked", offset,
                       gap_checked[channel], channel));
      end
      watch_gaps(channel, 0);
    end
  endtask

  // One trial of reads whose bank writes fall at one phase of the rotation.
  // Channels first to first + width - 1 hold reads / 8 reads on each die,
  // the target also takes one read every fourth cycle, and with toggle set
  // the other channels see chan_ready high for 4 cycles of every 8. The
  // target's key tag is its own, so its lane requests match one lane and
  // never meet those of the other channels, which a waiting request would
  // cost a turn.
  task automatic turn_trial(string label, int unsigned first, int unsigned width, int unsigned target,
                            int unsigned phase, int unsigned reads, int unsigned window, bit toggle,
                            int unsigned offset, logic [15:0] tags [2]);
    int unsigned start;
    int unsigned count;
    int unsigned sent;
    int unsigned delayed;
    int unsigned late;
    wait_quiet();

    // Four channels return one done event per cycle, the partition's whole
    // forwarding rate, so the host link is stalled and no drain read holds
    // back a completion
    cpl_force_low = 1;
    for (int c = first; c < first + width; c++) begin
      watch_gaps(c, 1);
      chan_force_low[c] = 1;
    end
    for (int k = 0; k < reads / 8; k++) begin
      for (int d = 0; d < 8; d++) begin
        for (int c = first; c < first + width; c++) begin
          send_read((k * 8 + d + c) % 15, tags[c == target ? 0 : 1], c, d);
        end
      end
    end
    wait_host_empty();
    wait_cycles(16);
    for (int c = first; c < first + width; c++) begin
      chan_force_low[c] = 0;
    end
    wait_cycles(12);

    // Stream accepted in cycles 4n + phase
    accept_log.delete();
    log_accepts = 1;
    sent = 0;
    while (sent < window / 4 + 4 || host_queue.size() > 0 || host_holding) begin
      if (toggle) begin
        for (int c = first; c < first + width; c++) begin
          if (c != target) begin
            chan_force_low[c] = ((cycle + offset) / 4) % 2;
          end
        end
      end
      // A packet offered in cycle n is accepted at the edge that ends it
      if (sent < window / 4 + 4 && cycle % 4 == phase) begin
        send_read((sent + 5) % 15, tags[0], target, sent % 8);
        sent = sent + 1;
      end
      tick();
    end
    log_accepts = 0;
    for (int c = first; c < first + width; c++) begin
      chan_force_low[c] = 0;
    end
    if (accept_log.size() == 0) begin
      fail($sformatf("%s: no stream read accepted", label));
      cpl_force_low = 0;
      return;
    end
    start = accept_log[0] + 8;
    foreach (accept_log[i]) begin
      if (accept_log[i] % 4 != phase || (i > 0 && accept_log[i] - accept_log[i - 1] != 4)) begin
        fail($sformatf("%s: stream read %0d of channel %0d accepted in cycle %0d, planned in cycles 4n+%0d every 4 cycles",
                       label, i, target, accept_log[i], phase));
        break;
      end
    end

    // Descriptors of the target delayed by a bank write
    delayed = 0;
    late    = 0;
    for (int r = 0; r < 4; r++) begin
      if (turn_mask[target % 4] == ((4'b0001 << r) | (4'b0001 << ((r + 1) % 4)))) begin
        foreach (desc_log[target][i]) begin
          if (desc_log[target][i] >= start && desc_log[target][i] < start + window) begin
            late = late + (desc_log[target][i] % 4 == (r + 1) % 4);
          end
        end
        delayed = 1;
      end
    end
    cpl_force_low = 0;
    wait_quiet();

    for (int c = first; c < first + width; c++) begin
      count = count_descriptors(c, start, start + window - 1);
      if (c == target || !toggle) begin
        $display("%s: channel %0d, %0d descriptors in %0d cycles from cycle %0d (%0d.%03d per cycle), longest gap %0d, %0d gaps checked, %0d over %0d cycles%s",
                 label, c, count, window, start, (count * 1000 / window) / 1000, (count * 1000 / window) % 1000,
                 longest_gap(c, start, start + window - 1), gap_checked[c], gap_over[c], GAP_LIMIT,
                 c == target ? (delayed ? $sformatf(", %0d delayed by a bank write", late) : ", stream channel") : "");
        // A descriptor comes 3 or 4 cycles after its turn, so the window
        // edges lose at most one of the window / 4 turns
        if (count + 1 < window / 4) begin
          fail($sformatf("%s: channel %0d had %0d descriptors in the %0d cycles from cycle %0d with reads of channel %0d accepted in cycles 4n+%0d, every turn taken gives at least %0d",
                         label, c, count, window, start, target, phase, window / 4 - 1));
        end
      end
      watch_gaps(c, 0);
    end
    if (delayed && width == 1 && late * 2 > count_descriptors(target, start, start + window - 1)) begin
      turn_stream_phase[target % 4] = phase;
      turn_stream_known[target % 4] = 1;
    end
  endtask

  // Partition with no read left and no lane request waiting
  task automatic wait_partition_quiet(int unsigned partition);
    int unsigned start;
    bit          quiet;
    start = cycle;
    quiet = 0;
    while (!quiet) begin
      quiet = 1;
      for (int c = partition * 4; c < partition * 4 + 4; c++) begin
        if (channel_work[c] != 0 || lane_wait[c]) begin
          quiet = 0;
        end
        for (int d = 0; d < 8; d++) begin
          if (die_pending[c * 8 + d].size() > 0 || die_in_flight[c * 8 + d] > 0) begin
            quiet = 0;
          end
        end
      end
      if (!quiet) begin
        tick();
        if (cycle - start > 4000) begin
          fail($sformatf("partition %0d still holds reads after 4000 cycles", partition));
          finish_run();
        end
      end
    end
  endtask

  // Turn of channel position 0 from a read on an idle channel, which is
  // selected in the turn and on the pins 3 cycles later
  task automatic find_turn_zero(logic [15:0] key_tag);
    int unsigned entry;
    int unsigned start;
    wait_quiet();
    chan_force_low[0] = 1;
    entry = entry_of(0, accept_count[0]);
    send_read(0, key_tag, 0, 0);
    wait_host_empty();
    wait_cycles(20);
    chan_force_low[0] = 0;
    start = cycle;
    while (!r_issued[entry]) begin
      tick();
      if (cycle - start > 40) begin
        fail("channel 0: no descriptor 40 cycles after chan_ready rose");
        finish_run();
      end
    end
    turn_zero = (r_issue[entry] + 1) % 4;
    wait_quiet();
  endtask

  // Dies of a channel with no read left
  task automatic wait_channel_empty(int unsigned channel);
    int unsigned start;
    bit          empty;
    start = cycle;
    empty = 0;
    while (!empty) begin
      empty = 1;
      for (int d = 0; d < 8; d++) begin
        if (die_pending[channel * 8 + d].size() > 0) begin
          empty = 0;
        end
      end
      if (!empty) begin
        tick();
        if (cycle - start > 1000) begin
          fail($sformatf("channel %0d still holds reads after 1000 cycles", channel));
          finish_run();
        end
      end
    end
  endtask

  // Frame rule on every channel. A short stream into the idle channel
  // leaves every die below WINDOW_DEPTH, so intake keeps three reads in
  // four cycles while the channel issues. Then the dies hold five reads,
  // above WINDOW_DEPTH and well below the region, when chan_ready rises with
  // a stream of 48 reads behind it. At two reads a frame against one issue
  // the dies end near eight. Last, each die in turn is the deep one.
  task automatic run_frame_limit();
    int unsigned channel;
    int unsigned die;
    int unsigned rise;
    int unsigned first;
    int unsigned last;
    int unsigned steady;
    int unsigned expected;
    string       label;
    max_cycles = 30000;
    set_tags(2);
    chan_latency_min = 1;
    chan_latency_max = 2;

    // Slot map warmed, so no read of a stream costs a miss bubble
    send_read(0, gen_tags[0], 0, 0);
    send_read(1, gen_tags[1], 1, 0);
    wait_quiet();

    // Channels of the four partitions in turn, so that the channel still
    // draining shares no lane with the next one
    for (int k = 0; k < 16; k++) begin
      channel = (k % 4) * 4 + k / 4;
      label   = $sformatf("frame limit, channel %0d", channel);
      wait_partition_quiet(channel / 4);

      // Three reads a die while the channel issues
      watch_burst(channel);
      accept_log.delete();
      log_accepts = 1;
      for (int n = 0; n < 24; n++) begin
        send_read((n + k) % 15, gen_tags[n % 2], channel, n % 8);
      end
      wait_host_empty();
      log_accepts = 0;
      check_burst($sformatf("frame limit, shallow dies, channel %0d", channel), channel, 24, 1);
      check_turn_spacing($sformatf("frame limit, shallow dies, channel %0d", channel), channel, accept_log[0],
                         accept_log[23]);
      wait_channel_empty(channel);

      // Five reads on each die behind chan_ready low
      chan_force_low[channel] = 1;
      for (int n = 0; n < 5; n++) begin
        for (int d = 0; d < 8; d++) begin
          send_read((n * 8 + d + k) % 15, gen_tags[d % 2], channel, d);
        end
      end
      wait_host_empty();
      wait_cycles(20);

      // Stream behind the chan_ready rise
      watch_gaps(channel, 1);
      watch_burst(channel);
      accept_log.delete();
      log_accepts = 1;
      chan_force_low[channel] = 0;
      rise = cycle;
      for (int n = 0; n < 48; n++) begin
        send_read((n + k + 7) % 15, gen_tags[n % 2], channel, n % 8);
      end
      wait_host_empty();
      log_accepts = 0;
      check_burst(label, channel, 48);
      check_turn_spacing(label, channel, rise + 1, accept_log[47]);
      check_frame_limit(label, channel);

      // A turn taken every 4 cycles while the stream runs
      if (accept_log.size() == 48) begin
        first    = accept_log[0];
        last     = accept_log[47];
        steady   = count_descriptors(channel, first + 16, last);
        expected = (last - first - 15) / 4;
        if (steady + 1 < expected) begin
          fail($sformatf("%s: %0d descriptors in the %0d cycles from cycle %0d while the stream ran, a turn every 4 cycles gives %0d (longest gap %0d cycles)",
                         label, steady, last - first - 15, first + 16, expected,
                         longest_gap(channel, first + 16, last)));
        end
      end
      if (gap_low_at[channel] > rise) begin
        fail($sformatf("%s: chan_ready fell in cycle %0d", label, gap_low_at[channel]));
      end
      watch_gaps(channel, 0);
    end

    // One deep die with six reads, the others empty, and a stream to all
    // eight. For most of the stream the channel counts as deep through this
    // die alone.
    frame_windows = 0;
    frame_margin  = -1000;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 16; k++) begin
        channel = (k % 4) * 4 + k / 4;
        die     = (round + k) % 8;
        label   = $sformatf("frame limit, channel %0d, die %0d alone deep", channel, die);
        wait_channel_empty(channel);
        chan_force_low[channel] = 1;
        for (int n = 0; n < 6; n++) begin
          send_read((n + k) % 15, gen_tags[n % 2], channel, die);
        end
        wait_host_empty();
        wait_cycles(12);
        watch_burst(channel);
        accept_log.delete();
        log_accepts = 1;
        chan_force_low[channel] = 0;
        for (int n = 0; n < 40; n++) begin
          send_read((n + k + 5) % 15, gen_tags[n % 2], channel, (die + 1 + n) % 8);
        end
        wait_host_empty();
        log_accepts = 0;
        wait_cycles(4);
        burst_log_on = 0;
        check_frame_limit(label, channel, 1);
      end
    end
    $display("frame limit, each die alone deep: %0d windows of %0d cycles or more held to two reads a frame, the tightest %s",
             frame_windows, FRAME_SPAN, frame_tightest);
    wait_quiet();
  endtask

  // A full die's overflow list takes its last entry. The die holds 16 reads
  // and its choice matches a lane, while no other die's does. Reads for the
  // channel's other dies stream in at one per cycle while its chan_ready is
  // low, so intake spaces none of them and every bank cycle carries a write,
  // except the cycle of one read for another partition. chan_ready is raised
  // for one cycle, so that the die is selected in the turn whose bank cycles
  // hold that free cycle, and its issue read takes it. The writes behind it
  // hold the refill back until the die's next read, which is sent after its
  // credit is back, has joined the overflow list, so the refill launches with
  // the list at REGION_ENTRIES + 1 - WINDOW_DEPTH entries. The turn is found
  // from the accept cycle of the read that leaves the free cycle, since a
  // read is written into its bank ACCEPT_TO_WRITE cycles after its transfer.
  // The free cycle is tried at both places of the turn's two bank cycles.
  localparam int unsigned ACCEPT_TO_WRITE     = 7;
  localparam int unsigned FILLERS_BEFORE_GAP  = 6;
  localparam int unsigned NEXT_READ_AFTER_GAP = 12;
  localparam int unsigned FILLERS_AFTER_NEXT  = 8;

  int unsigned overflow_reached;
  int unsigned overflow_missed;

  function automatic bit lane_holds(int unsigned first_lane, logic [15:0] key_tag);
    for (int l = 0; l < 2; l++) begin
      if (lane_tag_valid[first_lane + l] && lane_tag_model[first_lane + l] == key_tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic overflow_trial(int unsigned channel, int unsigned die, int unsigned place,
                                logic [15:0] pool [4], output bit reached);
    int unsigned partition;
    int unsigned first_lane;
    int unsigned sibling;
    int unsigned spacer;
    int unsigned start;
    int unsigned turn;
    int unsigned gap_write;
    int unsigned pulse;
    int unsigned next_accept;
    int unsigned last_issue [8];
    int unsigned issue_cycle;
    int unsigned stream_reads;
    logic [15:0] die_tag;
    logic [15:0] filler_tag;
    bit          found;
    bit          contiguous;

    partition  = channel / 4;
    first_lane = partition * 2;
    sibling    = partition * 4 + (channel + 1) % 4;
    spacer     = (channel + 4) % 16;
    reached    = 0;
    wait_partition_quiet(partition);

    // Key tags, one that a lane may hold for the die and one that no lane holds
    die_tag = pool[0];
    foreach (pool[i]) begin
      if (lane_holds(first_lane, pool[i])) begin
        die_tag = pool[i];
      end
    end
    filler_tag = die_tag;
    foreach (pool[i]) begin
      if (pool[i] != die_tag && !lane_holds(first_lane, pool[i])) begin
        filler_tag = pool[i];
      end
    end

    // Region of the die filled, then a read on a sibling channel loads its
    // key tag into a lane of the partition
    chan_force_low[channel] = 1;
    for (int k = 0; k < 16; k++) begin
      send_read(k % 15, die_tag, channel, die);
    end
    send_read(5, die_tag, sibling, 0);
    wait_host_empty();
    wait_cycles(24);
    if (!lane_holds(first_lane, die_tag) || lane_holds(first_lane, filler_tag)) begin
      fail($sformatf("overflow full, channel %0d die %0d: lanes of partition %0d do not hold key 0x%04h alone",
                     channel, die, partition, die_tag));
    end
    for (int d = 0; d < 8; d++) begin
      last_issue[d] = die_last_issue[channel * 8 + d];
    end

    // Stream into the other dies with one read for another partition, placed
    // so that the free bank cycle falls at the given place of the turn
    turn = (turn_zero + channel) % 4;
    wait_phase((turn + place + 16 - ACCEPT_TO_WRITE - FILLERS_BEFORE_GAP) % 4);
    stream_reads = FILLERS_BEFORE_GAP + 1 + NEXT_READ_AFTER_GAP + FILLERS_AFTER_NEXT;
    for (int k = 0; k < stream_reads; k++) begin
      if (k == FILLERS_BEFORE_GAP) begin
        send_read(14, filler_tag, spacer, die);
      end else if (k == FILLERS_BEFORE_GAP + NEXT_READ_AFTER_GAP) begin
        send_read(14, die_tag, channel, die);
      end else begin
        send_read((k + 3) % 14, filler_tag, channel, (die + 1 + k % 7) % 8);
      end
    end
    accept_log.delete();
    log_accepts = 1;
    start = cycle;
    while (accept_log.size() <= FILLERS_BEFORE_GAP) begin
      tick();
      if (cycle - start > 40) begin
        fail($sformatf("overflow full, channel %0d die %0d: reads not accepted", channel, die));
        finish_run();
      end
    end

    // One cycle of chan_ready for the turn whose bank cycles hold the free one
    gap_write = accept_log[FILLERS_BEFORE_GAP] + ACCEPT_TO_WRITE;
    pulse     = 0;
    if ((gap_write + 4 - turn) % 4 <= 1) begin
      pulse = gap_write - (gap_write + 4 - turn) % 4 - 1;
      while (cycle < pulse) begin
        tick();
      end
      chan_force_low[channel] = 0;
      tick();
      chan_force_low[channel] = 1;
    end

    // The die's descriptor on the pins 3 or 4 cycles after its turn
    issue_cycle = 0;
    start = cycle;
    while (host_queue.size() > 0 || host_holding) begin
      tick();
      if (issue_cycle == 0 && die_last_issue[channel * 8 + die] != last_issue[die]) begin
        issue_cycle = die_last_issue[channel * 8 + die];
      end
      if (cycle - start > 200) begin
        break;
      end
    end
    log_accepts = 0;
    contiguous = accept_log.size() == stream_reads;
    for (int i = 1; i < accept_log.size(); i++) begin
      if (accept_log[i] != accept_log[i - 1] + 1) begin
        contiguous = 0;
      end
    end
    next_accept = accept_log.size() > FILLERS_BEFORE_GAP + NEXT_READ_AFTER_GAP ?
                  accept_log[FILLERS_BEFORE_GAP + NEXT_READ_AFTER_GAP] : 0;
    reached = pulse != 0 && contiguous && issue_cycle >= pulse + 4 && issue_cycle <= pulse + 5 &&
              next_accept > issue_cycle;
    if (reached) begin
      overflow_reached = overflow_reached + 1;
    end else begin
      overflow_missed = overflow_missed + 1;
    end
    chan_force_low[channel] = 0;

    // The only matching die goes first
    start = cycle;
    found = 0;
    while (!found) begin
      for (int d = 0; d < 8; d++) begin
        if (!found && die_last_issue[channel * 8 + d] != last_issue[d]) begin
          found = 1;
          if (d != die) begin
            fail($sformatf("overflow full, channel %0d: die %0d issued first, die %0d holds the only reads that match a lane",
                           channel, d, die));
          end
        end
      end
      if (!found) begin
        tick();
      end
      if (!found && cycle - start > 40) begin
        fail($sformatf("overflow full, channel %0d die %0d: no descriptor 40 cycles after chan_ready rose", channel, die));
        found = 1;
      end
    end
  endtask

  // Every die of every channel, trials on the four partitions in turn. A
  // die whose trials never reached a refill with a full overflow list, as
  // the pins show it, fails.
  task automatic run_overflow_full();
    logic [15:0] pool [4];
    bit          reached;
    bit          any;
    int unsigned channel;
    max_cycles = 200000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    pool = '{16'h3A51, 16'h5C0E, 16'h7E29, 16'h1B64};
    overflow_reached = 0;
    overflow_missed  = 0;
    cfg_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);

    // Slot map warmed, so no read of a trial costs a miss bubble
    foreach (pool[i]) begin
      send_read(i, pool[i], 4 * i, 0);
    end
    find_turn_zero(pool[0]);

    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 16; k++) begin
        channel = (k % 4) * 4 + k / 4;
        any = 0;
        for (int place = 0; place < 2; place++) begin
          overflow_trial(channel, (round + k) % 8, place, pool, reached);
          any = any | reached;
        end
        if (!any) begin
          fail($sformatf("overflow full, channel %0d die %0d: no trial had the die issue in the turn of the free bank cycle with its next read behind it and no intake stall",
                         channel, (round + k) % 8));
        end
      end
    end
    wait_quiet();
    $display("overflow full: 128 dies filled, %0d trials reached a refill behind the next read, %0d did not, turn of channel position 0 in cycles 4n+%0d",
             overflow_reached, overflow_missed, turn_zero);
  endtask

  // A die credit that waits. Channels two and three places before the
  // target in the turn order launch in the cycle before its turn, the first
  // of them held there by a bank write in its own turn, so one of their
  // credits waits into the target's turn. The target's read is written just
  // early enough to be chosen for that turn, so its die is chosen one cycle
  // before it launches, and its credit waits behind the other one. A read
  // for another partition keeps the five writes in consecutive cycles. Each
  // trial starts them at another place of the frame.
  task automatic credit_wait_trial(int unsigned channel, int unsigned phase, int unsigned die,
                                   logic [15:0] key_tag);
    int unsigned partition;
    int unsigned held_channel;
    int unsigned other_channel;
    partition     = channel / 4;
    held_channel  = partition * 4 + (channel + 2) % 4;
    other_channel = partition * 4 + (channel + 3) % 4;
    wait_partition_quiet(partition);
    wait_cycles(8);
    wait_phase(phase);
    send_read((channel + 1) % 15, key_tag, held_channel, (die + 3) % 8);
    send_read((channel + 2) % 15, key_tag, other_channel, (die + 5) % 8);
    send_read((channel + 3) % 15, key_tag, (channel + 4) % 16, die);
    send_read((channel + 4) % 15, key_tag, channel, die);
    send_read((channel + 5) % 15, key_tag, held_channel, (die + 6) % 8);
    wait_host_empty();
  endtask

  // Every die of a partition takes exactly its 16 reads while its channels'
  // chan_ready is low, so a credit returned for another die shows as a die
  // that stalls intake with fewer reads outstanding
  task automatic credit_audit(int unsigned partition, logic [15:0] key_tag);
    int unsigned count_before;
    int unsigned start;
    bit          reported;
    wait_partition_quiet(partition);
    for (int c = partition * 4; c < partition * 4 + 4; c++) begin
      chan_force_low[c] = 1;
    end
    wait_cycles(8);
    count_before = accepted;
    for (int k = 0; k < 16; k++) begin
      for (int d = 0; d < 32; d++) begin
        send_read((k * 32 + d) % 15, key_tag, partition * 4 + d / 8, d % 8);
      end
    end
    start = cycle;
    while ((host_queue.size() > 0 || host_holding) && cycle - start < 1000) begin
      tick();
    end
    if (accepted - count_before != 512) begin
      fail($sformatf("credit audit, partition %0d: %0d of 512 reads, 16 for each die, accepted with chan_ready low and none issued",
                     partition, accepted - count_before));
      reported = 0;
      for (int k = 0; k < 16 && !reported; k++) begin
        for (int d = 0; d < 32 && !reported; d++) begin
          if (die_pending[partition * 32 + d].size() <= k) begin
            fail($sformatf("credit audit: channel %0d die %0d stalls intake with %0d reads outstanding, its region holds 16",
                           partition * 4 + d / 8, d % 8, die_pending[partition * 32 + d].size()));
            reported = 1;
          end
        end
      end
    end
    for (int c = partition * 4; c < partition * 4 + 4; c++) begin
      chan_force_low[c] = 0;
    end
    wait_partition_quiet(partition);
  endtask

  // Credits that wait behind another channel's, for every channel and
  // every place of the frame, then every die's credits counted
  task automatic run_credit_wait();
    logic [15:0] key_tag;
    max_cycles = 40000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    key_tag = 16'h4D2B;
    send_read(0, key_tag, 0, 0);
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      for (int position = 0; position < 4; position++) begin
        for (int phase = 0; phase < 4; phase++) begin
          credit_wait_trial(p * 4 + position, phase, 1 + (position * 4 + phase) % 7, key_tag);
        end
      end
    end
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      credit_audit(p, key_tag);
    end
    wait_quiet();
    $display("credit wait: 64 trials, then 16 reads offered to each of the 128 dies with chan_ready low");
  endtask

  // Bank writes that meet a channel's turn, one channel and a whole partition
  task automatic run_turn_phase();
    logic [15:0] tags [2];
    int unsigned singles [4];
    max_cycles = 40000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    singles = '{3, 6, 9, 12};
    tags    = '{16'h3A51, 16'h5C0E};
    for (int p = 0; p < 4; p++) begin
      turn_stream_known[p] = 0;
    end

    // Slot map warmed, so no read of a stream costs a miss bubble
    send_read(0, tags[0], 0, 0);
    send_read(1, tags[1], 1, 0);
    wait_quiet();

    // One channel issuing
    foreach (singles[n]) begin
      for (int phase = 0; phase < 4; phase++) begin
        turn_trial($sformatf("turn phase, one channel, stream in cycles 4n+%0d", phase), singles[n], 1,
                   singles[n], phase, 48, 240, 0, 0, tags);
      end
    end

    // Four channels of a partition issuing
    foreach (singles[n]) begin
      if (n == 0 || n == 3) begin
        for (int phase = 0; phase < 4; phase++) begin
          turn_trial($sformatf("turn phase, four channels, stream to channel %0d in cycles 4n+%0d",
                               4 + singles[n] % 4, phase), 4, 4, 4 + singles[n] % 4, phase, 80, 240, 0, 0, tags);
        end
      end
    end

    // Other channels of the partition served in alternate frames, so that
    // a credit held past the launch of a delayed read would pass its
    // channel over
    for (int position = 0; position < 4; position++) begin
      if (!turn_stream_known[position]) begin
        fail($sformatf("turn phase: no stream phase delayed the reads of channel position %0d", position));
      end else begin
        for (int offset = 0; offset < 4; offset++) begin
          turn_trial($sformatf("turn phase, other channels alternate (offset %0d), stream to channel %0d in cycles 4n+%0d",
                               offset, 8 + position, turn_stream_phase[position]), 8, 4, 8 + position,
                     turn_stream_phase[position], 32, 120, 1, offset, tags);
        end
      end
    end
    $display("turn phase: channel positions 0 to 3 have descriptors in cycles %s %s %s %s modulo 4",
             mask_text(turn_mask[0]), mask_text(turn_mask[1]), mask_text(turn_mask[2]), mask_text(turn_mask[3]));
  endtask

  // Burst into a channel whose chan_ready is low, with no other traffic and
  // key tags that hit in the slot map, so nothing can make intake wait. The
  // first write lands in cycle place of the channel's frame, 7 cycles after
  // the first accept.
  task automatic idle_burst_trial(string label, int unsigned channel, int unsigned place,
                                  logic [15:0] tags [4]);
    int unsigned first;
    int unsigned span;
    int unsigned done_before;
    wait_quiet();
    chan_force_low[channel] = 1;
    wait_cycles(24);
    wait_phase((turn_zero + channel + place + 1) % 4);
    if (lane_ready != 8'hFF) begin
      fail($sformatf("%s: lane_ready 0x%02h before the burst", label, lane_ready));
    end
    done_before = done_total;
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 48; k++) begin
      send_read(k % 15, tags[k % 4], channel, k % 8);
    end
    first = cycle;
    while (accept_log.size() < 48 && cycle - first < 200) begin
      tick();
    end
    log_accepts = 0;
    if (accept_log.size() < 48) begin
      fail($sformatf("%s: %0d of 48 reads into channel %0d accepted in 200 cycles", label,
                     accept_log.size(), channel));
      finish_run();
    end
    span = accept_log[47] - first + 1;
    $display("%s: 48 reads into channel %0d with chan_ready low accepted in cycles %0d to %0d, %0d cycles from the first offer",
             label, channel, accept_log[0], accept_log[47], span);
    if (span != 48) begin
      fail($sformatf("%s: 48 reads into channel %0d with chan_ready low took %0d cycles from the first offer to the last accept, host_req_ready low in %0d of them; one read per cycle takes 48",
                     label, channel, span, span - 48));
    end
    chan_force_low[channel] = 0;
    wait_quiet();
    if (done_total - done_before != 48) begin
      fail($sformatf("%s: %0d of 48 reads completed", label, done_total - done_before));
    end
  endtask

  // A channel issues from deep dies, then its chan_ready falls in cycle
  // place of its frame and a burst follows from the next cycle. Intake sees
  // the fall from the cycle after, while credits of the last reads still
  // arrive, and keeps no bank cycles for the channel.
  task automatic fall_burst_trial(string label, int unsigned channel, int unsigned place,
                                  logic [15:0] tags [4]);
    int unsigned fall;
    int unsigned first;
    int unsigned span;
    int unsigned deepest;
    int unsigned done_before;
    wait_quiet();
    done_before = done_total;
    chan_force_low[channel] = 1;
    for (int k = 0; k < 48; k++) begin
      send_read((k + 3) % 15, tags[k % 4], channel, k % 8);
    end
    wait_host_empty();
    wait_cycles(12);
    chan_force_low[channel] = 0;
    wait_cycles(36);
    wait_phase((turn_zero + channel + place) % 4);
    chan_force_low[channel] = 1;
    fall    = cycle;
    deepest = 0;
    for (int d = 0; d < 8; d++) begin
      if (die_pending[channel * 8 + d].size() > deepest) begin
        deepest = die_pending[channel * 8 + d].size();
      end
    end
    if (!last_desc_seen[channel] || fall - last_desc_cycle[channel] > 8 || deepest < WINDOW_DEPTH + 1) begin
      fail($sformatf("%s: channel %0d was not issuing from deep dies when chan_ready fell (last descriptor in cycle %0d, deepest die %0d reads)",
                     label, channel, last_desc_cycle[channel], deepest));
    end
    tick();
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 24; k++) begin
      send_read((k + 5) % 15, tags[(k + 2) % 4], channel, (k + 3) % 8);
    end
    first = cycle;
    while (accept_log.size() < 24 && cycle - first < 200) begin
      tick();
    end
    log_accepts = 0;
    if (accept_log.size() < 24) begin
      fail($sformatf("%s: %0d of 24 reads into channel %0d accepted in 200 cycles", label,
                     accept_log.size(), channel));
      finish_run();
    end
    span = accept_log[23] - first + 1;
    $display("%s: chan_ready of channel %0d fell in cycle %0d with its last descriptor in cycle %0d and a die holding %0d reads, 24 reads accepted in cycles %0d to %0d, %0d cycles from the first offer",
             label, channel, fall, last_desc_cycle[channel], deepest, accept_log[0], accept_log[23], span);
    if (span != 24) begin
      fail($sformatf("%s: 24 reads into channel %0d took %0d cycles from the first offer to the last accept after its chan_ready fell, while its credits of the last 16 cycles came back and its dies were deep; one read per cycle takes 24",
                     label, channel, span));
    end
    chan_force_low[channel] = 0;
    wait_quiet();
    if (done_total - done_before != 72) begin
      fail($sformatf("%s: %0d of 72 reads completed", label, done_total - done_before));
    end
  endtask

  // Bursts into a channel whose chan_ready is low, one channel per
  // partition, then the same after the channel issued from deep dies
  task automatic run_idle_channel_burst();
    logic [15:0] tags [4];
    int unsigned channels [4];
    max_cycles = 30000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    tags     = '{16'h4C21, 16'h6D13, 16'h2E95, 16'h7A48};
    channels = '{0, 5, 10, 15};

    // Key tags held in the slot map
    foreach (tags[i]) begin
      send_read(i, tags[i], channels[i], i);
    end
    wait_quiet();
    find_turn_zero(tags[0]);

    foreach (channels[n]) begin
      for (int place = 0; place < 4; place++) begin
        idle_burst_trial($sformatf("idle channel burst, channel %0d, first write in cycle %0d of its frame",
                                   channels[n], place), channels[n], place, tags);
      end
    end
    foreach (channels[n]) begin
      for (int place = n % 2; place < 4; place += 2) begin
        fall_burst_trial($sformatf("idle channel burst after issuing, channel %0d, fall in cycle %0d of its frame",
                                   channels[n], place), channels[n], place, tags);
      end
    end
  endtask

  // Burst into a channel whose chan_ready rises in its middle. The rise
  // comes in cycle offset of the channel's frame, lead cycles after the
  // first accept. Kind 1 has five reads on each die before the burst. Kind
  // 2 pauses the burst for 8 cycles after the read whose write ends a full
  // turn, so that the bank cycle after that turn is free, and a read
  // selected in the full turn would launch there, 5 cycles before its
  // descriptor.
  localparam int unsigned RISE_PAUSE = 8;

  task automatic rise_trial(string label, int unsigned channel, int unsigned offset, int unsigned kind,
                            logic [15:0] tags [4]);
    int unsigned turn;
    int unsigned lead;
    int unsigned count;
    int unsigned opening;
    wait_quiet();
    chan_force_low[channel] = 1;
    if (kind == 1) begin
      for (int k = 0; k < 40; k++) begin
        send_read(k % 15, tags[k % 4], channel, k % 8);
      end
      wait_host_empty();
    end
    wait_cycles(24);
    turn   = (turn_zero + channel) % 4;
    lead   = 10 + (channel + offset) % 4;
    count  = kind == 1 ? 40 : 48;
    opening = kind == 2 ? lead - (offset + 2) % 4 + 1 : count;
    wait_phase((turn + offset + 16 - lead) % 4);
    watch_gaps(channel, 1);
    watch_burst(channel);
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < int'(opening); k++) begin
      send_read((k + 7) % 15, tags[(k + 1) % 4], channel, (k + channel) % 8);
    end
    rise_channel  = channel;
    rise_turn     = turn;
    rise_first    = cycle;
    rise_start    = cycle;
    rise_at       = cycle + lead;
    rise_signal   = $sformatf("chan_ready of channel %0d", channel);
    rise_own_rule = 0;
    rise_desc.delete();
    rise_ready.delete();
    rise_lanes.delete();
    rise_own.delete();
    rise_eligible.delete();
    rise_log_on = 1;
    wait_cycles(lead);
    chan_force_low[channel] = 0;
    if (opening < count) begin
      wait_cycles(opening + RISE_PAUSE - lead);
      for (int k = opening; k < int'(count); k++) begin
        send_read((k + 7) % 15, tags[(k + 1) % 4], channel, (k + channel) % 8);
      end
    end
    wait_host_empty();
    log_accepts = 0;

    // Reads up to the rise taken one a cycle as offered, so none waited
    for (int k = 0; k <= int'(lead) && k < int'(opening); k++) begin
      if (accept_log[k] != rise_first + k) begin
        fail($sformatf("%s: read %0d of the burst into channel %0d accepted in cycle %0d, before the rise in cycle %0d one read a cycle from cycle %0d",
                       label, k, channel, accept_log[k], rise_at, rise_first));
        break;
      end
    end
    if (rise_cycle[channel] != rise_at) begin
      fail($sformatf("%s: chan_ready of channel %0d rose in cycle %0d, planned for cycle %0d", label, channel,
                     rise_cycle[channel], rise_at));
    end

    // Reads up to the rise are written 7 cycles after their accept
    rise_writes.delete();
    rise_slip = 0;
    foreach (accept_log[k]) begin
      if (accept_log[k] <= rise_at) begin
        rise_writes.push_back(accept_log[k] + 7);
      end
    end

    if (kind != 2) begin
      check_burst(label, channel, count);
      check_turn_spacing(label, channel, rise_at + 1, accept_log[count - 1]);
    end else begin
      wait_cycles(BURST_GUARD + 6);
      burst_log_on = 0;
    end
    if (kind == 1) begin
      check_frame_limit(label, channel);
    end
    wait_cycles(24);
    rise_log_on = 0;
    if (gap_low_at[channel] >= rise_at) begin
      fail($sformatf("%s: chan_ready of channel %0d or a lane_ready of its partition low in cycle %0d",
                     label, channel, gap_low_at[channel]));
    end
    check_rise_turns(label);
    watch_gaps(channel, 0);
    wait_quiet();
  endtask

  // chan_ready falls in a turn f of a channel that issues from deep dies,
  // and twelve reads are accepted one a cycle from f - 2. The first three
  // fill cycles 1 to 3 of the frame from f + 4. Intake admits the third in
  // f + 1, when it still sees chan_ready high, so the frame rule makes it
  // wait one cycle, and from f + 2 on it sees chan_ready low and admits the
  // rest one a cycle, each in the cycle after its accept or after the read
  // ahead of it. The last write then ends the full turn f + 16, and
  // chan_ready rises again in f + 12, so the selector must pass over that
  // turn. Had intake admitted the third read in f + 1, the writes would
  // end in f + 16 and the turn would not be full.
  localparam int unsigned EDGE_READS = 12;

  task automatic edge_trial(string label, int unsigned channel, logic [15:0] tags [4]);
    int unsigned turn;
    int unsigned fall;
    int unsigned deepest;
    int unsigned admit;
    wait_quiet();
    chan_force_low[channel] = 1;
    for (int k = 0; k < 48; k++) begin
      send_read((k + 3) % 15, tags[k % 4], channel, k % 8);
    end
    wait_host_empty();
    wait_cycles(12);
    chan_force_low[channel] = 0;
    wait_cycles(36);
    turn = (turn_zero + channel) % 4;
    wait_phase((turn + 2) % 4);

    watch_gaps(channel, 1);
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < int'(EDGE_READS); k++) begin
      send_read((k + 9) % 15, tags[(k + 3) % 4], channel, (k + 5) % 8);
    end
    rise_channel  = channel;
    rise_turn     = turn;
    rise_first    = cycle;
    rise_start    = cycle;
    rise_at       = cycle + 14;
    rise_signal   = $sformatf("chan_ready of channel %0d", channel);
    rise_own_rule = 0;
    rise_desc.delete();
    rise_ready.delete();
    rise_lanes.delete();
    rise_own.delete();
    rise_eligible.delete();
    rise_log_on = 1;
    wait_cycles(2);
    chan_force_low[channel] = 1;
    fall    = cycle;
    deepest = 0;
    for (int d = 0; d < 8; d++) begin
      if (die_pending[channel * 8 + d].size() > deepest) begin
        deepest = die_pending[channel * 8 + d].size();
      end
    end
    if (!last_desc_seen[channel] || fall - last_desc_cycle[channel] > 8 || deepest < WINDOW_DEPTH + 2) begin
      fail($sformatf("%s: channel %0d was not issuing from deep dies when chan_ready fell in cycle %0d (last descriptor in cycle %0d, deepest die %0d reads)",
                     label, channel, fall, last_desc_cycle[channel], deepest));
    end
    wait_cycles(12);
    chan_force_low[channel] = 0;
    wait_host_empty();
    log_accepts = 0;

    // Admissions and writes of the twelve reads
    rise_writes.delete();
    rise_slip = 1;
    if (accept_log.size() != EDGE_READS || accept_log[0] != fall - 2 || accept_log[1] != fall - 1 ||
        accept_log[2] != fall) begin
      fail($sformatf("%s: first reads of channel %0d accepted in cycles %0d, %0d and %0d, offered in cycles %0d to %0d",
                     label, channel, accept_log[0], accept_log[1], accept_log[2], fall - 2, fall));
    end else begin
      admit = 0;
      foreach (accept_log[k]) begin
        if (k == 2) begin
          admit = fall + 2;
        end else begin
          admit = accept_log[k] + 1 > admit + 1 ? accept_log[k] + 1 : admit + 1;
        end
        rise_writes.push_back(admit + 6);
      end
      if (admit > rise_at + 1) begin
        fail($sformatf("%s: last read of channel %0d admitted in cycle %0d, after intake saw chan_ready rise",
                       label, channel, admit));
      end
    end

    wait_cycles(24);
    rise_log_on = 0;
    if (rise_cycle[channel] != rise_at) begin
      fail($sformatf("%s: chan_ready of channel %0d rose in cycle %0d, planned for cycle %0d", label, channel,
                     rise_cycle[channel], rise_at));
    end
    if (gap_low_at[channel] >= rise_at) begin
      fail($sformatf("%s: chan_ready of channel %0d or a lane_ready of its partition low in cycle %0d",
                     label, channel, gap_low_at[channel]));
    end
    if (rise_writes.size() == EDGE_READS) begin
      check_rise_turns(label);
    end
    watch_gaps(channel, 0);
    wait_quiet();
  endtask

  // Rise cycles at every place of the frame, dies with few and many reads,
  // and bursts that pause after the rise
  task automatic run_ready_rise();
    logic [15:0] tags [4];
    int unsigned channels [4];
    string       kinds [3];
    max_cycles = 40000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    tags     = '{16'h4C21, 16'h6D13, 16'h2E95, 16'h7A48};
    channels = '{3, 4, 9, 14};
    kinds    = '{"shallow dies", "deep dies", "shallow dies, pause"};
    rise_full          = 0;
    rise_full_eligible = 0;
    rise_taken         = 0;
    rise_delayed       = 0;

    // Key tags held in the slot map
    foreach (tags[i]) begin
      send_read(i, tags[i], channels[i], i);
    end
    wait_quiet();
    find_turn_zero(tags[0]);

    foreach (channels[n]) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 4; offset++) begin
          rise_trial($sformatf("ready rise, channel %0d, %s, rise in cycle %0d of the frame", channels[n],
                               kinds[kind], offset), channels[n], offset, kind, tags);
        end
      end
      edge_trial($sformatf("ready fall and rise, channel %0d", channels[n]), channels[n], tags);
    end
    $display("ready rise: %0d full turns passed over, %0d of them with a die ready to issue; %0d other turns taken as required, %0d descriptors delayed by a write in their turn",
             rise_full, rise_full_eligible, rise_taken, rise_delayed);
    if (rise_full_eligible == 0) begin
      fail("ready rise: no full turn found a die ready to issue, so passing over went unchecked");
    end
    if (rise_taken < 64) begin
      fail($sformatf("ready rise: only %0d turns checked as taken", rise_taken));
    end
  endtask

  // Burst into a channel whose lane request waits on a lane whose
  // lane_ready is low, while its chan_ready stays high. Eight reads, one per
  // die, go in first, and the channel issues one of them and then nothing
  // while that request waits. Intake must take the burst one read a cycle,
  // as for a channel whose chan_ready is low. The first write lands in
  // cycle place of the channel's frame. LANE_AFTER raises the lanes
  // rise_after + 1 cycles after the last accept, while the last writes are
  // still to come. LANE_INSIDE raises them rise_after cycles after the first
  // accept, and the rest of the burst then follows the spacing rules.
  // LANE_PULSE does the same, but the lane that the request names falls
  // again after one cycle, so that the waiting request is sent and a later
  // one may wait again. With one_lane set, the other lane rises as soon as
  // the request waits, so that only the named lane holds the channel.
  localparam int unsigned LANE_AFTER  = 0;
  localparam int unsigned LANE_INSIDE = 1;
  localparam int unsigned LANE_PULSE  = 2;

  task automatic lane_wait_trial(string label, int unsigned channel, int unsigned place, int unsigned kind,
                                 int unsigned rise_after, bit one_lane, logic [15:0] tags [4]);
    int unsigned first_lane;
    int unsigned start;
    int unsigned first_desc;
    int unsigned request_lane;
    int unsigned first;
    int unsigned span;
    int unsigned done_before;
    int unsigned drops_before;
    bit          one_a_cycle;
    wait_quiet();
    first_lane   = (channel / 4) * 2;
    done_before  = done_total;
    drops_before = drop_total;
    lane_force_low[first_lane]     = 1;
    lane_force_low[first_lane + 1] = 1;
    wait_cycles(4);

    // One read issued, its lane request held
    start = cycle;
    for (int d = 0; d < 8; d++) begin
      send_read((d + 1) % 15, tags[d % 4], channel, d);
    end
    while (!(last_desc_seen[channel] && last_desc_cycle[channel] >= start) && cycle - start < 80) begin
      tick();
    end
    if (!last_desc_seen[channel] || last_desc_cycle[channel] < start) begin
      fail($sformatf("%s: no descriptor on channel %0d within 80 cycles of eight reads", label, channel));
      finish_run();
    end
    first_desc   = last_desc_cycle[channel];
    request_lane = first_lane + last_desc_lane[channel];
    if (one_lane) begin
      lane_force_low[request_lane ^ 1] = 0;
      rise_signal = $sformatf("lane_ready of lane %0d", request_lane);
    end else begin
      rise_signal = $sformatf("lane_ready of lanes %0d and %0d", first_lane, first_lane + 1);
    end
    wait_host_empty();
    wait_cycles(16);
    wait_phase((turn_zero + channel + place + 1) % 4);
    if (!lane_wait[channel] || last_desc_cycle[channel] != first_desc) begin
      fail($sformatf("%s: channel %0d issued in cycle %0d after its descriptor in cycle %0d, or sent its lane request, while %s was low",
                     label, channel, last_desc_cycle[channel], first_desc, rise_signal));
    end

    // Burst of 48 reads
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 48; k++) begin
      send_read(k % 15, tags[k % 4], channel, k % 8);
    end
    first         = cycle;
    rise_channel  = channel;
    rise_turn     = (turn_zero + channel) % 4;
    rise_first    = cycle;
    rise_start    = cycle;
    rise_at       = cycle + 1000;
    rise_slip     = 0;
    rise_own_rule = 1;
    rise_desc.delete();
    rise_ready.delete();
    rise_lanes.delete();
    rise_own.delete();
    rise_eligible.delete();
    rise_log_on = 1;
    if (kind != LANE_AFTER) begin
      wait_cycles(rise_after);
    end else begin
      while (accept_log.size() < 48 && cycle - first < 200) begin
        tick();
      end
      if (accept_log.size() == 48) begin
        wait_cycles(rise_after);
      end
    end

    // Lanes rise
    lane_force_low[first_lane]     = 0;
    lane_force_low[first_lane + 1] = 0;
    rise_at = cycle;
    if (kind == LANE_PULSE) begin
      tick();
      lane_force_low[request_lane] = 1;
    end
    while (accept_log.size() < 48 && cycle - first < 200) begin
      tick();
    end
    log_accepts = 0;
    if (accept_log.size() < 48) begin
      fail($sformatf("%s: %0d of 48 reads into channel %0d accepted in 200 cycles", label,
                     accept_log.size(), channel));
      finish_run();
    end

    // One read a cycle up to the rise
    one_a_cycle = 1;
    if (kind != LANE_AFTER) begin
      for (int k = 0; k <= int'(rise_after); k++) begin
        if (one_a_cycle && accept_log[k] != first + k) begin
          fail($sformatf("%s: read %0d of the burst into channel %0d, whose lane request waited on %s, accepted in cycle %0d, offered one read a cycle from cycle %0d with the lanes rising in cycle %0d",
                         label, k, channel, rise_signal, accept_log[k], first, rise_at));
          one_a_cycle = 0;
        end
      end
      $display("%s: reads 0 to %0d of 48 into channel %0d with its lane request waiting accepted in cycles %0d to %0d, the rest in cycles %0d to %0d",
               label, rise_after, channel, accept_log[0], accept_log[rise_after], accept_log[rise_after + 1],
               accept_log[47]);
    end else begin
      span = accept_log[47] - first + 1;
      $display("%s: 48 reads into channel %0d with its lane request waiting accepted in cycles %0d to %0d, %0d cycles from the first offer",
               label, channel, accept_log[0], accept_log[47], span);
      if (span > 48) begin
        fail($sformatf("%s: 48 reads into channel %0d, whose lane request waited on %s, took %0d cycles from the first offer to the last accept, host_req_ready low in %0d of them; one read per cycle takes 48",
                       label, channel, rise_signal, span, span - 48));
        one_a_cycle = 0;
      end
    end

    // Turns of the channel after the rise
    if (cycle < rise_at + 36) begin
      wait_cycles(rise_at + 36 - cycle);
    end
    rise_log_on = 0;
    for (int unsigned t = rise_start; t <= rise_at + 3; t++) begin
      if (rise_desc[t - rise_start]) begin
        fail($sformatf("%s: channel %0d descriptor in cycle %0d, before its lane request could be sent (%s rose in cycle %0d)",
                       label, channel, t, rise_signal, rise_at));
        break;
      end
    end
    if (ready_high_since[channel] > start) begin
      fail($sformatf("%s: chan_ready of channel %0d low in cycle %0d", label, channel,
                     ready_high_since[channel] - 1));
    end
    rise_writes.delete();
    foreach (accept_log[k]) begin
      if (accept_log[k] <= rise_at) begin
        rise_writes.push_back(accept_log[k] + 7);
      end
    end
    if (one_a_cycle) begin
      check_rise_turns(label);
    end else begin
      fail($sformatf("%s: reads of the burst waited at intake, so their writes and the turns after the rise went unchecked",
                     label));
    end
    lane_force_low[request_lane] = 0;
    wait_quiet();
    if (done_total - done_before != 56) begin
      fail($sformatf("%s: %0d of 56 reads completed", label, done_total - done_before));
    end
    if (drop_total != drops_before) begin
      fail($sformatf("%s: %0d done events dropped", label, drop_total - drops_before));
    end
  endtask

  // Four trials for each channel position of two partitions. The first two
  // raise the lanes 1 to 4 cycles after the burst, with the first write at
  // every place of the frame. The third raises them inside the burst, most
  // often one cycle after the turn, where a read admitted 2 cycles later
  // would fill the turn 7 cycles after the rise unless intake sees the
  // rise in time. The last raises them for one cycle in the turn, where a
  // read admitted 3 cycles later would fill the turn 8 cycles after the
  // rise unless intake sees the channel as one that can be selected.
  task automatic run_lane_wait_burst();
    logic [15:0] tags [4];
    int unsigned channels [4];
    int unsigned rise_places [4];
    max_cycles = 30000;
    chan_latency_min = 1;
    chan_latency_max = 2;
    tags         = '{16'h4C21, 16'h6D13, 16'h2E95, 16'h7A48};
    channels     = '{4, 5, 10, 11};
    rise_places  = '{1, 3, 1, 2};
    rise_full          = 0;
    rise_full_eligible = 0;
    rise_taken         = 0;
    rise_delayed       = 0;

    // Key tags held in the slot map
    foreach (tags[i]) begin
      send_read(i, tags[i], channels[i], i);
    end
    wait_quiet();
    find_turn_zero(tags[0]);

    foreach (channels[n]) begin
      for (int k = 0; k < 4; k++) begin
        int unsigned place;
        int unsigned offset;
        int unsigned lead;
        string       held;
        string       pulse;
        if ((n + k) % 2 == 1) begin
          held = "one lane held";
        end else begin
          held = "both lanes held";
        end
        pulse = "";
        if (k == 3) begin
          pulse = "for one cycle ";
        end
        place  = (n + 2 * k) % 4;
        offset = k == 2 ? rise_places[n] : 0;
        lead   = 40 + (offset + 7 - place) % 4;
        if (k < 2) begin
          lane_wait_trial($sformatf("lane wait burst, channel %0d, first write in cycle %0d of its frame, lanes rise in cycle %0d after the last accept, %s",
                                    channels[n], place, 1 + (n + k) % 4, held),
                          channels[n], place, LANE_AFTER, (n + k) % 4, (n + k) % 2, tags);
        end else begin
          lane_wait_trial($sformatf("lane wait burst, channel %0d, lanes rise %sin cycle %0d of its frame, %0d cycles into the burst, %s",
                                    channels[n], pulse, offset, lead, held),
                          channels[n], place, k == 2 ? LANE_INSIDE : LANE_PULSE, lead, (n + k) % 2, tags);
        end
      end
    end
    $display("lane wait burst: %0d full turns passed over, %0d of them with a die ready to issue; %0d other turns taken as required, %0d descriptors delayed by a write in their turn",
             rise_full, rise_full_eligible, rise_taken, rise_delayed);
    if (rise_full_eligible == 0) begin
      fail("lane wait burst: no full turn found a die ready to issue, so passing over went unchecked");
    end
    if (rise_taken < 64) begin
      fail($sformatf("lane wait burst: only %0d turns checked as taken", rise_taken));
    end
  endtask

  // R4 intake, slot map buckets and 64 pinned slots
  task automatic measure_intake(string label, int unsigned threshold);
    int unsigned rate;
    gen_on = 1;
    wait_cycles(500);
    window_accepts = 0;
    window_cycles  = 0;
    window_on      = 1;
    wait_cycles(2500);
    window_on = 0;
    gen_on    = 0;
    rate = (window_accepts * 1000) / window_cycles;
    $display("R4 intake with %s: %0d reads per 1000 cycles", label, rate);
    if (rate < threshold) begin
      fail($sformatf("intake with %s is %0d per 1000 cycles, below %0d", label, rate, threshold));
    end
    wait_quiet();
  endtask

  task automatic run_tags();
    int unsigned count_before;
    int unsigned done_before;
    max_cycles = 60000;
    chan_latency_min = 6;
    chan_latency_max = 24;

    // Colliding pair
    gen_tags.delete();
    gen_tags.push_back(16'h0102);
    gen_tags.push_back(16'h0201);
    measure_intake("tags 0x0102 and 0x0201", 900);

    // Random mix of 64 tags
    set_tags(64);
    measure_intake("64 random tags", 800);

    // Six tags on one bucket, ways replaced while pinned
    gen_tags.delete();
    for (int k = 1; k <= 6; k++) begin
      gen_tags.push_back({8'(k), 8'(k) ^ 8'h3C});
    end
    chan_latency_min = 20;
    chan_latency_max = 60;
    gen_on = 1;
    wait_cycles(2000);
    gen_on = 0;
    wait_quiet();

    // Slots hold nine reads at once, in rounds of 32 new tags, so the
    // round-robin allocation passes every slot before all 64 are pinned
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 16; c++) begin
        chan_force_low[c] = 1;
      end
      for (int i = 0; i < 32; i++) begin
        for (int r = 0; r < 9; r++) begin
          send_read((i * 9 + r) % 15, 16'h6600 | 16'(round * 32 + i), ((i * 9 + r) % 128) / 8, (i * 9 + r) % 8);
        end
      end
      wait_host_empty();
      wait_cycles(20);
      for (int c = 0; c < 16; c++) begin
        chan_force_low[c] = 0;
      end
      wait_quiet();
    end

    // All 64 slots pinned
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c] = 1;
    end
    for (int i = 0; i < 64; i++) begin
      send_read(i % 15, 16'h7700 | 16'(i), i % 16, i / 16);
    end
    wait_host_empty();
    wait_cycles(30);
    cfg_read_expect(REG_STATUS, 32'h1, 32'h3);
    wait_host_empty();
    wait_cycles(10);
    count_before = accepted;
    for (int j = 0; j < 4; j++) begin
      send_read(3, 16'h77F0 | 16'(j), 5, 4 + j);
    end
    wait_cycles(120);
    $display("64 slots pinned: %0d reads with new key tags accepted", accepted - count_before);
    if (accepted - count_before > intake_held || !host_holding) begin
      fail($sformatf("%0d reads with new key tags accepted while all 64 slots were pinned",
                     accepted - count_before));
    end
    done_before = done_total;
    chan_force_low[5] = 0;
    wait_host_empty();
    if (done_at_last_accept == done_before) begin
      fail("new key tags all accepted before any pinned read completed");
    end
    wait_cycles(200);
    for (int j = 0; j < 4; j++) begin
      logic [5:0] slot;
      bit         freed;
      slot  = key_slot[16'h77F0 | 16'(j)];
      freed = 0;
      for (int i = 5; i < 64; i += 16) begin
        if (key_slot[16'h7700 | 16'(i)] == slot) begin
          freed = 1;
        end
      end
      if (!freed) begin
        fail($sformatf("key 0x%04h got slot %0d, which no completed read had released",
                       16'h77F0 | 16'(j), slot));
      end
    end
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c] = 0;
    end
    wait_quiet();
    cfg_read_expect(REG_STATUS, 32'h0, 32'h3);
    wait_quiet();
  endtask

  // R5 drain with holes and the full host queue
  task automatic run_drain();
    int unsigned queue;
    int unsigned base;
    int unsigned held [5];
    int unsigned done_before;
    int unsigned start;
    max_cycles = 60000;
    set_tags(8);
    held = '{0, 10, 11, 30, 50};

    for (int pass = 0; pass < 2; pass++) begin
      queue = 3 + pass;
      cpl_ready_pct = pass == 0 ? 100 : 60;
      chan_latency_min = 4;
      chan_latency_max = 60;
      base = accept_count[queue];
      for (int h = 0; h < 5; h++) begin
        hold_rtag[{queue[3:0], 7'((base + held[h]) % 128)}] = 1;
      end
      done_before = done_total;
      for (int i = 0; i < 64; i++) begin
        send_read(queue, gen_tags[i % 8], i % 16, i / 16);
      end
      start = cycle;
      while (done_total - done_before < 59) begin
        tick();
        if (cycle - start > 3000) begin
          fail("R5: done events not accepted");
          finish_run();
        end
      end
      wait_cycles(40);
      if (outstanding[queue] != 64) begin
        fail($sformatf("R5: queue %0d returned %0d reads while its head was not done",
                       queue, 64 - outstanding[queue]));
      end
      for (int h = 0; h < 5; h++) begin
        hold_rtag[{queue[3:0], 7'((base + held[h]) % 128)}] = 0;
        start = cycle;
        while (outstanding[queue] != 64 - (h < 4 ? held[h + 1] : 64)) begin
          tick();
          if (cycle - start > 500) begin
            fail($sformatf("R5: queue %0d stuck with %0d outstanding after release %0d",
                           queue, outstanding[queue], h));
            finish_run();
          end
        end
        wait_cycles(30);
        if (outstanding[queue] != 64 - (h < 4 ? held[h + 1] : 64)) begin
          fail($sformatf("R5: queue %0d drained past the hole at seq %0d", queue, held[h + 1]));
        end
      end
      if (pass == 0) begin
        for (int k = 31; k < 50; k++) begin
          if (r_cpl_at[entry_of(queue, base + k)] != r_cpl_at[entry_of(queue, base + k - 1)] + 1) begin
            fail($sformatf("R5: drain of done entries %0d and %0d not in consecutive cycles", k - 1, k));
          end
        end
        for (int k = 51; k < 64; k++) begin
          if (r_cpl_at[entry_of(queue, base + k)] != r_cpl_at[entry_of(queue, base + k - 1)] + 1) begin
            fail($sformatf("R5: drain of done entries %0d and %0d not in consecutive cycles", k - 1, k));
          end
        end
      end
      wait_quiet();
    end
    cpl_ready_pct = 100;

    // Full host queue
    queue = 5;
    cpl_force_low = 1;
    chan_latency_min = 4;
    chan_latency_max = 20;
    for (int i = 0; i < 130; i++) begin
      send_read(queue, gen_tags[i % 8], i % 16, (i / 16) % 8);
    end
    start = cycle;
    while (done_total < 1 || outstanding[queue] < 128) begin
      tick();
      if (cycle - start > 4000) begin
        fail($sformatf("full queue: only %0d reads accepted", outstanding[queue]));
        finish_run();
      end
    end
    wait_cycles(300);
    if (outstanding[queue] != 128 || !host_holding) begin
      fail($sformatf("full queue: %0d outstanding, host holding %0b", outstanding[queue], host_holding));
    end
    cpl_force_low = 0;
    wait_quiet();

    // Done events of three channels of a partition at once. The host link
    // is stalled, so no drain read holds back the partition's completions.
    for (int p = 0; p < 4; p++) begin
      wait_quiet();
      base = accept_count[6];
      for (int k = 0; k < 24; k++) begin
        hold_rtag[{4'd6, 7'(base + k)}] = 1;
        send_read(6, gen_tags[k % 8], p * 4 + k / 8, k % 8);
      end
      wait_host_empty();
      wait_cycles(120);
      cpl_force_low = 1;
      for (int c = 0; c < 16; c++) begin
        done_wait_max[c] = 0;
      end
      for (int k = 0; k < 24; k++) begin
        hold_rtag[{4'd6, 7'(base + k)}] = 0;
      end
      wait_cycles(100);
      $display("done events together: partition %0d, longest waits %0d %0d %0d cycles", p,
               done_wait_max[p * 4], done_wait_max[p * 4 + 1], done_wait_max[p * 4 + 2]);
      for (int c = p * 4; c < p * 4 + 3; c++) begin
        if (done_wait_max[c] > DONE_WAIT_LIMIT) begin
          fail($sformatf("channel %0d done event waited %0d cycles for chan_done_ready while its partition forwards one per cycle",
                         c, done_wait_max[c]));
        end
      end
      cpl_force_low = 0;
      wait_quiet();
    end

    // Host raises host_cpl_ready only while a word is on offer
    cpl_on_offer = 1;
    for (int i = 0; i < 48; i++) begin
      send_read(7 + i % 3, gen_tags[i % 8], i % 16, (i / 16) % 8);
    end
    cfg_read(REG_ID);
    wait_quiet(3000);
    cpl_on_offer = 0;
  endtask

  // R6 and resets alone, mid-traffic, back to back
  task automatic run_reset();
    int unsigned start;
    int unsigned stale_seen;
    max_cycles = 60000;
    set_tags(16);

    // R6, channels keep their work across the reset
    chan_keep_on_reset = 1;
    chan_latency_min = 20;
    chan_latency_max = 90;
    gen_queue_min = 0;
    gen_queue_max = 7;
    gen_rate_pct  = 70;
    gen_on        = 1;
    wait_cycles(pick(400, 900));
    gen_on = 0;
    reset_pulse(0, 1);
    gen_queue_min = 8;
    gen_queue_max = 14;
    gen_on        = 1;
    wait_ready_after_reset();
    check_first_access();
    stale_seen = 0;
    for (int c = 0; c < 16; c++) begin
      stale_seen = stale_seen + channel_stale[c];
    end
    start = cycle;
    while (1) begin
      int unsigned stale;
      stale = 0;
      for (int c = 0; c < 16; c++) begin
        stale = stale + channel_stale[c];
      end
      if (stale == 0) begin
        break;
      end
      tick();
      if (cycle - start > 2000) begin
        fail("stale done events not taken after reset");
        finish_run();
      end
    end
    $display("R6: %0d reads in the channels across reset, %0d done events dropped", stale_seen, drop_total);
    if (stale_seen == 0) begin
      fail("R6: no read was in a channel at reset");
    end
    gen_queue_min = 0;
    gen_queue_max = 14;
    wait_cycles(800);
    gen_on = 0;
    wait_quiet();
    chan_keep_on_reset = 0;
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    wait_quiet();

    // Reset alone in mid-traffic, channels drop their work
    chan_latency_min = 8;
    chan_latency_max = 40;
    gen_rate_pct = 80;
    gen_on = 1;
    wait_cycles(pick(300, 700));
    cfg_read(REG_ID);
    wait_cycles(pick(0, 3));
    reset_pulse(0, 1);
    wait_ready_after_reset();
    check_first_access();
    wait_cycles(500);
    gen_on = 0;
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    cfg_read(REG_BAD_PACKETS);
    cfg_read(REG_AGE_LIMIT);
    wait_quiet();

    // Back to back minimum resets from a random state
    for (int it = 0; it < 3; it++) begin
      cfg_write(REG_AGE_LIMIT, pick(1, 200));
      gen_on = 1;
      wait_cycles(pick(200, 500));
      gen_on = 0;
      reset_pulse(0, 0);
      wait_cycles(pick(1, 3));
      reset_pulse(0, 1);
      gen_on = 1;
      wait_ready_after_reset();
      check_first_access();
      cfg_read(REG_AGE_LIMIT);
      wait_cycles(400);
      gen_on = 0;
      wait_quiet();
    end

    // Reset asserted in the first cycle after reset ends
    gen_on = 1;
    wait_cycles(300);
    gen_on = 0;
    reset_pulse(0, 1);
    wait_ready_after_reset();
    reset_pulse(0, 1, 1);
    gen_on = 1;
    wait_ready_after_reset();
    check_first_access();
    wait_cycles(600);
    gen_on = 0;
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    wait_quiet();

    // Reset in each rotation phase as backlogged channels come ready
    // Every pulse has the same length, so the rotation phase that a reset
    // meets follows from its distance to the last one, and two rounds of
    // distances 0 to 3 give each channel two turns in the last cycle before
    // the reset reaches the partition. chan_ready rises in the cycle before
    // rst_n falls, so that no earlier turn takes the backlog.
    chan_latency_min = 8;
    chan_latency_max = 40;
    chan_ready_lag   = 2;
    gen_rate_pct     = 80;
    for (int it = 0; it < 8; it++) begin
      for (int c = 0; c < 16; c++) begin
        chan_force_low[c] = 1;
      end
      gen_on = 1;
      wait_cycles(pick(60, 120));
      while ((cycle + 1 - reset_fall_cycle) % 4 != it % 4) begin
        tick();
      end
      for (int c = 0; c < 16; c++) begin
        chan_force_low[c] = 0;
      end
      reset_pulse(0, 1);
      wait_ready_after_reset();
      check_first_access();
    end
    gen_on = 0;
    wait_quiet();
    chan_ready_lag = 0;
  endtask

  // Backpressure on every interface at once
  task automatic run_stress();
    max_cycles = 60000;
    set_tags(16);
    chan_latency_min  = 2;
    chan_latency_max  = 60;
    chan_room_min     = 2;
    chan_room_max     = 3;
    chan_start_pct    = 40;
    chan_done_gap_pct = 40;
    chan_bogus_permil = 20;
    lane_room_min     = 2;
    lane_room_max     = 3;
    lane_take_pct     = 35;
    host_gap_pct      = 30;
    cpl_ready_pct     = 50;
    gen_queue_max     = 14;
    cfg_write(REG_AGE_LIMIT, 2);
    gen_on = 1;
    for (int k = 0; k < 16; k++) begin
      wait_cycles(500);
      send(config_packet(4'(pick(4, 15)), 12'(random32()), random32()));
      cfg_read(REG_AGE_LIMIT);
      if (k % 4 == 0) begin
        chan_force_low[pick(0, 15)] = 1;
        lane_force_low[pick(0, 7)]  = 1;
      end else begin
        for (int c = 0; c < 16; c++) begin
          chan_force_low[c] = 0;
        end
        for (int l = 0; l < 8; l++) begin
          lane_force_low[l] = 0;
        end
      end
    end
    gen_on = 0;
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c] = 0;
    end
    for (int l = 0; l < 8; l++) begin
      lane_force_low[l] = 0;
    end
    chan_bogus_permil = 0;
    wait_quiet();
    wait_cycles(50);
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    cfg_read(REG_BAD_PACKETS);
    wait_quiet();
    $display("stress: %0d reads, %0d bogus done events dropped, max bypass %0d (AGE_LIMIT 2)",
             completed, drop_total, max_bypass);
  endtask

  // Aging bound
  task automatic run_aging();
    int unsigned limits [4];
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    int unsigned entry_b;
    int unsigned start;
    max_cycles = 60000;
    limits = '{0, 1, 3, 6};
    tag_a  = 16'h1111;
    tag_b  = 16'h2468;
    chan_latency_min = 6;
    chan_latency_max = 12;
    for (int it = 0; it < 4; it++) begin
      cfg_write(REG_AGE_LIMIT, limits[it]);
      wait_quiet();

      // Key A pinned on channel 4, lanes of partition 1 warmed with A
      chan_force_low[4] = 1;
      send_read(1, tag_a, 4, 7);
      send_read(1, tag_a, 5, 0);
      send_read(1, tag_a, 5, 1);
      wait_host_empty();
      wait_cycles(60);

      // Die 2 of channel 6 holds B, then A reads
      chan_force_low[6] = 1;
      wait_cycles(4);
      entry_b = entry_of(2, accept_count[2]);
      tag_b = 16'h2468 + 16'(it) * 16'h0111;
      send_read(2, tag_b, 6, 2);
      for (int k = 0; k < limits[it] + 4; k++) begin
        send_read(1, tag_a, 6, 2);
      end
      wait_host_empty();
      wait_cycles(30);
      chan_force_low[6] = 0;
      start = cycle;
      while (!r_issued[entry_b]) begin
        tick();
        if (cycle - start > 2000) begin
          fail("aging: oldest read never issued");
          finish_run();
        end
      end
      $display("aging: AGE_LIMIT %0d, oldest read issued after %0d younger reads", limits[it], r_bypass[entry_b]);
      if (r_bypass[entry_b] != limits[it]) begin
        fail($sformatf("AGE_LIMIT %0d: oldest read issued after %0d younger matching reads",
                       limits[it], r_bypass[entry_b]));
      end
      chan_force_low[4] = 0;
      wait_quiet();
    end

    // Deep dies with one hot key
    cfg_write(REG_AGE_LIMIT, 4);
    set_tags(6);
    gen_main_tag_pct = 70;
    gen_die_mask     = 8'h03;
    gen_rate_pct     = 60;
    chan_latency_min = 10;
    chan_latency_max = 30;
    gen_on = 1;
    wait_cycles(4000);
    gen_on = 0;
    wait_quiet();
    $display("aging: deep dies with AGE_LIMIT 4, max bypass %0d", max_bypass);
    cfg_read(REG_AGE_LIMIT);
    wait_quiet();
  endtask

  // Key tags used nowhere else in a run, each in its own bucket
  function automatic logic [15:0] fresh_tag();
    logic [15:0] tag;
    tag         = {8'(fresh_count), 8'(fresh_count >> 8) ^ 8'hA5};
    fresh_count = fresh_count + 1;
    return tag;
  endfunction

  // Choice order inside each die, lane round robin, credits and drop counts
  task automatic run_order();
    int unsigned channel;
    int unsigned helper;
    int unsigned start;
    int unsigned count_before;
    int unsigned limits [2];
    logic [15:0] tag_a [4];
    logic [15:0] tag_b [4];
    logic [15:0] tag_t;
    bit          pattern_b [10];
    bit          saturated;
    int unsigned tries;
    int unsigned lane_trials;
    int unsigned copy_trials;
    max_cycles = 120000;
    lane_trials = 0;
    set_tags(8);
    chan_latency_min = 8;
    chan_latency_max = 12;

    // Strict age order with full windows and overflow in every die
    cfg_write(REG_AGE_LIMIT, 0);
    wait_quiet();
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c] = 1;
    end
    for (int k = 0; k < 10; k++) begin
      for (int d = 0; d < 128; d++) begin
        send_read((k * 128 + d) % 15, gen_tags[(k + d) % 8], d / 8, d % 8);
      end
    end
    wait_host_empty();
    wait_cycles(20);
    for (int c = 0; c < 16; c++) begin
      chan_force_low[c] = 0;
    end
    wait_quiet();

    // Partition drop counters run into saturation during the choice checks
    chan_bogus_permil = 1000;

    // Oldest matching read from every window position, then aging
    limits    = '{8, 2};
    pattern_b = '{0, 1, 0, 1, 0, 1, 1, 1, 0, 0};
    foreach (limits[n]) begin
      // A trial takes eight new slots and a pass 256, so eight more
      // allocations give each trial of the second pass the other value of
      // slot bit 3
      if (n == 1) begin
        for (int i = 0; i < 8; i++) begin
          send_read(i, fresh_tag(), i, 0);
        end
        wait_quiet();
      end
      cfg_write(REG_AGE_LIMIT, limits[n]);
      for (int k = 0; k < 4; k++) begin
        for (int d = 0; d < 8; d++) begin
          wait_quiet();
          for (int p = 0; p < 4; p++) begin
            chan_force_low[p * 4 + k] = 1;
          end

          // Tag B on one lane of each partition
          for (int p = 0; p < 4; p++) begin
            helper   = p * 4 + (k + 1) % 4;
            tag_b[p] = fresh_tag();
            tag_a[p] = fresh_tag();
            send_read(p, tag_b[p], helper, (d + 3) % 8);
          end
          wait_quiet();

          // Die under test holds A and B reads, then its channel opens
          for (int i = 0; i < 10; i++) begin
            for (int p = 0; p < 4; p++) begin
              send_read((i + 4 * p) % 15, pattern_b[i] ? tag_b[p] : tag_a[p], p * 4 + k, d);
            end
          end
          wait_host_empty();
          wait_cycles(20);
          for (int p = 0; p < 4; p++) begin
            die_exact[(p * 4 + k) * 8 + d] = 1;
            chan_force_low[p * 4 + k]      = 0;
          end
          wait_quiet();
          for (int p = 0; p < 4; p++) begin
            die_exact[(p * 4 + k) * 8 + d] = 0;
          end
        end
      end
    end
    $display("order: %0d choices checked against the rules, %0d skipped while a lane slot settled",
             exact_checks, exact_skips);
    if (exact_checks < 2000) begin
      fail($sformatf("only %0d choices checked against the rules", exact_checks));
    end

    // Drop counters saturate at 0xFFFF
    start = cycle;
    saturated = 0;
    while (!saturated) begin
      saturated = 1;
      for (int p = 0; p < 4; p++) begin
        if (drop_count[p] < 16'hFFFF) begin
          saturated = 0;
        end
      end
      tick();
      if (cycle - start > 30000) begin
        fail("drop counts not saturated");
        finish_run();
      end
    end
    wait_cycles(200);
    chan_bogus_permil = 0;
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    wait_quiet();
    $display("order: %0d done events dropped", drop_total);

    // Lane requests waiting together leave in round-robin order of channels
    cfg_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 2; l++) begin
        tries = 0;
        do begin
          wait_quiet();
          tag_t = fresh_tag();
          send_read(p, tag_t, p * 4, 0);
          wait_quiet();
          tries = tries + 1;
        end while (last_desc_lane[p * 4] != l && tries < 4);
        if (last_desc_lane[p * 4] != l) begin
          fail($sformatf("partition %0d: four reads without a matching lane never used lane %0d", p, l));
        end
        // Reads wait in closed channels, so their match is settled at the choice
        chan_force_low[p * 4 + 2] = 1;
        send_read(p, tag_t, p * 4 + 2, 1);
        wait_host_empty();
        wait_cycles(20);
        chan_force_low[p * 4 + 2] = 0;
        wait_quiet();
        lane_force_low[p * 2 + l] = 1;
        chan_force_low[p * 4 + 1] = 1;
        chan_force_low[p * 4 + 3] = 1;
        wait_cycles(8);
        lane_log.delete();
        lane_log_on = 1;
        count_before = issued;
        send_read(p, tag_t, p * 4 + 1, 2);
        send_read(p, tag_t, p * 4 + 3, 2);
        wait_host_empty();
        wait_cycles(20);
        chan_force_low[p * 4 + 1] = 0;
        chan_force_low[p * 4 + 3] = 0;
        start = cycle;
        while (issued - count_before < 2) begin
          tick();
          if (cycle - start > 200) begin
            fail("lane round robin: reads not issued");
            finish_run();
          end
        end
        wait_cycles(20);
        lane_force_low[p * 2 + l] = 0;
        wait_quiet();
        lane_log_on = 0;
        if (last_desc_lane[p * 4 + 2] == l && last_desc_lane[p * 4 + 1] == l && last_desc_lane[p * 4 + 3] == l) begin
          lane_trials = lane_trials + 1;
          if (lane_log.size() != 2 || lane_log[0] != (p * 2 + l) * 4 + 3 || lane_log[1] != (p * 2 + l) * 4 + 1) begin
            fail($sformatf("partition %0d lane %0d: after channel 2, waiting requests of channels 1 and 3 were sent as %p (lane*4+channel)",
                           p, l, lane_log));
          end
        end
      end
    end

    $display("order: lane round robin compared in %0d of 8 trials with all three reads on one lane", lane_trials);
    if (lane_trials == 0) begin
      fail("lane round robin never compared");
    end

    // Lane slot register copies of channels 1 to 3. A read goes to lane l,
    // then a read of channel 0 to the other lane, so the read data of bank 0
    // holds a slot that lane l does not. The lane l tag must still match.
    copy_trials = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 1; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          helper  = p * 4 + k % 3 + 1;
          channel = p * 4 + k;
          tries   = 0;
          do begin
            wait_quiet();
            tag_t = fresh_tag();
            send_read(p, tag_t, helper, 7);
            wait_quiet();
            tries = tries + 1;
          end while (last_desc_lane[helper] != l && tries < 4);
          send_read(p, fresh_tag(), p * 4, 7);
          wait_quiet();
          if (last_desc_lane[helper] == l && last_desc_lane[p * 4] != l) begin
            copy_trials = copy_trials + 1;
            chan_force_low[channel] = 1;
            send_read(p, fresh_tag(), channel, (k + l) % 8);
            send_read(p, tag_t, channel, (k + l) % 8);
            wait_host_empty();
            wait_cycles(20);
            die_exact[channel * 8 + (k + l) % 8] = 1;
            chan_force_low[channel] = 0;
            wait_quiet();
            die_exact[channel * 8 + (k + l) % 8] = 0;
          end
        end
      end
    end
    $display("order: lane slot register copies compared in %0d of 24 trials", copy_trials);
    if (copy_trials < 12) begin
      fail($sformatf("lane slot register copies compared in only %0d trials", copy_trials));
    end

    // Every die takes its 16 reads again after mixed traffic
    set_tags(24);
    chan_latency_min = 2;
    chan_latency_max = 20;
    gen_queue_max    = 14;
    gen_on = 1;
    wait_cycles(4000);
    gen_on = 0;
    wait_quiet();
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < 8; c++) begin
        chan_force_low[half * 8 + c] = 1;
      end
      count_before = accepted;
      for (int k = 0; k < 16; k++) begin
        for (int d = 0; d < 64; d++) begin
          send_read((k * 64 + d) % 15, gen_tags[d % 24], half * 8 + d / 8, d % 8);
        end
      end
      start = cycle;
      while (host_queue.size() > 0 || host_holding) begin
        tick();
        if (cycle - start > 1500) begin
          break;
        end
      end
      if (accepted - count_before != 1024) begin
        fail($sformatf("channels %0d to %0d: %0d of 16 reads per die accepted with chan_ready low",
                       half * 8, half * 8 + 7, accepted - count_before));
        for (int d = 0; d < 64; d++) begin
          if (die_pending[half * 64 + d].size() < 16) begin
            fail($sformatf("channel %0d die %0d took %0d reads, its region holds 16",
                           half * 8 + d / 8, d % 8, die_pending[half * 64 + d].size()));
          end
        end
      end
      for (int c = 0; c < 8; c++) begin
        chan_force_low[half * 8 + c] = 0;
      end
      wait_quiet();
    end

    // Idle dies of each channel take turns in round-robin order. The dies
    // of a partition share one key tag, so they all match or all miss.
    for (int round = 0; round < 4; round++) begin
      logic [7:0]  dies [16];
      logic [15:0] tag_p [4];
      wait_quiet();
      for (int c = 0; c < 16; c++) begin
        chan_force_low[c] = 1;
        dies[c] = round == 0 ? 8'hFF : 8'(random32()) | (8'h1 << (random32() % 8));
      end
      for (int p = 0; p < 4; p++) begin
        tag_p[p] = fresh_tag();
      end
      for (int k = 0; k < 8; k++) begin
        for (int c = 0; c < 16; c++) begin
          int unsigned die;
          die = (k * 5 + c + round) % 8;
          if (dies[c][die]) begin
            send_read((c + k) % 15, tag_p[c / 4], c, die);
          end
        end
      end
      wait_host_empty();
      wait_cycles(20);
      for (int c = 0; c < 16; c++) begin
        rr_expect[c]      = dies[c];
        chan_force_low[c] = 0;
      end
      wait_quiet();
    end
    $display("order: %0d choices between dies checked against the round robin", rr_checks);
    if (rr_checks < 256) begin
      fail($sformatf("only %0d choices between dies checked against the round robin", rr_checks));
    end
  endtask

  // Configuration registers
  task automatic run_config();
    logic [11:0] listed [11];
    logic [11:0] unlisted [6];
    listed   = '{REG_ID, REG_CONTROL, REG_AGE_LIMIT, REG_STATUS, 12'h004, 12'h005, 12'h006, 12'h007,
                 REG_BAD_PACKETS, REG_BIST_STATUS, REG_BIST_FAIL};
    unlisted = '{12'h009, 12'h00F, 12'h012, 12'h020, 12'h100, 12'hFFF};
    max_cycles = 40000;

    // Reset values
    foreach (listed[i]) begin
      cfg_read(listed[i]);
    end
    foreach (unlisted[i]) begin
      cfg_read(unlisted[i]);
    end
    cfg_read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    wait_quiet();

    // Every register written with ones, then with a pattern, each read back at once
    foreach (listed[i]) begin
      cfg_write(listed[i], 32'hFFFF_FFFF);
      cfg_read(listed[i]);
    end
    foreach (unlisted[i]) begin
      cfg_write(unlisted[i], 32'hDEAD_BEEF);
      cfg_read(unlisted[i]);
    end
    foreach (listed[i]) begin
      cfg_read(listed[i]);
    end
    wait_quiet();
    cfg_write(REG_AGE_LIMIT, 32'h0000_005A);
    cfg_read(REG_AGE_LIMIT);
    cfg_write(REG_AGE_LIMIT, 32'h1234_5600);
    cfg_read(REG_AGE_LIMIT);
    cfg_write(REG_AGE_LIMIT, 32'h0000_00A5);
    cfg_read(REG_AGE_LIMIT);
    cfg_read_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    cfg_read_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF);
    wait_quiet();

    // Packets of unknown type
    send(config_packet(4'h0, 12'h002, 32'h0));
    send(config_packet(4'h4, 12'h002, 32'h0));
    send(config_packet(4'h7, 12'h002, 32'h1));
    send(config_packet(4'hF, 12'h000, 32'h0));
    cfg_read(REG_BAD_PACKETS);
    cfg_read(REG_AGE_LIMIT);
    wait_quiet();

    // Dropped done events per partition
    for (int p = 0; p < 4; p++) begin
      chan_bogus_once[p * 4 + p] = p + 1;
    end
    wait_cycles(60);
    for (int p = 0; p < 4; p++) begin
      cfg_read(REG_DROP_COUNT0 + 12'(p));
    end
    wait_quiet();
    if (drop_total != 10) begin
      fail($sformatf("bench made 10 bogus done events, %0d transferred", drop_total));
    end

    // Configuration reads back to back with the completion link stalled
    cpl_force_low = 1;
    cfg_read(REG_ID);
    cfg_read(REG_AGE_LIMIT);
    cfg_read(REG_DROP_COUNT0 + 12'd3);
    wait_cycles(40);
    cpl_force_low = 0;
    wait_quiet();

    // Configuration reads among read completions
    gen_on = 1;
    gen_rate_pct = 80;
    for (int k = 0; k < 30; k++) begin
      wait_cycles(pick(10, 60));
      cfg_read(k % 2 == 0 ? REG_ID : REG_AGE_LIMIT);
      if (k == 15) begin
        cfg_write(REG_AGE_LIMIT, 32'h0000_0007);
      end
    end
    gen_on = 0;
    wait_quiet();
    cfg_read(REG_AGE_LIMIT);
    cfg_read(REG_BAD_PACKETS);
    wait_quiet();
  endtask

  // Macro numbers such as "3,7,20" as a fail mask
  function automatic logic [24:0] macro_mask(string text);
    logic [24:0] mask;
    int unsigned number;
    bit          digits;
    mask   = '0;
    number = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        number = number * 10 + (text[i] - "0");
        digits = 1;
      end else if ((i == text.len() || text[i] == ",") && digits && number < 25) begin
        mask[number] = 1;
        number       = 0;
        digits       = 0;
      end else begin
        fail($sformatf("macro list \"%s\" is not a list of macro numbers 0 to 24", text));
        return '0;
      end
    end
    return mask;
  endfunction

  // March on all macros in bist mode
  task automatic run_bist(bit short_run);
    logic [24:0] expected_fail;
    logic [24:0] stuck_fail;
    logic [24:0] short_fail;
    int unsigned fault_expect;
    int unsigned fault_address;
    int unsigned fault_value;
    int unsigned short_address;
    string       short_list;
    int unsigned start;
    int unsigned first_read;
    int unsigned rise;
    bit          fault_run;
    max_cycles = 30000;
    if (!$value$plusargs("fault_addr=%d", fault_address)) begin
      fault_address = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    if (!$value$plusargs("short_addr=%d", short_address)) begin
      short_address = 0;
    end
    stuck_fail = $value$plusargs("fault_expect=%d", fault_expect) ? (25'h1 << fault_expect) : 25'h0;
    short_fail = $value$plusargs("short_expect=%s", short_list) ? macro_mask(short_list) : 25'h0;
    if (short_run && short_fail == 0) begin
      fail("test bist_short needs +short_macro and +short_expect with the macros it shorts");
    end
    expected_fail = stuck_fail | short_fail;
    fault_run     = expected_fail != 0;

    reset_pulse(1, 0);
    wait_ready_after_reset();
    cfg_read_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF);
    cfg_read_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    cfg_read_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF);
    send_read(0, 16'h1234, 0, 0);
    cfg_read(REG_BAD_PACKETS);
    wait_quiet();

    // March
    cfg_write(REG_CONTROL, 32'h1);
    wait_host_empty();
    wait_cycles(100);
    cfg_read_expect(REG_BIST_STATUS, 32'h2, 32'h3);
    start = cycle;
    while (!bist_done_seen) begin
      tick();
      if (cycle - start > 8000) begin
        fail("mbist_done not raised 8000 cycles after the march started");
        finish_run();
      end
    end
    $display("march done %0d cycles after the CONTROL write", bist_done_cycle - bist_start_cycle);
    if (bist_done_cycle - bist_start_cycle > 6000) begin
      fail($sformatf("march took %0d cycles, limit 6000", bist_done_cycle - bist_start_cycle));
    end
    wait_cycles(4);
    if (mbist_fail != expected_fail) begin
      fail($sformatf("mbist_fail 0x%07h, expected 0x%07h", mbist_fail, expected_fail));
    end

    // Operation that first meets each fault
    // For word a this is operation 256 + 2a for a stuck-at 1 (r0 of the first
    // ascending element), 768 + 2a for a stuck-at 0 (r1 of the second), and
    // 2,816 + 2a for a short (r0 after the alternating pass has written every
    // word, since a solid word never drives two bits apart). Its compare must
    // reach mbist_fail within the 8 start and 16 drain cycles of the march.
    for (int m = 0; m < 25; m++) begin
      if (bist_fail_seen[m]) begin
        rise = bist_fail_cycle[m] - bist_start_cycle;
        $display("macro %0d fail bit set %0d cycles after the CONTROL write", m, rise);
        if (stuck_fail[m]) begin
          first_read = (fault_value != 0 ? 256 : 768) + 2 * fault_address;
        end else begin
          first_read = 2816 + 2 * short_address;
        end
        if (expected_fail[m] && (rise <= first_read || rise > first_read + 24)) begin
          fail($sformatf("macro %0d fail bit set %0d cycles after the CONTROL write, its first failing read is operation %0d",
                         m, rise, first_read));
        end
      end
    end
    cfg_read_expect(REG_BIST_STATUS, {29'h0, expected_fail != 0, 2'b01}, 32'hFFFF_FFFF);
    cfg_read_expect(REG_BIST_FAIL, {7'h0, expected_fail}, 32'hFFFF_FFFF);
    wait_quiet();
    wait_cycles(20);
    if (!mbist_done) begin
      fail("mbist_done fell count_before reset");
    end

    // Back to func mode
    reset_pulse(0, 0);
    wait_ready_after_reset();
    if (mbist_done || mbist_fail != 0) begin
      fail("mbist_done or mbist_fail still high after reset");
    end
    cfg_read_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    cfg_read_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF);
    cfg_read_expect(REG_STATUS, 32'h0, 32'h2);
    wait_quiet();
    if (!fault_run) begin
      gen_on = 1;
      wait_cycles(2000);
      gen_on = 0;
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng         = seed_for(seed, 7);
    // Intake may hold two packets behind one that waits
    if (!$value$plusargs("intake_held=%d", intake_held)) begin
      intake_held = 2;
    end
    error_count = 0;
    cycle       = 0;
    max_cycles  = 60000;
    run_start   = 0;
    scan_clk    = 0;
    scan_mode   = 0;
    scan_en     = 0;
    scan_in     = '0;
    mbist_mode  = 0;
    rst_n       = 0;
    host_req_valid = 0;
    host_req_data  = '0;
    host_cpl_ready = 0;
    reset_low_cycles     = 0;
    reset_fall_cycle     = 0;
    entry_capture_due    = 0;
    awaiting_ready       = 0;
    first_accept_pending = 0;
    last_progress        = 0;
    window_on    = 0;
    log_accepts  = 0;
    rise_log_on  = 0;
    watch_key_on = 0;
    cfg_responses = 0;
    early_reuse   = 0;
    cfg_overlap   = 0;
    credit_excess = 0;
    accepted   = 0;
    completed  = 0;
    issued     = 0;
    done_total = 0;
    drop_total = 0;
    max_bypass = 0;
    for (int d = 0; d < 128; d++) begin
      die_done[d]       = 0;
      die_last_issue[d] = 0;
    end
    for (int k = 0; k < 33; k++) begin
      arrival_offset[k] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        latency_seen[p][k] = 0;
      end
    end
    latency_trials = 0;
    latency_min    = 0;
    latency_max    = 0;
    for (int q = 0; q < 16; q++) begin
      early_reuse_reported[q] = 0;
    end
    watch_accepts      = 0;
    exact_checks       = 0;
    exact_skips        = 0;
    fresh_count        = 0;
    lane_log_on        = 0;
    rr_checks          = 0;
    for (int l = 0; l < 8; l++) begin
      lane_change_cycle[l] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      done_wait[c]        = 0;
      done_wait_max[c]    = 0;
      entry_hold[c]       = 0;
      ready_high_since[c] = 0;
    end
    window_accepts     = 0;
    window_completions = 0;
    window_cycles      = 0;
    flush_scoreboard();
    default_knobs();
    $display("run %s seed %0d period %0d ps", test_name, seed, period_ps);

    // Power-up reset of the minimum length
    repeat (16) begin
      @(posedge core_clk);
    end
    #0.2;
    rst_n = 1;
    wait_ready_after_reset();

    // Tests named in a comma-separated list run one after the other
    test_list.delete();
    begin
      string part;
      part = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(part);
          part = "";
        end else begin
          part = {part, test_name.substr(i, i)};
        end
      end
    end
    foreach (test_list[n]) begin
      if (n > 0) begin
        wait_quiet();
        default_knobs();
      end
      run_start = cycle;
      case (test_list[n])
        "workload":      run_workload();
        "phases":        run_phases();
        "window":        run_window();
        "tags":          run_tags();
        "drain":         run_drain();
        "reset":         run_reset();
        "stress":        run_stress();
        "aging":         run_aging();
        "config":        run_config();
        "bist":          run_bist(0);
        "bist_short":    run_bist(1);
        "order":         run_order();
        "bank_stream":   run_bank_stream();
        "turn_phase":    run_turn_phase();
        "frame_limit":   run_frame_limit();
        "overflow_full": run_overflow_full();
        "credit_wait":   run_credit_wait();
        "idle_channel_burst": run_idle_channel_burst();
        "ready_rise":    run_ready_rise();
        "lane_wait_burst": run_lane_wait_burst();
        default: begin
          fail($sformatf("unknown test %s", test_list[n]));
        end
      endcase
    end
    $display("%s: %0d reads accepted, %0d issued, %0d completed, %0d done events dropped, %0d cycles",
             test_name, accepted, issued, completed, drop_total, cycle);
    if (early_reuse + cfg_overlap + credit_excess > 0) begin
      $display("repeats: %0d reads accepted with 128 outstanding in their queue, %0d configuration reads accepted over an outstanding one, %0d reads beyond a die's credits",
               early_reuse, cfg_overlap, credit_excess);
    end
    finish_run();
  end

endmodule
