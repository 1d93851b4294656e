// ============================================================================
// reset_pipe.sv   Reset sampling and distribution
// ============================================================================

module reset_pipe #(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rpt_clk,
  input  logic                   rst_n,
  input  logic                   rpt_rst_n,
  output logic [CORE_COPIES-1:0] rst_core_n,
  output logic                   rst_rpt_n,
  output logic                   rst_port_n,
  output logic                   rpt_hold
);

  // --------------------------------------------------------------------------
  // Block reset
  // --------------------------------------------------------------------------
  // A low sample clears every stage at once and the release ripples through
  // them, so the order of the outputs holds for a reset of any length.
  logic rst_sample_n;
  logic rst_stage_n;
  logic rst_done_n;

  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
    rst_stage_n  <= rst_sample_n;
    rst_done_n   <= rst_stage_n & rst_sample_n;
  end

  // --------------------------------------------------------------------------
  // Report reset
  // --------------------------------------------------------------------------
  logic rpt_sample_n;

  always_ff @(posedge rpt_clk) begin
    rpt_sample_n <= rpt_rst_n;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // The hold reaches the divide enable one cycle after both domains enter
  // reset, so the report domain is cleared on a divided edge before rpt_clk
  // speeds up. It drops one cycle before the resets are released, so the last
  // core-rate edge still finds the report domain in reset. The estimate port
  // closes one cycle ahead of the core and also for the report reset.
  always_ff @(posedge clk) begin
    rst_rpt_n  <= rst_done_n & rpt_sample_n;
    rst_port_n <= rst_stage_n & rst_sample_n & rpt_sample_n;
    rpt_hold   <= ~rst_stage_n;
  end

  // Each unit takes its own copy of the last core stage, so that no reset net
  // spans the strip. The copies are kept, since synthesis would merge them.
  for (genvar copy = 0; copy < CORE_COPIES; copy++) begin : g_core
    (* keep *)
    always_ff @(posedge clk) begin
      rst_core_n[copy] <= rst_done_n;
    end
  end

  // First block reset at every unit
  // Simulation only. The flag arms the assertions of the units once every
  // core copy has been low in the same cycle.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (|rst_core_n) else catboat_pmi_pkg::reset_seen <= 1'b1;
  end
`endif

endmodule
