// ============================================================================
// rcs_quad_bank_port.sv  Bank port arbiter and read pipeline
// ============================================================================

module rcs_quad_bank_port
  import rcs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             write_valid,
  input  logic [BANK_ADDR_BITS-1:0]        write_address,

  input  logic                             select,
  input  logic [DIE_BITS-1:0]              select_die,
  input  logic [INDEX_BITS-1:0]            select_index,
  input  logic                             select_lane,

  input  logic [CHANNEL_DIES-1:0]                  refill_request,
  input  logic [CHANNEL_DIES-1:0][INDEX_BITS-1:0]  refill_index,
  output logic [CHANNEL_DIES-1:0]                  refill_launch,

  output logic                             port_enable,
  output logic                             port_write,
  output logic [BANK_ADDR_BITS-1:0]        port_address,

  output logic                             issue_launch,
  output logic [DIE_BITS-1:0]              launch_die,
  output logic [INDEX_BITS-1:0]            launch_index,

  output logic                             desc_valid,
  output logic                             desc_lane,
  output logic                             desc_next,
  output logic                             desc_lane_next,
  output logic                             return_valid,
  output logic [DIE_BITS-1:0]              read_die,
  output logic [INDEX_BITS-1:0]            read_index
);

  // ==========================================================================
  // Issue read holding register
  // ==========================================================================

  logic                  hold_valid;
  logic [DIE_BITS-1:0]   hold_die;
  logic [INDEX_BITS-1:0] hold_index;
  logic                  hold_lane;
  logic                  issue_wanted;
  logic                  issue_lane;

  assign issue_wanted = hold_valid || select;
  assign launch_die   = hold_valid ? hold_die : select_die;
  assign launch_index = hold_valid ? hold_index : select_index;
  assign issue_lane   = hold_valid ? hold_lane : select_lane;

  // Write first, then the issue read, then the refill read
  assign issue_launch = issue_wanted && !write_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (select && write_valid) begin
      hold_valid <= 1'b1;
    end else if (issue_launch) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      hold_die   <= select_die;
      hold_index <= select_index;
      hold_lane  <= select_lane;
    end
  end

  // ==========================================================================
  // Refill read
  // ==========================================================================

  logic                  refill_found;
  logic [DIE_BITS-1:0]   refill_die;
  logic                  refill_go;

  always_comb begin
    refill_found = 1'b0;
    refill_die   = '0;
    for (int d = CHANNEL_DIES - 1; d >= 0; d--) begin
      if (refill_request[d]) begin
        refill_found = 1'b1;
        refill_die   = DIE_BITS'(d);
      end
    end
  end

  assign refill_go = refill_found && !write_valid && !issue_wanted;

  always_comb begin
    for (int d = 0; d < CHANNEL_DIES; d++) begin
      refill_launch[d] = refill_go && (refill_die == DIE_BITS'(d));
    end
  end

  // ==========================================================================
  // Port request to the wrapper
  // ==========================================================================

  assign port_enable = write_valid || issue_launch || refill_go;
  assign port_write  = write_valid;

  always_comb begin
    if (write_valid) begin
      port_address = write_address;
    end else if (issue_wanted) begin
      port_address = {launch_die, launch_index};
    end else begin
      port_address = {refill_die, refill_index[refill_die]};
    end
  end

  // ==========================================================================
  // Read pipeline beside the bank
  // ==========================================================================

  logic                  address_issue;
  logic                  address_refill;
  logic [DIE_BITS-1:0]   address_die;
  logic [INDEX_BITS-1:0] address_index;
  logic                  address_lane;
  logic                  macro_issue;
  logic                  macro_refill;
  logic [DIE_BITS-1:0]   macro_die;
  logic [INDEX_BITS-1:0] macro_index;
  logic                  macro_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_issue  <= 1'b0;
      address_refill <= 1'b0;
      macro_issue    <= 1'b0;
      macro_refill   <= 1'b0;
      desc_valid     <= 1'b0;
      return_valid   <= 1'b0;
    end else begin
      address_issue  <= issue_launch;
      address_refill <= refill_go;
      macro_issue    <= address_issue;
      macro_refill   <= address_refill;
      desc_valid     <= macro_issue;
      return_valid   <= macro_refill;
    end
  end

  assign desc_next      = macro_issue;
  assign desc_lane_next = macro_lane;

  always_ff @(posedge clk) begin
    address_die   <= port_address[BANK_ADDR_BITS-1:INDEX_BITS];
    address_index <= port_address[INDEX_BITS-1:0];
    address_lane  <= issue_lane;
    macro_die     <= address_die;
    macro_index   <= address_index;
    macro_lane    <= address_lane;
    read_die      <= macro_die;
    read_index    <= macro_index;
    desc_lane     <= macro_lane;
  end

endmodule
