// ============================================================================
// rcs_sram256_wrapper.sv  256x32 macro with registers and BIST compare
// ============================================================================

module rcs_sram256_wrapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr_n,
  input  logic [31:0] write_data_n,
  output logic [31:0] read_data_n,
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic        bist_op_data,
  input  logic        bist_op_alt,
  output logic        bist_fail
);

  // Address and write data in, and read data out, are inverted at the
  // ports. The kit flop has only QN, so each register then drives the other
  // side without an inverter.
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_n_q;
  logic [31:0] write_data_n_q;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
    we_q           <= we;
    addr_n_q       <= addr_n;
    write_data_n_q <= write_data_n;
  end

  // BIST operation registers, last stage of the broadcast
  logic       bist_clear_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_alt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear_q <= 1'b0;
      bist_valid_q <= 1'b0;
    end else begin
      bist_clear_q <= bist_clear;
      bist_valid_q <= bist_op_valid;
    end
    bist_write_q <= bist_op_write;
    bist_addr_q  <= bist_op_addr;
    bist_data_q  <= bist_op_data;
    bist_alt_q   <= bist_op_alt;
  end

  // BIST multiplexer at the macro pins
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_write_data;
  logic [31:0] mem_read_data;
  logic [31:0] bist_word;

  assign bist_word      = {16{bist_alt_q, 1'b0}} ^ {32{bist_data_q}};
  assign mem_ce         = bist_mode ? bist_valid_q : ce_q;
  assign mem_we         = bist_mode ? bist_write_q : we_q;
  assign mem_addr       = bist_mode ? bist_addr_q  : ~addr_n_q;
  assign mem_write_data = bist_mode ? bist_word    : ~write_data_n_q;

  fakeram7_256x32 u_macro (
    .rd_out  (mem_read_data),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_write_data),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= mem_read_data;
  end

  assign read_data_n = ~read_data;

  // Expected word, aligned with the read data register
  logic expect1_valid_q;
  logic expect1_data_q;
  logic expect1_alt_q;
  logic expect2_valid_q;
  logic expect2_data_q;
  logic expect2_alt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect1_valid_q <= 1'b0;
      expect2_valid_q <= 1'b0;
    end else begin
      expect1_valid_q <= bist_mode & bist_valid_q & ~bist_write_q;
      expect2_valid_q <= expect1_valid_q;
    end
    expect1_data_q <= bist_data_q;
    expect1_alt_q  <= bist_alt_q;
    expect2_data_q <= expect1_data_q;
    expect2_alt_q  <= expect1_alt_q;
  end

  // Sticky compare
  logic [31:0] expect_word;
  logic        mismatch;

  assign expect_word = {16{expect2_alt_q, 1'b0}} ^ {32{expect2_data_q}};
  assign mismatch    = |(read_data ^ expect_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (expect2_valid_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
