// ============================================================================
// gate_dut.svh  Pins and instance of a level for gate-level benches
// ============================================================================

// The top is taken with RCS_TOP defined, else the partition. The partition's
// clk pin gets the clock that the top's multiplexer would select.

`ifdef RCS_TOP
  localparam int CHAINS   = SCAN_CHAINS_ALL;
  localparam int CHANNELS = 16;
  localparam int LANES    = 8;
`else
  localparam int CHAINS   = SCAN_CHAINS_QUAD;
  localparam int CHANNELS = 4;
  localparam int LANES    = 2;
`endif

  // ==========================================================================
  // Pins of both levels
  // ==========================================================================

  logic                            core_clk;
  logic                            scan_clk;
  logic                            rst_n;
  logic                            scan_mode;
  logic                            scan_en;
  logic                            mbist_mode;
  logic [CHAINS-1:0]               scan_in;
  wire  [CHAINS-1:0]               scan_out;
  wire  [CHANNELS-1:0]             chan_desc_valid;
  wire  [CHANNELS*DESC_BITS-1:0]   chan_desc_data;
  logic [CHANNELS-1:0]             chan_ready;
  logic [CHANNELS-1:0]             chan_done_valid;
  wire  [CHANNELS-1:0]             chan_done_ready;
  logic [CHANNELS*DONE_BITS-1:0]   chan_done_data;
  wire  [LANES-1:0]                lane_req_valid;
  wire  [LANES*LANE_REQ_BITS-1:0]  lane_req_data;
  logic [LANES-1:0]                lane_ready;

`ifdef RCS_TOP
  // ==========================================================================
  // Top level
  // ==========================================================================

  wire                             mbist_done;
  wire  [MACROS-1:0]               mbist_fail;
  logic                            host_req_valid;
  wire                             host_req_ready;
  logic [127:0]                    host_req_data;
  wire                             host_cpl_valid;
  logic                            host_cpl_ready;
  wire  [63:0]                     host_cpl_data;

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

  task automatic hold_level_idle();
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_cpl_ready = 1'b1;
  endtask

  task automatic print_outputs(int cycle);
    $display("OUT %0d mbist_done %b", cycle, mbist_done);
    $display("OUT %0d mbist_fail %b", cycle, mbist_fail);
    $display("OUT %0d host_req_ready %b", cycle, host_req_ready);
    $display("OUT %0d host_cpl_valid %b", cycle, host_cpl_valid);
    $display("OUT %0d host_cpl_data %b", cycle, host_cpl_data);
    print_south(cycle);
  endtask
`else
  // ==========================================================================
  // Partition
  // ==========================================================================

  wire                             clk = scan_mode ? scan_clk : core_clk;
  logic                            disp_valid;
  logic [1:0]                      disp_chan;
  logic [2:0]                      disp_die;
  logic [ENTRY_BITS-1:0]           disp_entry;
  logic                            disp_turn_full;
  wire  [CHANNELS-1:0]             disp_chan_ready;
  wire                             credit_valid;
  wire  [1:0]                      credit_chan;
  wire  [2:0]                      credit_die;
  logic                            retire_valid;
  logic [SLOT_BITS-1:0]            retire_slot;
  wire                             cpl_valid;
  logic                            cpl_ready;
  wire  [CPL_BITS-1:0]             cpl_data;
  logic [7:0]                      cfg_age_limit;
  wire  [15:0]                     cfg_drop_count;
  logic                            bist_clear;
  logic                            bist_op_valid;
  logic                            bist_op_write;
  logic [7:0]                      bist_op_addr;
  logic                            bist_op_data;
  logic                            bist_op_alt;
  wire  [CHANNELS-1:0]             bist_fail;

  rcs_quad dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_chan       (disp_chan),
    .disp_die        (disp_die),
    .disp_entry      (disp_entry),
    .disp_turn_full  (disp_turn_full),
    .disp_chan_ready (disp_chan_ready),
    .credit_valid    (credit_valid),
    .credit_chan     (credit_chan),
    .credit_die      (credit_die),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_drop_count  (cfg_drop_count),
    .bist_mode       (mbist_mode),
    .bist_clear      (bist_clear),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_alt     (bist_op_alt),
    .bist_fail       (bist_fail),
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

  task automatic hold_level_idle();
    disp_valid    = 1'b0;
    disp_chan     = '0;
    disp_die      = '0;
    disp_entry    = '0;
    disp_turn_full = 1'b0;
    retire_valid  = 1'b0;
    retire_slot   = '0;
    cpl_ready     = 1'b1;
    cfg_age_limit = AGE_LIMIT_RESET;
    bist_clear    = 1'b0;
    bist_op_valid = 1'b0;
    bist_op_write = 1'b0;
    bist_op_addr  = '0;
    bist_op_data  = 1'b0;
    bist_op_alt   = 1'b0;
  endtask

  task automatic print_outputs(int cycle);
    $display("OUT %0d disp_chan_ready %b", cycle, disp_chan_ready);
    $display("OUT %0d credit_valid %b", cycle, credit_valid);
    $display("OUT %0d credit_chan %b", cycle, credit_chan);
    $display("OUT %0d credit_die %b", cycle, credit_die);
    $display("OUT %0d cpl_valid %b", cycle, cpl_valid);
    $display("OUT %0d cpl_data %b", cycle, cpl_data);
    $display("OUT %0d cfg_drop_count %b", cycle, cfg_drop_count);
    $display("OUT %0d bist_fail %b", cycle, bist_fail);
    print_south(cycle);
  endtask
`endif

  // Every output but the scan outputs, one line a port
  task automatic print_south(int cycle);
    $display("OUT %0d chan_desc_valid %b", cycle, chan_desc_valid);
    $display("OUT %0d chan_desc_data %b", cycle, chan_desc_data);
    $display("OUT %0d chan_done_ready %b", cycle, chan_done_ready);
    $display("OUT %0d lane_req_valid %b", cycle, lane_req_valid);
    $display("OUT %0d lane_req_data %b", cycle, lane_req_data);
  endtask

  // Idle inputs, channels and lanes ready
  task automatic hold_idle();
    hold_level_idle();
    chan_ready      = '1;
    chan_done_valid = '0;
    chan_done_data  = '0;
    lane_ready      = '1;
  endtask
