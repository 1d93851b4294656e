// ============================================================================
// combiner_last_round_check.sv   Round count of the FD scan held per report
// ============================================================================

module combiner_last_round_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rst_port_n,
  input  logic                         est_valid,
  input  logic [1:0]                   est_type,
  input  logic [127:0]                 est_data,
  input  cplx_t                        eb_operand,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits,
  input  logic                         rs_pending,
  input  logic [POINTS-1:0][3:0]       group_bits,
  input  logic                         pursuit_done,
  input  logic [31:0]                  es_rdata,
  input  logic                         pack_space,
  input  logic                         pack_idle,
  input  logic [3:0]                   sel_count,
  input  logic [SELECTIONS-1:0][$bits(sel_t)-1:0] sel_bits
);

  lane_res_t   lane_res     [LANES];
  logic [63:0] cb_rdata     [CB_COUNT];
  logic [3:0]  group        [POINTS];
  sel_t        sel          [SELECTIONS];
  cfg_t        cfg          [2];
  lane_op_t    seq_op       [LANES];
  lane_op_t    combiner_op  [LANES];
  mem_cmd_t    seq_cmd      [CB_COUNT];
  mem_cmd_t    combiner_cmd [CB_COUNT];
  mem_cmd_t    cm_cmd;
  logic        est_ready;
  logic        eb_wr_en;
  logic [1:0]  eb_wr_point;
  logic [7:0]  eb_wr_addr;
  logic [127:0] eb_wr_data;
  logic        rep_valid;
  logic        rep_set;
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
  logic        pursuit_start;
  logic        combine_start;
  logic        combine_done;
  logic        quant_start;
  logic [7:0]  fd_mask;
  logic        quant_done;
  mem_cmd_t    q_cmd;
  logic        item_valid;
  logic        item_word;
  logic        item_first;
  logic        item_last;
  logic [63:0] item_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    assign group[point] = group_bits[point];
  end
  for (genvar s = 0; s < SELECTIONS; s++) begin : g_selection
    assign sel[s] = sel_bits[s];
  end

  // The units share one core reset, as the copies of the reset pipeline do
  ingest u_ingest (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (1'b0),
    .est_valid   (est_valid),
    .est_type    (est_type),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .eb_wr_en    (eb_wr_en),
    .eb_wr_point (eb_wr_point),
    .eb_wr_addr  (eb_wr_addr),
    .eb_wr_data  (eb_wr_data),
    .rep_valid   (rep_valid),
    .rep_set     (rep_set),
    .rep_take    (rep_take),
    .eb_release  (eb_release),
    .quant_done  (quant_done),
    .cfg         (cfg)
  );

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

  combiner u_combiner (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .combine_start (combine_start),
    .combine_done  (combine_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (combiner_op),
    .lane_res      (lane_res),
    .combiner_cmd  (combiner_cmd),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (cm_cmd),
    .fd_mask       (fd_mask)
  );

  quantizer u_quantizer (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .quant_start (quant_start),
    .quant_done  (quant_done),
    .cfg         (cfg),
    .act_set     (act_set),
    .group       (group),
    .sel_count   (sel_count),
    .sel         (sel),
    .fd_mask     (fd_mask),
    .q_cmd       (q_cmd),
    .es_rdata    (es_rdata),
    .item_valid  (item_valid),
    .item_word   (item_word),
    .item_first  (item_first),
    .item_last   (item_last),
    .item_data   (item_data),
    .pack_space  (pack_space),
    .pack_idle   (pack_idle)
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
  // With its load condition stuck at 1, last_round holds the M code of the
  // cycle before. The scan reads last_round only while scanning, so the two
  // designs step together when that code equals the one taken at the start.
  logic [2:0] previous_code;

  always_ff @(posedge clk) begin
    previous_code <= u_combiner.start_cfg.m_code;
  end

  always_comb begin
    if (started) begin
      assert (!u_combiner.scanning || u_combiner.last_round == previous_code);
    end
  end

  // --------------------------------------------------------------------------
  // Lemma
  // --------------------------------------------------------------------------
  // The quantizer works only in the sequencer's last phase, which lasts
  // until its quant_done
  localparam logic [2:0] QUANTIZE = 3'd6;

  logic quantizing;

  assign quantizing = quant_start || quant_done || (u_quantizer.state != '0);

  always_comb begin
    if (started) begin
      assert (quantizing == (u_sequencer.state == QUANTIZE));
    end
  end

endmodule
