// ============================================================================
// mac_array.sv   Complex MAC lanes shared by the sequencer and pursuit
// ============================================================================

module mac_array
  import catboat_pmi_pkg::*;
(
  input  logic      clk,
  input  logic      rst_core_n,
  input  logic      scan_en,
  input  lane_op_t  seq_op      [LANES],
  input  lane_op_t  pursuit_op  [LANES],
  input  lane_op_t  combiner_op [LANES],
  output lane_res_t lane_res    [LANES]
);

  // A master that does not own the array drives zeros, so the buses are ORed
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_op_t op;

    assign op = seq_op[lane] | pursuit_op[lane] | combiner_op[lane];

    mac_lane u_lane (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .scan_en    (scan_en),
      .op         (op),
      .res        (lane_res[lane])
    );
  end

endmodule
