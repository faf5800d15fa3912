// ============================================================================
// rcs_quad_intake.sv  Dispatch intake and free index allocation
// ============================================================================

module rcs_quad_intake
  import rcs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic                                     disp_valid,
  input  logic [CHANNEL_BITS-1:0]                  disp_chan,
  input  logic [DIE_BITS-1:0]                      disp_die,
  input  logic [ENTRY_BITS-1:0]                    disp_entry,

  input  logic [CHANNELS-1:0]                      issue_launch,
  input  logic [CHANNELS-1:0][DIE_BITS-1:0]        launch_die,
  input  logic [CHANNELS-1:0][INDEX_BITS-1:0]      launch_index,

  output logic [CHANNELS-1:0]                      write_valid,
  output logic [BANK_ADDR_BITS-1:0]                write_address,
  output logic [ENTRY_BITS-1:0]                    write_data,
  output logic [CHANNELS-1:0][CHANNEL_DIES-1:0]            arrive,
  output logic [INDEX_BITS-1:0]                    arrive_index,
  output logic [SLOT_BITS-1:0]                     arrive_slot
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                    valid_q;
  logic [CHANNEL_BITS-1:0] chan_q;
  logic [DIE_BITS-1:0]     die_q;
  logic [ENTRY_BITS-1:0]   entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    chan_q  <= disp_chan;
    die_q   <= disp_die;
    entry_q <= disp_entry;
  end

  // ==========================================================================
  // Free index of the region
  // ==========================================================================

  logic [CHANNELS-1:0][CHANNEL_DIES-1:0][REGION_ENTRIES-1:0] used;
  logic [REGION_ENTRIES-1:0]                         region;
  logic [INDEX_BITS-1:0]                             free_index;

  assign region = used[chan_q][die_q];

  // Dispatch credits guarantee a free index
  always_comb begin
    free_index = '0;
    for (int i = REGION_ENTRIES - 1; i >= 0; i--) begin
      if (!region[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
  end

  // Taken at write launch, freed at issue launch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int d = 0; d < CHANNEL_DIES; d++) begin
          for (int i = 0; i < REGION_ENTRIES; i++) begin
            if (valid_q && chan_q == CHANNEL_BITS'(c) && die_q == DIE_BITS'(d) && free_index == INDEX_BITS'(i)) begin
              used[c][d][i] <= 1'b1;
            end else if (issue_launch[c] && launch_die[c] == DIE_BITS'(d) && launch_index[c] == INDEX_BITS'(i)) begin
              used[c][d][i] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Write launch and window arrival
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_valid[c] = valid_q && chan_q == CHANNEL_BITS'(c);
      for (int d = 0; d < CHANNEL_DIES; d++) begin
        arrive[c][d] = write_valid[c] && die_q == DIE_BITS'(d);
      end
    end
  end

  assign write_address = {die_q, free_index};
  assign write_data    = entry_q;
  assign arrive_index  = free_index;
  assign arrive_slot   = entry_q[ENTRY_SLOT_LSB +: SLOT_BITS];

endmodule
