// ============================================================================
// rcs_quad_round_robin.sv  Round-robin pick from a pointer
// ============================================================================

module rcs_quad_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] pointer,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  logic [WIDTH-1:0]       upper;
  logic                   upper_found;
  logic [INDEX_WIDTH-1:0] upper_index;
  logic [INDEX_WIDTH-1:0] lower_index;

  // Requests at or above the pointer
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && (i >= int'(pointer));
    end
  end

  // Lowest request of each group
  always_comb begin
    upper_found = 1'b0;
    upper_index = '0;
    lower_index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_found = 1'b1;
        upper_index = INDEX_WIDTH'(i);
      end
      if (request[i]) begin
        lower_index = INDEX_WIDTH'(i);
      end
    end
  end

  assign found = |request;
  assign index = upper_found ? upper_index : lower_index;

endmodule
