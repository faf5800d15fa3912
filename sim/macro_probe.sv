// ============================================================================
// macro_probe.sv  Macros that print their chip enable, for macro_reset_tb.sv
// ============================================================================

// Each probe stands in for a macro of the kit under its name and holds the
// project's behavioural model of that macro, whose module the calling script
// (scripts/macro_reset_sim.py) renames to NAME_model in a copy of its own. A
// probe prints its instance once at the start, and every rising edge at
// which its chip enable is not low (high or unknown), in picoseconds.

`timescale 1ps/1ps

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram7_128x64_model u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  initial $display("MACRO %m");

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      $display("CE %0t %m %b %b", $time, ce_in, we_in);
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram7_256x32_model u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial $display("MACRO %m");

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      $display("CE %0t %m %b %b", $time, ce_in, we_in);
    end
  end

endmodule
