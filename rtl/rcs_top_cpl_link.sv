// ============================================================================
// rcs_top_cpl_link.sv  Completion link output register
// ============================================================================

module rcs_top_cpl_link
  import rcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_read_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_read_data,
  output logic        cfg_read_busy,

  input  logic        drain_valid,
  input  logic [42:0] drain_data,
  output logic        drain_pop,
  output logic        release_valid,
  output logic [3:0]  release_queue,

  output logic        host_cpl_valid,
  input  logic        host_cpl_ready,
  output logic [63:0] host_cpl_data
);

  // Configuration response waiting for the output register
  logic        response_valid_q;
  logic [11:0] response_addr_q;
  logic [31:0] response_data_q;
  logic        outstanding_q;
  logic        output_free;
  logic        output_is_cfg;
  logic        cfg_sent;
  logic [63:0] host_cpl_data_n;

  assign output_free   = ~host_cpl_valid | host_cpl_ready;
  assign output_is_cfg = host_cpl_data[63:62] == CPL_CFG;
  assign cfg_sent      = host_cpl_valid & host_cpl_ready & output_is_cfg;
  assign drain_pop     = output_free & ~response_valid_q & drain_valid;
  assign cfg_read_busy = outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      outstanding_q    <= 1'b0;
    end else begin
      if (cfg_read_valid) begin
        response_valid_q <= 1'b1;
        outstanding_q    <= 1'b1;
      end else if (output_free) begin
        response_valid_q <= 1'b0;
      end
      if (cfg_sent) begin
        outstanding_q <= 1'b0;
      end
    end
    if (cfg_read_valid) begin
      response_addr_q <= cfg_addr;
      response_data_q <= cfg_read_data;
    end
  end

  // Responses go ahead of read completions. The word is held inverted, so
  // the kit flop's QN drives the pin without an inverter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_valid  <= 1'b0;
      host_cpl_data_n <= '1;
    end else if (output_free) begin
      host_cpl_valid <= response_valid_q | drain_valid;
      if (response_valid_q) begin
        host_cpl_data_n <= ~{CPL_CFG, 18'd0, response_addr_q, response_data_q};
      end else if (drain_valid) begin
        host_cpl_data_n <= ~{CPL_READ, drain_data[42:32], 19'd0, drain_data[31:0]};
      end
    end
  end

  assign host_cpl_data = ~host_cpl_data_n;

  // Read completion transferred, its queue entry is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= host_cpl_valid & host_cpl_ready & (host_cpl_data[63:62] == CPL_READ);
    end
    release_queue <= host_cpl_data[61:58];
  end

endmodule
