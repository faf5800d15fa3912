// ============================================================================
// rcs_top_crossbar.sv  Completion crossbar, four partitions to eight banks
// ============================================================================

module rcs_top_crossbar
  import rcs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     cpl_valid,
  output logic [3:0]     cpl_ready,
  input  logic [4*49-1:0] cpl_data,

  input  logic [7:0]     bank_busy,
  output logic [7:0]     bank_write,
  output logic [63:0]    bank_addr,
  output logic [255:0]   bank_data_n,

  output logic [3:0]     dec_valid,
  output logic [23:0]    dec_slot
);

  // Port skid buffers
  logic [3:0]       source_valid;
  logic [3:0]       source_take;
  logic [3:0][48:0] source_data;
  logic [3:0][2:0]  source_bank;

  for (genvar p = 0; p < 4; p++) begin : g_source
    rcs_top_skid #(
      .WIDTH (49)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .room      (1'b1),
      .in_valid  (cpl_valid[p]),
      .in_ready  (cpl_ready[p]),
      .in_data   (cpl_data[49*p +: 49]),
      .out_valid (source_valid[p]),
      .out_take  (source_take[p]),
      .out_data  (source_data[p])
    );

    // Reorder tag bits 2:0 are seq bits 2:0
    assign source_bank[p] = source_data[p][40:38];
  end

  // Round robin per bank, none while the drain reads it
  logic [7:0][3:0] grant;
  logic [7:0][1:0] pointer_q;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0] request;
    logic [7:0] request_twice;
    logic [2:0] rotated;
    logic [1:0] offset;
    logic [1:0] winner;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = source_valid[p] & (source_bank[p] == 3'(b)) & ~bank_busy[b];
    end

    assign request_twice = {request, request};
    assign rotated       = 3'(request_twice >> pointer_q[b]);
    assign offset        = rotated[0] ? 2'd0 :
                           rotated[1] ? 2'd1 :
                           rotated[2] ? 2'd2 : 2'd3;
    assign winner        = pointer_q[b] + offset;
    assign grant[b]      = (|request) ? (4'd1 << winner) : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q[b] <= 2'd0;
      end else if (|request) begin
        pointer_q[b] <= winner + 2'd1;
      end
    end

    // Winner's write, data inverted for the wrapper's QN-only register
    always_comb begin
      bank_addr[8*b +: 8]     = 8'd0;
      bank_data_n[32*b +: 32] = '1;
      for (int p = 0; p < 4; p++) begin
        if (grant[b][p]) begin
          bank_addr[8*b +: 8]     = {source_data[p][48:45], source_data[p][44:41]};
          bank_data_n[32*b +: 32] = ~source_data[p][31:0];
        end
      end
    end

    assign bank_write[b] = |request;
  end

  for (genvar p = 0; p < 4; p++) begin : g_take
    assign source_take[p] = grant[source_bank[p]][p];
  end

  // Pin count releases of the accepted completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 4'd0;
    end else begin
      dec_valid <= source_take;
    end
    for (int p = 0; p < 4; p++) begin
      dec_slot[6*p +: 6] <= source_data[p][37:32];
    end
  end

endmodule
