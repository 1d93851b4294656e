// ============================================================================
// report_clock.sv   Report clock divider, gate and phase marker
// ============================================================================

module report_clock (
  input  logic clk,
  input  logic rpt_hold,
  input  logic scan_en,
  output logic rpt_clk,
  output logic rpt_phase
);

  // --------------------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------------------
  // The hold is the reset of both registers. It opens the gate on every edge
  // and keeps the phase marker low, and the divide restarts from its release.
  logic divide_enable;

  always_ff @(posedge clk) begin
    divide_enable <= rpt_hold | ~divide_enable;
    rpt_phase     <= ~rpt_hold & ~divide_enable;
  end

  // --------------------------------------------------------------------------
  // Report clock gate
  // --------------------------------------------------------------------------
  clock_gate u_gate (
    .clk       (clk),
    .enable    (divide_enable),
    .scan_en   (scan_en),
    .gated_clk (rpt_clk)
  );

endmodule
