// ============================================================================
// rcs_top_bist.sv  March C- controller and operation broadcast
// ============================================================================

module rcs_top_bist
  import rcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,
  input  logic [15:0] quad_fail,
  input  logic [8:0]  top_fail,

  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_op_valid,
  output logic        bist_op_write,
  output logic [7:0]  bist_op_addr,
  output logic        bist_op_data,
  output logic        bist_op_alt,

  output logic        running,
  output logic        mbist_done,
  output logic [24:0] mbist_fail
);

  // Static mode pin
  logic mode_q;

  always_ff @(posedge clk) begin
    mode_q <= mbist_mode;
  end

  // March state
  logic       running_q;
  logic       draining_q;
  logic       pass_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] address_q;
  logic [4:0] drain_count_q;
  logic       accept;

  assign accept  = start & mode_q & ~running_q & ~draining_q & ~mbist_done;
  assign running = running_q | draining_q;

  // Elements 1 to 4 read then write each word, 3 and 4 count down
  logic two_ops;
  logic down;
  logic op_write;
  logic op_data;
  logic last_address;
  logic [2:0] element_next;

  assign two_ops      = (element_q != 3'd0) & (element_q != 3'd5);
  assign down         = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write     = (element_q == 3'd0) | (two_ops & phase_q);
  assign op_data      = ((element_q == 3'd1) | (element_q == 3'd3)) ? phase_q :
                        ((element_q == 3'd2) | (element_q == 3'd4)) ? ~phase_q : 1'b0;
  assign last_address = down ? (address_q == 8'd0) : (address_q == 8'd255);
  assign element_next = element_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      draining_q    <= 1'b0;
      mbist_done    <= 1'b0;
      pass_q        <= 1'b0;
      element_q     <= 3'd0;
      phase_q       <= 1'b0;
      address_q     <= 8'd0;
      drain_count_q <= 5'd0;
    end else if (accept) begin
      running_q <= 1'b1;
      pass_q    <= 1'b0;
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      address_q <= 8'd0;
    end else if (running_q) begin
      if (two_ops && !phase_q) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (!last_address) begin
          address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
        end else if (element_q != 3'd5) begin
          element_q <= element_next;
          address_q <= ((element_next == 3'd3) | (element_next == 3'd4)) ? 8'd255 : 8'd0;
        end else if (!pass_q) begin
          pass_q    <= 1'b1;
          element_q <= 3'd0;
          address_q <= 8'd0;
        end else begin
          running_q     <= 1'b0;
          draining_q    <= 1'b1;
          drain_count_q <= 5'(BIST_DRAIN_CYCLES - 1);
        end
      end
    end else if (draining_q) begin
      if (drain_count_q == 5'd0) begin
        draining_q <= 1'b0;
        mbist_done <= 1'b1;
      end else begin
        drain_count_q <= drain_count_q - 5'd1;
      end
    end
  end

  // Operation register, then broadcast register
  logic       clear_q;
  logic       op_valid_q;
  logic       op_write_q;
  logic [7:0] op_addr_q;
  logic       op_data_q;
  logic       op_alt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q       <= 1'b0;
      op_valid_q    <= 1'b0;
      op_write_q    <= 1'b0;
      op_addr_q     <= 8'd0;
      op_data_q     <= 1'b0;
      op_alt_q      <= 1'b0;
      bist_mode     <= 1'b0;
      bist_clear    <= 1'b0;
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_op_addr  <= 8'd0;
      bist_op_data  <= 1'b0;
      bist_op_alt   <= 1'b0;
    end else begin
      clear_q       <= accept;
      op_valid_q    <= running_q;
      op_write_q    <= op_write;
      op_addr_q     <= address_q;
      op_data_q     <= op_data;
      op_alt_q      <= pass_q;
      bist_mode     <= mode_q;
      bist_clear    <= clear_q;
      bist_op_valid <= op_valid_q;
      bist_op_write <= op_write_q;
      bist_op_addr  <= op_addr_q;
      bist_op_data  <= op_data_q;
      bist_op_alt   <= op_alt_q;
    end
  end

  // Fail bits, macro order of the register map
  logic [15:0] quad_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_fail_q <= 16'd0;
      mbist_fail  <= 25'd0;
    end else begin
      quad_fail_q <= quad_fail;
      mbist_fail  <= {top_fail, quad_fail_q};
    end
  end

endmodule
