// ============================================================================
// macro_reset_tb.sv  Macro accesses across resets that fall mid-traffic
// ============================================================================

`timescale 1ps/1ps

// The level is taken with RCS_TOP defined, else the partition. The macros are
// the probes of macro_probe.sv, which print every edge at which a chip enable
// is not low. This bench prints each edge's rst_n and the calling script
// (scripts/macro_reset_sim.py) judges the edges against the reset rule of the
// specification (section 8): no macro is accessed in reset.
//
// Phases, each ended by a reset of RESET_CYCLES edges:
//   power-up  rst_n low from the start, inputs idle
//   func      reads (top) or pending entries (partition) offered in every
//             cycle, kept on through the reset
//   bist      a march (top: started by a configuration write; partition:
//             operations on the BIST broadcast inputs), kept on through the
//             reset

module macro_reset_tb;
  import rcs_pkg::*;

`include "gate_dut.svh"

  localparam int  RESET_CYCLES = 16;
  localparam int  TRAFFIC      = 40;
  localparam time LOW_PHASE    = 556;
  localparam time HIGH_PHASE   = 555;

  int unsigned cycle;
  int unsigned state;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // One rising edge. Inputs change after an edge; accepted tells whether
  // the top took the offered word at it.
  bit accepted;

  task automatic edge_once();
    #(LOW_PHASE);
    $display("RST %0d %0t %b %b", cycle, $time, rst_n, mbist_mode);
`ifdef RCS_TOP
    accepted = host_req_valid && host_req_ready === 1'b1;
`else
    accepted = 1'b0;
`endif
    core_clk = 1'b1;
    #(HIGH_PHASE);
    core_clk = 1'b0;
    cycle = cycle + 1;
  endtask

`ifdef RCS_TOP
  // ==========================================================================
  // Top level stimulus
  // ==========================================================================

  function automatic logic [127:0] read_word();
    logic [127:0] word;
    word          = {random32(), random32(), random32(), random32()};
    word[127:124] = PKT_READ;
    word[123:120] = random32() % 16;
    word[119:104] = random32() % 8;
    word[103:100] = random32() % 16;
    word[99:97]   = random32() % 8;
    return word;
  endfunction

  function automatic logic [127:0] config_word(logic [11:0] address, logic [31:0] data);
    logic [127:0] word;
    word          = '0;
    word[127:124] = PKT_CFG_WRITE;
    word[43:32]   = address;
    word[31:0]    = data;
    return word;
  endfunction

  // Offers words for the given number of edges; a new word follows each
  // accepted one
  task automatic offer_reads(int edges);
    host_req_valid = 1'b1;
    host_req_data  = read_word();
    for (int i = 0; i < edges; i++) begin
      edge_once();
      if (accepted) begin
        host_req_data = read_word();
      end
    end
  endtask

  task automatic wait_ready();
    for (int i = 0; i < 40 && host_req_ready !== 1'b1; i++) begin
      edge_once();
    end
  endtask

  task automatic start_traffic();
    wait_ready();
    offer_reads(TRAFFIC);
  endtask

  task automatic start_march();
    wait_ready();
    host_req_valid = 1'b1;
    host_req_data  = config_word(REG_CONTROL, 32'h1);
    for (int i = 0; i < 40 && !accepted; i++) begin
      edge_once();
    end
    if (!accepted) begin
      $display("BENCH ERROR march start not accepted");
    end
    host_req_valid = 1'b0;
    for (int i = 0; i < TRAFFIC; i++) begin
      edge_once();
    end
  endtask

  // Kept on through the reset: a host that goes on offering reads
  task automatic keep_on_in_reset();
    host_req_valid = 1'b1;
    host_req_data  = read_word();
  endtask
`else
  // ==========================================================================
  // Partition stimulus
  // ==========================================================================

  int unsigned dispatched;

  task automatic dispatch_next();
    disp_valid = 1'b1;
    disp_chan  = dispatched % 4;
    disp_die   = (dispatched / 4) % 8;
    disp_entry = {random32(), random32()};
    dispatched = dispatched + 1;
  endtask

  task automatic start_traffic();
    for (int i = 0; i < TRAFFIC; i++) begin
      dispatch_next();
      edge_once();
    end
  endtask

  task automatic bist_op_next();
    bist_op_valid = 1'b1;
    bist_op_write = random32() % 2;
    bist_op_addr  = random32() % 128;
    bist_op_data  = random32() % 2;
    bist_op_alt   = random32() % 2;
  endtask

  task automatic start_march();
    for (int i = 0; i < TRAFFIC; i++) begin
      bist_op_next();
      edge_once();
    end
  endtask

  // Kept on through the reset: a dispatch or BIST operation in every cycle
  task automatic keep_on_in_reset();
    if (mbist_mode) begin
      bist_op_next();
    end else begin
      dispatch_next();
    end
  endtask
`endif

  task automatic reset_now();
    rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      keep_on_in_reset();
      edge_once();
    end
    hold_idle();
    rst_n = 1'b1;
  endtask

  initial begin
    state      = 32'h5EED_1234;
    cycle      = 0;
    accepted   = 1'b0;
    core_clk   = 1'b0;
    scan_clk   = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    mbist_mode = 1'b0;
    scan_in    = '0;
`ifndef RCS_TOP
    dispatched = 0;
`endif
    hold_idle();

    // Power-up reset, inputs idle
    $display("PHASE power-up %0d", cycle);
    rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      edge_once();
    end
    rst_n = 1'b1;

    // Functional traffic, then a reset with the traffic kept on
    $display("PHASE func %0d", cycle);
    start_traffic();
    reset_now();
    for (int i = 0; i < 8; i++) begin
      edge_once();
    end

    // Into bist mode in reset, a march, then a reset with it kept on
    rst_n = 1'b0;
    edge_once();
    mbist_mode = 1'b1;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      edge_once();
    end
    rst_n = 1'b1;
    $display("PHASE bist %0d", cycle);
    start_march();
    reset_now();
    for (int i = 0; i < 8; i++) begin
      edge_once();
    end
    $display("MACRO RESET END");
    $finish;
  end

endmodule
