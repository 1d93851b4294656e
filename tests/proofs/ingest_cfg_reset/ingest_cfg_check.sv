// ============================================================================
// ingest_cfg_check.sv   Configuration sets with and without their reset
// ============================================================================

module ingest_cfg_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rst_port_n,
  input  logic                         est_valid,
  input  logic [1:0]                   est_type,
  input  logic [127:0]                 est_data,
  input  logic                         quant_done,
  input  cplx_t                        eb_operand,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits,
  input  logic                         rs_pending,
  input  logic [POINTS-1:0][3:0]       group_bits,
  input  logic                         pursuit_done,
  input  logic                         combine_done
);

  lane_res_t   lane_res [LANES];
  logic [63:0] cb_rdata [CB_COUNT];
  logic [3:0]  group    [POINTS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar p = 0; p < POINTS; p++) begin : g_point
    assign group[p] = group_bits[p];
  end

  // --------------------------------------------------------------------------
  // Both ingests
  // --------------------------------------------------------------------------
  // The sequencer takes its requests and configurations from the ingest as
  // written, and its handshakes reach both
  logic         rep_take;
  logic         eb_release;
  logic         act_set;

  logic         reset_ready;
  logic         reset_wr_en;
  logic [1:0]   reset_wr_point;
  logic [7:0]   reset_wr_addr;
  logic [127:0] reset_wr_data;
  logic         reset_rep_valid;
  logic         reset_rep_set;
  cfg_t         reset_cfg [2];

  logic         kept_ready;
  logic         kept_wr_en;
  logic [1:0]   kept_wr_point;
  logic [7:0]   kept_wr_addr;
  logic [127:0] kept_wr_data;
  logic         kept_rep_valid;
  logic         kept_rep_set;
  cfg_t         kept_cfg [2];

  ingest u_reset (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (1'b0),
    .est_valid   (est_valid),
    .est_type    (est_type),
    .est_data    (est_data),
    .est_ready   (reset_ready),
    .eb_wr_en    (reset_wr_en),
    .eb_wr_point (reset_wr_point),
    .eb_wr_addr  (reset_wr_addr),
    .eb_wr_data  (reset_wr_data),
    .rep_valid   (reset_rep_valid),
    .rep_set     (reset_rep_set),
    .rep_take    (rep_take),
    .eb_release  (eb_release),
    .quant_done  (quant_done),
    .cfg         (reset_cfg)
  );

  ingest_kept u_kept (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (1'b0),
    .est_valid   (est_valid),
    .est_type    (est_type),
    .est_data    (est_data),
    .est_ready   (kept_ready),
    .eb_wr_en    (kept_wr_en),
    .eb_wr_point (kept_wr_point),
    .eb_wr_addr  (kept_wr_addr),
    .eb_wr_data  (kept_wr_data),
    .rep_valid   (kept_rep_valid),
    .rep_set     (kept_rep_set),
    .rep_take    (rep_take),
    .eb_release  (eb_release),
    .quant_done  (quant_done),
    .cfg         (kept_cfg)
  );

  lane_op_t    seq_op  [LANES];
  mem_cmd_t    seq_cmd [CB_COUNT];
  logic        eb_rd_en;
  logic [1:0]  eb_rd_point;
  logic        eb_rd_pol;
  logic [7:0]  eb_rd_addr;
  logic        eb_rd_odd;
  logic        rs_start;
  logic        rs_active;
  logic        pursuit_start;
  logic        combine_start;
  logic        quant_start;

  sequencer u_sequencer (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rep_valid     (reset_rep_valid),
    .rep_set       (reset_rep_set),
    .rep_take      (rep_take),
    .eb_release    (eb_release),
    .cfg           (reset_cfg),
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

  // --------------------------------------------------------------------------
  // Start from a reset
  // --------------------------------------------------------------------------
  // The registers that the reset leaves start equal in both ingests, from
  // any value. The captured beat is cut to a free value in each, and the two
  // are taken equal in every cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n && !rst_port_n);
      assume (u_reset.set_cfg[0] == u_kept.set_cfg[0] && u_reset.set_cfg[1] == u_kept.set_cfg[1]);
      assume (u_reset.event_cfg == u_kept.event_cfg && u_reset.event_set == u_kept.event_set);
    end
    assume (u_reset.beat_type == u_kept.beat_type && u_reset.beat_data == u_kept.beat_data);
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // Every other output is the same in every cycle. A configuration is read
  // by the sequencer from the queued set at its request, and by the
  // pursuit, the combiner and the quantizer from the active set while the
  // sequencer is busy.
  always_comb begin
    if (started) begin
      assert (reset_ready == kept_ready && reset_rep_valid == kept_rep_valid && reset_rep_set == kept_rep_set);
      assert (reset_wr_en == kept_wr_en && reset_wr_point == kept_wr_point && reset_wr_addr == kept_wr_addr
              && reset_wr_data == kept_wr_data);
      assert (!reset_rep_valid || reset_cfg[reset_rep_set] == kept_cfg[reset_rep_set]);
      assert (u_sequencer.state == '0 || reset_cfg[act_set] == kept_cfg[act_set]);
    end
  end

endmodule
