// ============================================================================
// rotation_access_check.sv   Energy buffer commands covered by the phase
// ============================================================================

module rotation_access_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rep_valid,
  input  logic                         rep_set,
  input  logic [1:0][$bits(cfg_t)-1:0] cfg_bits,
  input  cplx_t                        eb_operand,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits,
  input  logic [ES_COUNT-1:0][31:0]    es_rdata_bits,
  input  logic                         pursuit_done,
  input  logic                         combine_done,
  input  logic                         quant_done
);

  cfg_t        cfg         [2];
  logic [63:0] cb_rdata    [CB_COUNT];
  logic [31:0] es_rdata    [ES_COUNT];
  lane_op_t    seq_op      [LANES];
  lane_op_t    idle_op     [LANES];
  lane_res_t   lane_res    [LANES];
  mem_cmd_t    seq_cmd     [CB_COUNT];
  mem_cmd_t    rs_cmd      [ES_COUNT];
  logic [3:0]  group       [POINTS];
  logic        rep_take;
  logic        eb_release;
  logic        act_set;
  logic        eb_rd_en;
  logic [1:0]  eb_rd_point;
  logic        eb_rd_pol;
  logic [7:0]  eb_rd_addr;
  logic        eb_rd_odd;
  logic        rs_start;
  logic        rs_active;
  logic        rs_pending;
  logic        pursuit_start;
  logic        combine_start;
  logic        quant_start;

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar bank = 0; bank < ES_COUNT; bank++) begin : g_energy
    assign es_rdata[bank] = es_rdata_bits[bank];
  end

  // The pursuit and the combiner are left out, and their op buses are zero
  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    assign idle_op[lane] = '0;
  end

  sequencer u_sequencer (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rep_valid     (rep_valid),
    .rep_set       (rep_set),
    .rep_take      (rep_take),
    .eb_release    (eb_release),
    .cfg           (cfg),
    .act_set       (act_set),
    .eb_rd_en      (eb_rd_en),
    .eb_rd_point   (eb_rd_point),
    .eb_rd_pol     (eb_rd_pol),
    .eb_rd_addr    (eb_rd_addr),
    .eb_rd_odd     (eb_rd_odd),
    .eb_operand    (eb_operand),
    .seq_op        (seq_op),
    .lane_res      (lane_res),
    .seq_cmd       (seq_cmd),
    .cb_rdata      (cb_rdata),
    .rs_start      (rs_start),
    .rs_active     (rs_active),
    .rs_pending    (rs_pending),
    .group         (group),
    .pursuit_start (pursuit_start),
    .pursuit_done  (pursuit_done),
    .combine_start (combine_start),
    .combine_done  (combine_done),
    .quant_start   (quant_start),
    .quant_done    (quant_done)
  );

  mac_array u_mac_array (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .seq_op      (seq_op),
    .pursuit_op  (idle_op),
    .combiner_op (idle_op),
    .lane_res    (lane_res)
  );

  rotation_search u_rotation_search (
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
  // Start from a reset
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // The ES0 term of the access signal is the mutated one. The clock gate
  // enable keeps its value without it when another term is high in every
  // cycle with an ES0 command.
  always_comb begin
    if (started) begin
      assert (!(rs_cmd[0].read || rs_cmd[0].write)
              || rs_start || rs_active || rs_pending || rs_cmd[1].read || rs_cmd[1].write || !rst_core_n);
    end
  end

endmodule
