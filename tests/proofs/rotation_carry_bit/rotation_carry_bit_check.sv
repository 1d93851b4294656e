// ============================================================================
// rotation_carry_bit_check.sv   Constant carry bit of power tree 0
// ============================================================================

module rotation_carry_bit_check
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rs_start,
  input  logic        rs_active,
  input  lane_res_t   lane_res [LANES],
  input  logic [31:0] es_rdata [ES_COUNT]
);

  logic        rs_pending;
  mem_cmd_t    rs_cmd [ES_COUNT];
  logic [3:0]  group  [POINTS];

  rotation_search u_search (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .rs_start   (rs_start),
    .rs_active  (rs_active),
    .rs_pending (rs_pending),
    .lane_res   (lane_res),
    .rs_cmd     (rs_cmd),
    .es_rdata   (es_rdata),
    .group      (group)
  );

  // --------------------------------------------------------------------------
  // Carry row 3 of level 1, tree 0
  // --------------------------------------------------------------------------
  // Its inputs 3 and 4 never both have bit 7 set, and the majority of its
  // three inputs at bit 7 is 0, so bit 8 of the carry row is 0 for every
  // pair of magnitudes.
  always_comb begin
    assert (!(u_search.g_tree[0].g_level[1].stage_in[3][7] && u_search.g_tree[0].g_level[1].stage_in[4][7]));
    assert (!u_search.g_tree[0].g_level[1].stage_out[3][8]);
  end

endmodule
