// ============================================================================
// rcs_top_reorder.sv  Reorder banks, done flags and drain engine
// ============================================================================

module rcs_top_reorder
  import rcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   bank_write,
  input  logic [63:0]  bank_addr,
  input  logic [255:0] bank_data_n,

  output logic [7:0]   bank_busy,

  output logic         drain_valid,
  output logic [42:0]  drain_data,
  input  logic         drain_pop,

  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [7:0]   bist_op_addr,
  input  logic         bist_op_data,
  input  logic         bist_op_alt,
  output logic [7:0]   bist_fail
);

  localparam int OUT_DEPTH = 6;

  // ==========================================================================
  // Done flags
  // ==========================================================================

  // A flag toggles when its entry is written, once per pass of the queue's
  // head, so it needs no clear. Flags are stored inverted and reset high,
  // so the lookup takes the kit flop's QN without an inverter. An entry is
  // done while its flag equals the pass bit that the head gives its position.
  logic [QUEUES-1:0][127:0] flag_q;
  logic [7:0]               set_valid_q;
  logic [7:0][7:0]          set_addr_q;
  logic [7:0][15:0]         set_queue;
  logic [7:0][15:0]         set_row;

  // Set with the macro write, from the bank write copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q <= 8'd0;
    end else begin
      set_valid_q <= bank_write;
    end
    set_addr_q <= bank_addr;
  end

  // One address decoder per bank
  for (genvar b = 0; b < 8; b++) begin : g_set_decode
    for (genvar i = 0; i < 16; i++) begin : g_line
      assign set_queue[b][i] = set_valid_q[b] & (set_addr_q[b][7:4] == 4'(i));
      assign set_row[b][i]   = set_addr_q[b][3:0] == 4'(i);
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_flag_queue
    for (genvar s = 0; s < 128; s++) begin : g_flag_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          flag_q[q][s] <= 1'b1;
        end else begin
          flag_q[q][s] <= flag_q[q][s] ^ (set_queue[s % 8][q] & set_row[s % 8][s / 8]);
        end
      end
    end
  end

  // ==========================================================================
  // Head lookup, registered done[head] and done[head+1]
  // ==========================================================================

  logic [QUEUES-1:0][7:0] head_q;
  logic [QUEUES-1:0]      head_done_q;
  logic [QUEUES-1:0]      next_done_q;
  logic [QUEUES-1:0]      drained_last_q;
  logic [QUEUES-1:0]      ready;

  for (genvar q = 0; q < QUEUES; q++) begin : g_lookup
    logic [3:0] row;
    logic [3:0] row_next;
    logic [2:0] column;
    logic       pass;
    logic       pass_next_row;
    logic [7:0] row_flags;
    logic       row_next_first;

    assign pass          = head_q[q][7];
    assign row           = head_q[q][6:3];
    assign row_next      = row + 4'd1;
    assign column        = head_q[q][2:0];
    assign pass_next_row = pass ^ (row == 4'd15);

    for (genvar b = 0; b < 8; b++) begin : g_column
      assign row_flags[b] = flag_q[q][{row, 3'(b)}];
    end
    assign row_next_first = flag_q[q][{row_next, 3'd0}];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_done_q[q] <= 1'b0;
        next_done_q[q] <= 1'b0;
      end else begin
        head_done_q[q] <= row_flags[column] ~^ pass;
        next_done_q[q] <= (column == 3'd7) ? row_next_first ~^ pass_next_row
                                           : row_flags[column + 3'd1] ~^ pass;
      end
    end

    // A queue drained last cycle is judged by its next entry
    assign ready[q] = drained_last_q[q] ? next_done_q[q] : head_done_q[q];
  end

  // ==========================================================================
  // Drain select, round robin over queues
  // ==========================================================================

  logic [3:0]  select_pointer_q;
  logic [31:0] ready_twice;
  logic [31:0] ready_rotated;
  logic [3:0]  select_offset;
  logic [3:0]  select_queue;
  logic        fire;
  logic [2:0]  out_credit_q;

  assign ready_twice   = {ready, ready};
  assign ready_rotated = ready_twice >> select_pointer_q;

  always_comb begin
    select_offset = 4'd0;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (ready_rotated[i]) begin
        select_offset = 4'(i);
      end
    end
  end

  assign select_queue = select_pointer_q + select_offset;
  assign fire         = (|ready) & (out_credit_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q           <= '0;
      drained_last_q   <= '0;
      select_pointer_q <= 4'd0;
    end else begin
      drained_last_q <= '0;
      if (fire) begin
        head_q[select_queue]         <= head_q[select_queue] + 8'd1;
        drained_last_q[select_queue] <= 1'b1;
        select_pointer_q             <= select_queue + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read request, ahead of completion writes on its bank
  // ==========================================================================

  // The drain read takes the bank port first and the crossbar holds a
  // completion for that bank, so the drain never waits on a write.
  logic        request_valid_q;
  logic [3:0]  request_queue;
  logic [6:0]  request_seq;
  logic [2:0]  request_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= fire;
    end
    request_queue <= select_queue;
    request_seq   <= head_q[select_queue][6:0];
  end

  assign request_bank = request_seq[2:0];

  for (genvar b = 0; b < 8; b++) begin : g_busy
    assign bank_busy[b] = request_valid_q & (request_bank == 3'(b));
  end

  // ==========================================================================
  // Reorder banks
  // ==========================================================================

  logic [7:0][31:0] read_data_n;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    rcs_sram256_wrapper u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .ce            (bank_write[b] | bank_busy[b]),
      .we            (bank_write[b]),
      .addr_n        (~(bank_busy[b] ? {request_queue, request_seq[6:3]} : bank_addr[8*b +: 8])),
      .write_data_n  (bank_data_n[32*b +: 32]),
      .read_data_n   (read_data_n[b]),
      .bist_mode     (bist_mode),
      .bist_clear    (bist_clear),
      .bist_op_valid (bist_op_valid),
      .bist_op_write (bist_op_write),
      .bist_op_addr  (bist_op_addr),
      .bist_op_data  (bist_op_data),
      .bist_op_alt   (bist_op_alt),
      .bist_fail     (bist_fail[b])
    );
  end

  // Read tracking, wrapper input, macro, read data register. The first and
  // third tag stages are held inverted, so each stage copies the QN of the
  // one before it without an inverter.
  logic        read1_valid_q;
  logic [10:0] read1_tag_n;
  logic        read2_valid_q;
  logic        read3_valid_q;
  logic [10:0] read2_tag_q;
  logic [10:0] read3_tag_n;
  logic [10:0] read3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      read3_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= request_valid_q;
      read2_valid_q <= read1_valid_q;
      read3_valid_q <= read2_valid_q;
    end
    read1_tag_n   <= ~{request_queue, request_seq};
    read2_tag_q   <= ~read1_tag_n;
    read3_tag_n   <= ~read2_tag_q;
  end

  assign read3_tag = ~read3_tag_n;

  // ==========================================================================
  // Output queue with credits from drain select
  // ==========================================================================

  logic [OUT_DEPTH-1:0][42:0] out_q;
  logic [2:0]                 out_write_q;
  logic [2:0]                 out_read_q;
  logic [2:0]                 out_count_q;

  assign drain_valid = out_count_q != 3'd0;
  assign drain_data  = out_q[out_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_q  <= 3'd0;
      out_read_q   <= 3'd0;
      out_count_q  <= 3'd0;
      out_credit_q <= 3'(OUT_DEPTH);
    end else begin
      out_count_q  <= out_count_q + 3'(read3_valid_q) - 3'(drain_pop);
      out_credit_q <= out_credit_q - 3'(fire) + 3'(drain_pop);
      if (read3_valid_q) begin
        out_write_q <= (out_write_q == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_write_q + 3'd1;
      end
      if (drain_pop) begin
        out_read_q <= (out_read_q == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_read_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read3_valid_q) begin
      out_q[out_write_q] <= {read3_tag, ~read_data_n[read3_tag[2:0]]};
    end
  end

endmodule
