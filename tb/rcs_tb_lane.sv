// ============================================================================
// rcs_tb_lane.sv  Cipher lane model with request room
// ============================================================================

`timescale 1ns/1ps

module rcs_tb_lane
  import rcs_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         req_valid,
  input  logic [34:0]  req_data,
  output logic         ready,
  output int unsigned  request_count,
  output int unsigned  reload_count,
  output int unsigned  error_count
);

  logic [34:0]  waiting [$];
  int unsigned  rng;
  int unsigned  room;
  bit           schedule_valid;
  logic [15:0]  schedule_tag;
  bit           low_run;
  int unsigned  low_count;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng            = seed_for(seed, 200 + LANE);
    room           = lane_room_min;
    schedule_valid = 0;
    schedule_tag   = '0;
    low_run        = 0;
    low_count      = 0;
    ready          = 0;
    request_count  = 0;
    reload_count   = 0;
    error_count    = 0;
  end

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + next_random(rng) % (high - low + 1);
  endfunction

  task automatic report(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL cycle %0d lane %0d: %s", cycle, LANE, message);
  endtask

  always @(negedge clk) begin
    bit arrival;
    bit ready_now;

    if (!rst_n) begin
      waiting.delete();
      room           = pick(lane_room_min, lane_room_max);
      schedule_valid = 0;
      low_run        = 0;
      low_count      = 0;
      ready          = 0;
    end else begin

      // Request arrival, always taken
      arrival = req_valid;
      if (arrival) begin
        if (waiting.size() >= room) begin
          report($sformatf("request overflows the lane's room of %0d", room));
        end
        waiting.push_back(req_data);
        request_count = request_count + 1;
      end

      // Key schedule, reloaded when the tag changes
      if (waiting.size() > 0 && (next_random(rng) % 100) < lane_take_pct) begin
        if (!schedule_valid || schedule_tag != waiting[0][15:0]) begin
          reload_count = reload_count + 1;
        end
        schedule_valid = 1;
        schedule_tag   = waiting[0][15:0];
        void'(waiting.pop_front());
      end
      if (waiting.size() == 0 && (next_random(rng) % 100) < 5) begin
        room = pick(lane_room_min, lane_room_max);
      end

      // Room counts the requests of this cycle
      ready_now = !lane_force_low[LANE] && (int'(room) - int'(waiting.size()) >= 2);
      ready     = ready_now;

      // At most two requests from the first low cycle on
      if (!ready_now) begin
        if (!low_run) begin
          low_run   = 1;
          low_count = 0;
        end
        if (arrival) begin
          low_count = low_count + 1;
          if (low_count > 2) begin
            report($sformatf("request number %0d since lane_ready fell", low_count));
          end
        end
      end else begin
        low_run = 0;
      end
    end
  end

endmodule
