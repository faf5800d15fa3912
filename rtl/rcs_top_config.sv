// ============================================================================
// rcs_top_config.sv  Configuration and status registers
// ============================================================================

module rcs_top_config
  import rcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        cfg_write_valid,
  input  logic [11:0] cfg_addr,
  input  logic [7:0]  cfg_write_data,
  output logic [31:0] cfg_read_data,
  input  logic        bad_packet,

  input  logic        all_pinned,
  input  logic [63:0] drop_count,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [24:0] bist_fail,

  output logic [7:0]  age_limit,
  output logic        bist_start
);

  // Drop counter port registers
  logic [3:0][15:0] drop_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= drop_count;
    end
  end

  // Writable registers
  logic [15:0] bad_packets_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit     <= AGE_LIMIT_RESET;
      bist_start    <= 1'b0;
      bad_packets_q <= 16'd0;
    end else begin
      bist_start <= cfg_write_valid & (cfg_addr == REG_CONTROL) & cfg_write_data[0] & bist_mode;
      if (cfg_write_valid && cfg_addr == REG_AGE_LIMIT) begin
        age_limit <= cfg_write_data[7:0];
      end
      if (bad_packet && bad_packets_q != 16'hffff) begin
        bad_packets_q <= bad_packets_q + 16'd1;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (cfg_addr)
      REG_ID:              cfg_read_data = BLOCK_ID;
      REG_AGE_LIMIT:       cfg_read_data = {24'd0, age_limit};
      REG_STATUS:          cfg_read_data = {30'd0, bist_mode, all_pinned};
      REG_DROP_COUNT0:     cfg_read_data = {16'd0, drop_count_q[0]};
      REG_DROP_COUNT0 + 1: cfg_read_data = {16'd0, drop_count_q[1]};
      REG_DROP_COUNT0 + 2: cfg_read_data = {16'd0, drop_count_q[2]};
      REG_DROP_COUNT0 + 3: cfg_read_data = {16'd0, drop_count_q[3]};
      REG_BAD_PACKETS:     cfg_read_data = {16'd0, bad_packets_q};
      REG_BIST_STATUS:     cfg_read_data = {29'd0, |bist_fail, bist_running, bist_done};
      REG_BIST_FAIL:       cfg_read_data = {7'd0, bist_fail};
      default:             cfg_read_data = 32'd0;
    endcase
  end

endmodule
