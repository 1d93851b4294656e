// ============================================================================
// sram_256x32.sv   Wrapper of one 256x32 single-port macro
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Held idle in shift so that scan data never writes the array
  logic ce;

  assign ce = enable & ~scan_en;

  // Clock on accesses only
  // The macro draws its clock pin's energy on every edge, whatever its chip
  // enable, so its clock is gated by the same registered enable. Shift opens
  // the gate and leaves the array idle.
  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
