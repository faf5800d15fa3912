// ============================================================================
// rcs_top_skid.sv  Skid buffer with registered ready
// ============================================================================

module rcs_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             room,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             transfer;
  logic             main_free;
  logic             skid_valid_next;

  assign transfer  = in_valid & in_ready;
  assign main_free = ~out_valid | out_take;

  // Ready is low while the skid register is full or the sender lacks room
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q | transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready     <= 1'b0;
      out_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      in_ready     <= ~skid_valid_next & room;
      skid_valid_q <= skid_valid_next;
      if (main_free) begin
        out_valid <= skid_valid_q | transfer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid_q ? skid_data_q : in_data;
    end
    if (!main_free && transfer) begin
      skid_data_q <= in_data;
    end
  end

endmodule
