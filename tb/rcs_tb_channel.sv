// ============================================================================
// rcs_tb_channel.sv  Channel model with dies, room and done events
// ============================================================================

`timescale 1ns/1ps

module rcs_tb_channel
  import rcs_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         desc_valid,
  input  logic [67:0]  desc_data,
  output logic         ready,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [51:0]  done_data,
  output int unsigned  rise_cycle,
  output int unsigned  work_count,
  output int unsigned  stale_count,
  output int unsigned  error_count
);

  // Work item states
  localparam int QUEUED   = 0;
  localparam int RUNNING  = 1;
  localparam int FINISHED = 2;

  // Work in the channel, oldest first
  logic [67:0]  work_desc  [$];
  int           work_state [$];
  int           work_timer [$];
  bit           work_stale [$];

  int unsigned  rng;
  int unsigned  room;
  bit           presenting;
  bit           present_bogus;
  int           present_index;
  logic [51:0]  present_word;
  bit           low_run;
  int unsigned  low_count;
  bit           ready_last;
  bit           reset_seen;
  int unsigned  reset_cycles;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng           = seed_for(seed, 100 + CHANNEL);
    room          = chan_room_min;
    presenting    = 0;
    present_bogus = 0;
    present_index = -1;
    present_word  = '0;
    low_run       = 0;
    low_count     = 0;
    ready_last    = 0;
    reset_seen    = 0;
    reset_cycles  = 0;
    ready         = 0;
    done_valid    = 0;
    done_data     = '0;
    rise_cycle    = 0;
    work_count    = 0;
    stale_count   = 0;
    error_count   = 0;
  end

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + next_random(rng) % (high - low + 1);
  endfunction

  function automatic bit chance_pct(int unsigned pct);
    return (next_random(rng) % 100) < pct;
  endfunction

  task automatic report(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL cycle %0d channel %0d: %s", cycle, CHANNEL, message);
  endtask

  function automatic int unsigned queued_count();
    int unsigned count;
    count = 0;
    foreach (work_state[i]) begin
      if (work_state[i] == QUEUED) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic bit die_busy(logic [2:0] die);
    foreach (work_desc[i]) begin
      if (!work_stale[i] && work_desc[i][66:64] == die) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [51:0] done_word(logic [67:0] descriptor);
    logic [10:0] rtag;
    logic [5:0]  slot;
    rtag = descriptor[63:53];
    slot = descriptor[52:47];
    return {rtag, slot, descriptor[66:64], read_result(rtag, descriptor[30:7])};
  endfunction

  task automatic drop_all();
    work_desc.delete();
    work_state.delete();
    work_timer.delete();
    work_stale.delete();
    presenting    = 0;
    present_bogus = 0;
    present_index = -1;
    low_run       = 0;
    low_count     = 0;
  endtask

  always @(negedge clk) begin
    bit          arrival;
    bit          transfer;
    bit          ready_now;
    int unsigned stale;

    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // Reset drops the work unless the channel is told to keep running
    if (!rst_n && !chan_keep_on_reset) begin
      drop_all();
      room       = pick(chan_room_min, chan_room_max);
      // A channel that takes rst_n through its own synchronizer keeps its
      // ready for chan_ready_lag cycles, which lets selections go on until
      // the reset reaches the partition.
      if (reset_cycles > chan_ready_lag) begin
        ready = 0;
      end
      ready_last = 0;
      done_valid = 0;
      work_count = 0;
      stale_count = 0;
    end else begin
      if (!rst_n && !reset_seen) begin
        foreach (work_stale[i]) begin
          work_stale[i] = 1;
        end
        if (presenting && !present_bogus) begin
          work_stale[present_index] = 1;
        end
      end
      reset_seen = !rst_n;

      // Done event for this cycle, held until it transfers
      if (!presenting && rst_n && !chance_pct(chan_done_gap_pct)) begin
        foreach (work_state[i]) begin
          if (!presenting && work_state[i] == FINISHED &&
              (work_stale[i] || !hold_rtag[work_desc[i][63:53]])) begin
            presenting    = 1;
            present_bogus = 0;
            present_index = i;
            present_word  = done_word(work_desc[i]);
          end
        end
        if (!presenting && (chan_bogus_once[CHANNEL] > 0 ||
                            next_random(rng) % 1000 < chan_bogus_permil)) begin
          if (chan_bogus_once[CHANNEL] > 0) begin
            chan_bogus_once[CHANNEL] = chan_bogus_once[CHANNEL] - 1;
          end
          presenting    = 1;
          present_bogus = 1;
          present_index = -1;
          present_word  = {bogus_queue[3:0], 7'(next_random(rng)), 6'(next_random(rng)),
                           3'(next_random(rng)), 32'(next_random(rng))};
        end
      end
      done_valid = presenting;
      done_data  = present_word;
      transfer   = presenting && done_ready;

      // Descriptor arrival, always taken
      arrival = rst_n && desc_valid;
      if (arrival) begin
        if (die_busy(desc_data[66:64])) begin
          report($sformatf("descriptor for die %0d, which still has a read in flight (rtag 0x%03h)",
                           desc_data[66:64], desc_data[63:53]));
        end
        if (queued_count() >= room) begin
          report($sformatf("descriptor overflows the channel's room of %0d", room));
        end
        work_desc.push_back(desc_data);
        work_state.push_back(QUEUED);
        work_timer.push_back(0);
        work_stale.push_back(0);
      end

      // Accepted done event leaves the channel
      if (transfer) begin
        if (!present_bogus) begin
          work_desc.delete(present_index);
          work_state.delete(present_index);
          work_timer.delete(present_index);
          work_stale.delete(present_index);
        end
        presenting    = 0;
        present_bogus = 0;
        present_index = -1;
      end

      // NAND reads
      foreach (work_state[i]) begin
        if (work_state[i] == RUNNING) begin
          if (work_timer[i] <= 1) begin
            work_state[i] = FINISHED;
          end else begin
            work_timer[i] = work_timer[i] - 1;
          end
        end
      end
      foreach (work_state[i]) begin
        if (work_state[i] == QUEUED) begin
          if (chance_pct(chan_start_pct)) begin
            work_state[i] = RUNNING;
            work_timer[i] = pick(chan_latency_min, chan_latency_max);
          end
          break;
        end
      end

      // Room counts the descriptors of this cycle
      if (queued_count() == 0 && chance_pct(5)) begin
        room = pick(chan_room_min, chan_room_max);
      end
      ready_now = rst_n && !chan_force_low[CHANNEL] && (int'(room) - int'(queued_count()) >= 2);
      if (!rst_n && chan_keep_on_reset) begin
        ready_now = 0;
      end
      if (ready_now && !ready_last) begin
        rise_cycle = cycle;
      end
      ready_last = ready_now;
      ready      = ready_now;

      // At most two descriptors from the first low cycle on
      if (!ready_now) begin
        if (!low_run) begin
          low_run   = 1;
          low_count = 0;
        end
        if (arrival) begin
          low_count = low_count + 1;
          if (low_count > 2) begin
            report($sformatf("descriptor number %0d since chan_ready fell", low_count));
          end
        end
      end else begin
        low_run = 0;
      end

      stale = 0;
      foreach (work_stale[i]) begin
        if (work_stale[i]) begin
          stale = stale + 1;
        end
      end
      stale_count = stale;
      work_count  = work_desc.size();
    end
  end

endmodule
