// ============================================================================
// rcs_tb_pkg.sv  Testbench knobs, random source and word helpers
// ============================================================================

`timescale 1ns/1ps

package rcs_tb_pkg;

  // Channel model knobs
  int unsigned chan_latency_min   = 8;
  int unsigned chan_latency_max   = 40;
  int unsigned chan_room_min      = 4;
  int unsigned chan_room_max      = 8;
  int unsigned chan_start_pct     = 100;
  int unsigned chan_done_gap_pct  = 0;
  int unsigned chan_bogus_permil  = 0;
  bit          chan_keep_on_reset = 0;
  int unsigned chan_ready_lag     = 0;
  bit          chan_force_low [16];
  int unsigned chan_bogus_once [16];
  bit          hold_rtag [2048];

  // Done events of this queue are made up by the channels, never submitted
  int unsigned bogus_queue        = 15;

  // Lane model knobs
  int unsigned lane_room_min      = 4;
  int unsigned lane_room_max      = 8;
  int unsigned lane_take_pct      = 100;
  bit          lane_force_low [8];

  // Random source
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned seed_for(int unsigned seed, int unsigned salt);
    int unsigned mixed;
    mixed = (seed * 32'h9E37_79B1) ^ (salt * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (mixed == 0) begin
      mixed = 32'h1234_5679;
    end
    return mixed;
  endfunction

  // Result a channel returns, a fixed function of the read
  function automatic logic [31:0] read_result(logic [10:0] rtag, logic [23:0] row);
    logic [31:0] value;
    value = {8'h00, row} * 32'h0001_9E37;
    value = value ^ {rtag, 21'h0} ^ {21'h0, rtag};
    value = value ^ (value >> 15) ^ 32'hA5C3_0F69;
    return value;
  endfunction

  // Slot map bucket of a key tag
  function automatic logic [7:0] bucket_of(logic [15:0] key_tag);
    return key_tag[15:8] ^ key_tag[7:0];
  endfunction

endpackage
