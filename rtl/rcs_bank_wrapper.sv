// ============================================================================
// rcs_bank_wrapper.sv  Pending bank macro with BIST access
// ============================================================================

module rcs_bank_wrapper
  import rcs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       enable,
  input  logic                       write,
  input  logic [BANK_ADDR_BITS-1:0]  address,
  input  logic [ENTRY_BITS-1:0]      write_data,
  output logic [ENTRY_BITS-1:0]      read_data,

  input  logic                       bist_mode,
  input  logic                       bist_clear,
  input  logic                       bist_op_valid,
  input  logic                       bist_op_write,
  input  logic [7:0]                 bist_op_addr,
  input  logic                       bist_op_data,
  input  logic                       bist_op_alt,
  output logic                       bist_fail
);

  // ==========================================================================
  // Functional input registers
  // ==========================================================================

  logic                      enable_q;
  logic                      write_q;
  logic [BANK_ADDR_BITS-1:0] address_q;
  logic [ENTRY_BITS-1:0]     write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // ==========================================================================
  // BIST input registers
  // ==========================================================================

  logic                      bist_enable_q;
  logic                      bist_write_q;
  logic [BANK_ADDR_BITS-1:0] bist_address_q;
  logic                      bist_even_q;
  logic                      bist_odd_q;

  // Operations above the 128 words of this bank are ignored
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_enable_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_mode && bist_op_valid && !bist_op_addr[7];
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q   <= bist_op_write;
    bist_address_q <= bist_op_addr[BANK_ADDR_BITS-1:0];
    bist_even_q    <= bist_op_data;
    bist_odd_q     <= bist_op_data ^ bist_op_alt;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic                      macro_enable;
  logic                      macro_write;
  logic [BANK_ADDR_BITS-1:0] macro_address;
  logic [ENTRY_BITS-1:0]     macro_write_data;
  logic [ENTRY_BITS-1:0]     bist_word;
  logic [ENTRY_BITS-1:0]     macro_read_data;

  // Background bit i is (i mod 2) XOR the data bit when alternating
  always_comb begin
    for (int i = 0; i < ENTRY_BITS; i++) begin
      bist_word[i] = (i % 2 == 1) ? bist_odd_q : bist_even_q;
    end
  end

  assign macro_enable     = bist_mode ? bist_enable_q : enable_q;
  assign macro_write      = bist_mode ? bist_write_q : write_q;
  assign macro_address    = bist_mode ? bist_address_q : address_q;
  assign macro_write_data = bist_mode ? bist_word : write_data_q;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Read data register, also the descriptor port register
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic                  compare_macro;
  logic                  compare_data;
  logic                  expect_even_macro;
  logic                  expect_odd_macro;
  logic                  expect_even_data;
  logic                  expect_odd_data;
  logic [ENTRY_BITS-1:0] expected_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_macro <= 1'b0;
      compare_data  <= 1'b0;
    end else begin
      compare_macro <= bist_mode && bist_enable_q && !bist_write_q;
      compare_data  <= compare_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_macro <= bist_even_q;
    expect_odd_macro  <= bist_odd_q;
    expect_even_data  <= expect_even_macro;
    expect_odd_data   <= expect_odd_macro;
  end

  always_comb begin
    for (int i = 0; i < ENTRY_BITS; i++) begin
      expected_word[i] = (i % 2 == 1) ? expect_odd_data : expect_even_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_data && read_data != expected_word) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
