// ============================================================================
// rcs_top_slot_map.sv  Key tag to slot map with bucket bypass
// ============================================================================

module rcs_top_slot_map
  import rcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  input  logic [3:0]  read_queue,
  input  logic [6:0]  read_seq,
  input  logic [15:0] read_key_tag,
  input  logic [3:0]  read_channel,
  input  logic [2:0]  read_die,
  input  logic [23:0] read_row,
  input  logic [3:0]  read_sectors,
  input  logic [2:0]  read_flags,
  output logic        slot_room,
  output logic        port_busy,

  input  logic [3:0]  dec_valid,
  input  logic [23:0] dec_slot,

  output logic [3:0]  disp_valid,
  output logic [1:0]  disp_chan,
  output logic [2:0]  disp_die,
  output logic [63:0] disp_entry,
  output logic        retire_valid,
  output logic [5:0]  retire_slot,
  output logic        all_pinned,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic        bist_op_data,
  input  logic        bist_op_alt,
  output logic        bist_fail
);

  typedef struct packed {
    logic [3:0]  host_queue;
    logic [6:0]  seq;
    logic [15:0] key_tag;
    logic [3:0]  channel;
    logic [2:0]  die;
    logic [23:0] row;
    logic [3:0]  sectors;
    logic [2:0]  flags;
  } read_t;

  read_t      read_in;
  logic [7:0] read_hash;

  assign read_in   = '{read_queue, read_seq, read_key_tag, read_channel, read_die,
                       read_row, read_sectors, read_flags};
  assign read_hash = read_key_tag[7:0] ^ read_key_tag[15:8];

  // Slot table and bucket qualifiers
  logic [SLOTS-1:0][15:0] slot_tag_q;
  logic [SLOTS-1:0]       slot_valid_q;
  logic [255:0]           bucket_empty_q;

  // Resolve stage outputs used by earlier stages
  logic        resolve_valid_q;
  read_t       resolve_read_n;
  logic [7:0]  resolve_hash_n;
  read_t       resolve_read;
  logic [7:0]  resolve_hash;
  logic [27:0] resolve_bucket_q;
  logic [3:0]  resolve_eq_q;
  logic [3:0]  resolve_live_q;
  logic        resolve_hit;
  logic [1:0]  resolve_hit_way;
  logic        resolve_alloc;
  logic [1:0]  resolve_free_way;
  logic [27:0] resolve_word;
  logic [5:0]  resolve_slot;
  logic [5:0]  candidate_q;
  logic [1:0]  replace_pointer_q;

  // ==========================================================================
  // Address and array stages
  // ==========================================================================

  logic        address_valid_q;
  read_t       address_read_q;
  logic [7:0]  address_hash_q;
  logic        address_written_q;

  logic        array_valid_q;
  read_t       array_read_n;
  logic [7:0]  array_hash_n;
  logic        array_written_n;
  logic        array_bypass_q;
  logic [27:0] array_word_q;

  logic        address_hit_write;
  logic        array_hit_write;

  // The array and resolve stages hold their fields inverted. The kit flop
  // has only QN, so a stage that copies the one before it needs no inverter.
  assign resolve_read = ~resolve_read_n;
  assign resolve_hash = ~resolve_hash_n;

  // A bucket write launched now is missed by the reads already in flight
  assign address_hit_write = resolve_alloc & (resolve_hash == address_hash_q);
  assign array_hit_write   = resolve_alloc & (resolve_hash == ~array_hash_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      array_valid_q   <= 1'b0;
    end else begin
      address_valid_q <= read_valid;
      array_valid_q   <= address_valid_q;
    end

    address_read_q    <= read_in;
    address_hash_q    <= read_hash;
    address_written_q <= ~bucket_empty_q[read_hash];

    array_read_n      <= ~address_read_q;
    array_hash_n      <= ~address_hash_q;
    array_written_n   <= ~address_written_q;
    array_bypass_q    <= address_hit_write;
    array_word_q      <= resolve_word;
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic        compare_valid_q;
  read_t       compare_read_q;
  logic [7:0]  compare_hash_q;
  logic        compare_written_q;
  logic        compare_bypass_q;
  logic [27:0] compare_word_q;
  // Macro bits 31:28 are not used by the bucket word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bucket_read_n;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= array_valid_q;
    end
    compare_read_q    <= ~array_read_n;
    compare_hash_q    <= ~array_hash_n;
    compare_written_q <= ~array_written_n;
    compare_bypass_q  <= array_bypass_q | array_hit_write;
    compare_word_q    <= array_hit_write ? resolve_word : array_word_q;
  end

  logic [27:0] compare_bucket;
  logic [27:0] patched_bucket;
  logic        same_bucket;
  logic [3:0]  compare_eq;
  logic [3:0]  compare_live;
  logic [3:0]  patched_eq;
  logic [3:0]  patched_live;

  // Buckets never written since reset read as empty
  assign compare_bucket = compare_bypass_q  ? compare_word_q :
                          compare_written_q ? ~bucket_read_n[27:0] : 28'd0;

  // Allocation in the resolve stage this cycle
  assign same_bucket    = resolve_alloc & (resolve_hash == compare_hash_q);
  assign patched_bucket = same_bucket ? resolve_word : compare_bucket;

  // Every slot tag is compared once, and each way selects its slot's result
  logic [SLOTS-1:0] slot_eq;
  logic [SLOTS-1:0] slot_live;

  for (genvar t = 0; t < SLOTS; t++) begin : g_slot_match
    assign slot_eq[t]   = slot_valid_q[t] & (slot_tag_q[t] == compare_read_q.key_tag);
    assign slot_live[t] = slot_valid_q[t]
                        & ((slot_tag_q[t][7:0] ^ slot_tag_q[t][15:8]) == compare_hash_q);
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [5:0]  way_slot;
    logic [5:0]  patched_slot;
    logic        moved;

    assign way_slot        = compare_bucket[7*w +: 6];
    assign compare_eq[w]   = slot_eq[way_slot];
    assign compare_live[w] = compare_bucket[7*w+6] & slot_live[way_slot];

    // A way naming the slot being allocated now sees its new tag
    assign patched_slot    = patched_bucket[7*w +: 6];
    assign moved           = resolve_alloc & (patched_slot == candidate_q);
    assign patched_eq[w]   = moved ? (resolve_read.key_tag == compare_read_q.key_tag)
                                   : compare_eq[w];
    assign patched_live[w] = moved ? (patched_bucket[7*w+6] & same_bucket)
                                   : compare_live[w];
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= compare_valid_q;
    end
    resolve_read_n   <= ~compare_read_q;
    resolve_hash_n   <= ~compare_hash_q;
    resolve_bucket_q <= patched_bucket;
    resolve_eq_q     <= patched_eq;
    resolve_live_q   <= patched_live;
  end

  assign resolve_hit     = |resolve_eq_q;
  assign resolve_alloc   = resolve_valid_q & ~resolve_hit;
  assign resolve_hit_way = resolve_eq_q[0] ? 2'd0 :
                           resolve_eq_q[1] ? 2'd1 :
                           resolve_eq_q[2] ? 2'd2 : 2'd3;

  // Invalid or stale way first, else round robin replacement
  assign resolve_free_way = ~resolve_live_q[0] ? 2'd0 :
                            ~resolve_live_q[1] ? 2'd1 :
                            ~resolve_live_q[2] ? 2'd2 :
                            ~resolve_live_q[3] ? 2'd3 : replace_pointer_q;

  // The Yosys Verilog of a variable part-select write loses the other ways
  // under Verilator, so each way selects its own field.
  for (genvar w = 0; w < 4; w++) begin : g_word
    assign resolve_word[7*w +: 7] = (resolve_free_way == 2'(w)) ? {1'b1, candidate_q}
                                                                 : resolve_bucket_q[7*w +: 7];
  end

  assign resolve_slot = resolve_hit ? resolve_bucket_q[7*resolve_hit_way +: 6] : candidate_q;
  assign port_busy    = resolve_alloc;

  // Slot table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q      <= '0;
      bucket_empty_q    <= '1;
      replace_pointer_q <= 2'd0;
    end else if (resolve_alloc) begin
      slot_valid_q[candidate_q]        <= 1'b1;
      bucket_empty_q[resolve_hash]     <= 1'b0;
      if (&resolve_live_q) begin
        replace_pointer_q <= replace_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_alloc) begin
      slot_tag_q[candidate_q] <= resolve_read.key_tag;
    end
  end

  // ==========================================================================
  // Slot map macro
  // ==========================================================================

  rcs_sram256_wrapper u_slot_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (resolve_alloc | read_valid),
    .we            (resolve_alloc),
    .addr_n        (~(resolve_alloc ? resolve_hash : read_hash)),
    .write_data_n  (~{4'd0, resolve_word}),
    .read_data_n   (bucket_read_n),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_alt   (bist_op_alt),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Dispatch port registers
  // ==========================================================================

  // Entry, channel, die and retire slot are held inverted, so the kit
  // flop's QN drives each partition port without an inverter.
  logic        dispatch_valid_q;
  logic [1:0]  disp_chan_n;
  logic [2:0]  disp_die_n;
  logic [63:0] disp_entry_n;
  logic [5:0]  retire_slot_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q <= 1'b0;
      disp_valid       <= 4'd0;
      disp_chan_n      <= '1;
      disp_die_n       <= '1;
      disp_entry_n     <= '1;
      retire_valid     <= 1'b0;
      retire_slot_n    <= '1;
    end else begin
      dispatch_valid_q <= resolve_valid_q;
      for (int p = 0; p < 4; p++) begin
        disp_valid[p] <= resolve_valid_q & (resolve_read.channel[3:2] == 2'(p));
      end
      disp_chan_n   <= ~resolve_read.channel[1:0];
      disp_die_n    <= ~resolve_read.die;
      disp_entry_n  <= ~{resolve_read.host_queue, resolve_read.seq, resolve_slot,
                         resolve_read.key_tag, resolve_read.row,
                         resolve_read.sectors, resolve_read.flags};
      retire_valid  <= resolve_alloc;
      retire_slot_n <= ~candidate_q;
    end
  end

  assign disp_chan   = ~disp_chan_n;
  assign disp_die    = ~disp_die_n;
  assign disp_entry  = ~disp_entry_n;
  assign retire_slot = ~retire_slot_n;

  // ==========================================================================
  // Pin counts and free slot allocation
  // ==========================================================================

  logic [SLOTS-1:0] idle;
  logic [5:0]       dispatch_slot;

  assign dispatch_slot = disp_entry[52:47];

  rcs_top_pin_count u_pin_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .inc_valid  (dispatch_valid_q),
    .inc_slot   (dispatch_slot),
    .dec_valid  (dec_valid),
    .dec_slot   (dec_slot),
    .idle       (idle),
    .all_pinned (all_pinned)
  );

  // Slots claimed by the resolve and dispatch stages are not free yet
  logic [SLOTS-1:0] resolve_mask;
  logic [SLOTS-1:0] dispatch_mask;
  logic [SLOTS-1:0] free_unclaimed;
  logic [SLOTS-1:0] free_counted;
  logic [SLOTS-1:0] free_upper;
  logic [5:0]       alloc_pointer_q;
  logic [5:0]       candidate_next;

  for (genvar t = 0; t < SLOTS; t++) begin : g_claim
    assign resolve_mask[t]  = resolve_valid_q & (resolve_slot == 6'(t));
    assign dispatch_mask[t] = dispatch_valid_q & (dispatch_slot == 6'(t));
  end

  assign free_counted   = idle & ~dispatch_mask;
  assign free_unclaimed = free_counted & ~resolve_mask;
  assign free_upper     = free_unclaimed & ({SLOTS{1'b1}} << alloc_pointer_q);

  // Round robin from the allocation pointer
  always_comb begin
    candidate_next = 6'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_unclaimed[s]) begin
        candidate_next = 6'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_upper[s]) begin
        candidate_next = 6'(s);
      end
    end
  end

  // Free slot count, adder tree
  logic [31:0][1:0] count_l1;
  logic [15:0][2:0] count_l2;
  logic [7:0][3:0]  count_l3;
  logic [3:0][4:0]  count_l4;
  logic [1:0][5:0]  count_l5;
  logic [6:0]       free_count_next;
  logic [6:0]       free_count_q;

  for (genvar i = 0; i < 32; i++) begin : g_count_l1
    assign count_l1[i] = 2'(free_counted[2*i]) + 2'(free_counted[2*i+1]);
  end
  for (genvar i = 0; i < 16; i++) begin : g_count_l2
    assign count_l2[i] = 3'(count_l1[2*i]) + 3'(count_l1[2*i+1]);
  end
  for (genvar i = 0; i < 8; i++) begin : g_count_l3
    assign count_l3[i] = 4'(count_l2[2*i]) + 4'(count_l2[2*i+1]);
  end
  for (genvar i = 0; i < 4; i++) begin : g_count_l4
    assign count_l4[i] = 5'(count_l3[2*i]) + 5'(count_l3[2*i+1]);
  end
  for (genvar i = 0; i < 2; i++) begin : g_count_l5
    assign count_l5[i] = 6'(count_l4[2*i]) + 6'(count_l4[2*i+1]);
  end
  assign free_count_next = 7'(count_l5[0]) + 7'(count_l5[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q     <= 6'd0;
      alloc_pointer_q <= 6'd0;
      free_count_q    <= 7'(SLOTS);
    end else begin
      candidate_q  <= candidate_next;
      free_count_q <= free_count_next;
      if (resolve_alloc) begin
        alloc_pointer_q <= candidate_q + 6'd1;
      end
    end
  end

  // Each read in flight may still claim one free slot
  logic [2:0] in_flight;

  assign in_flight = 3'(address_valid_q) + 3'(array_valid_q) + 3'(compare_valid_q)
                   + 3'(resolve_valid_q) + 3'(dispatch_valid_q);
  assign slot_room = free_count_q > 7'(in_flight);

endmodule
