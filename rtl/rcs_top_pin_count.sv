// ============================================================================
// rcs_top_pin_count.sv  Slot pin counters, one increment, four decrements
// ============================================================================

module rcs_top_pin_count
  import rcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             inc_valid,
  input  logic [5:0]       inc_slot,
  input  logic [3:0]       dec_valid,
  input  logic [23:0]      dec_slot,
  output logic [SLOTS-1:0] idle,
  output logic             all_pinned
);

  // Slot decoders, shared by all counters
  logic [7:0]      inc_high;
  logic [7:0]      inc_low;
  logic [3:0][7:0] dec_high;
  logic [3:0][7:0] dec_low;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    assign inc_high[i] = inc_valid & (inc_slot[5:3] == 3'(i));
    assign inc_low[i]  = inc_slot[2:0] == 3'(i);
    for (genvar p = 0; p < 4; p++) begin : g_dec
      assign dec_high[p][i] = dec_valid[p] & (dec_slot[6*p+3 +: 3] == 3'(i));
      assign dec_low[p][i]  = dec_slot[6*p +: 3] == 3'(i);
    end
  end

  // Counters
  logic [SLOTS-1:0][PIN_BITS-1:0] pin_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       inc;
    logic [3:0] dec_hit;
    logic [2:0] dec_count;
    logic [4:0] low_sum;
    logic       carry;
    logic       borrow;
    logic [PIN_BITS-4:0] high;

    assign inc = inc_high[s / 8] & inc_low[s % 8];

    for (genvar p = 0; p < 4; p++) begin : g_dec
      assign dec_hit[p] = dec_high[p][s / 8] & dec_low[p][s % 8];
    end

    assign dec_count = 3'(dec_hit[0]) + 3'(dec_hit[1]) + 3'(dec_hit[2]) + 3'(dec_hit[3]);
    // Low three bits add the change, the rest take its carry or borrow
    assign low_sum   = 5'(pin_q[s][2:0]) + 5'(inc) - 5'(dec_count);
    assign borrow    = low_sum[4];
    assign carry     = low_sum[3] & ~low_sum[4];
    assign high      = pin_q[s][PIN_BITS-1:3];
    assign idle[s]   = pin_q[s] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_q[s] <= '0;
      end else begin
        pin_q[s][2:0] <= low_sum[2:0];
        if (carry) begin
          pin_q[s][PIN_BITS-1:3] <= high + 1'b1;
        end else if (borrow) begin
          pin_q[s][PIN_BITS-1:3] <= high - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_pinned <= 1'b0;
    end else begin
      all_pinned <= ~|idle;
    end
  end

endmodule
