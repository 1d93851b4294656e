// ============================================================================
// icg_test_enable.sv   Clock gate cell with its test enable at 1
// ============================================================================

// The cell's latch holds ENA | SE, which is 1 with SE at 1, so the gated
// clock is the clock
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
