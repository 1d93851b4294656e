// ============================================================================
// array_quiet_check.sv   No lane op or start before a whole report
// ============================================================================

module array_quiet_check
  import catboat_pmi_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_core_n,
  input  logic                                    rst_port_n,
  input  logic                                    scan_en,
  input  logic                                    est_valid,
  input  logic [1:0]                              est_type,
  input  logic [127:0]                            est_data,
  input  logic [$bits(cplx_t)-1:0]                eb_operand_bits,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]               cb_rdata_bits,
  input  logic                                    rs_pending,
  input  logic [POINTS-1:0][3:0]                  group_bits,
  input  logic                                    combine_done,
  input  logic                                    quant_done
);

  cplx_t       eb_operand;
  lane_res_t   lane_res [LANES];
  logic [63:0] cb_rdata [CB_COUNT];
  logic [3:0]  group    [POINTS];

  assign eb_operand = eb_operand_bits;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    assign group[point] = group_bits[point];
  end

  // --------------------------------------------------------------------------
  // Ingest, sequencer and pursuit
  // --------------------------------------------------------------------------
  logic        est_ready;
  logic        eb_wr_en;
  logic [1:0]  eb_wr_point;
  logic [7:0]  eb_wr_addr;
  logic [127:0] eb_wr_data;
  logic        rep_valid;
  logic        rep_set;
  logic        rep_take;
  logic        eb_release;
  cfg_t        cfg [2];
  logic        act_set;
  logic        eb_rd_en;
  logic [1:0]  eb_rd_point;
  logic        eb_rd_pol;
  logic [7:0]  eb_rd_addr;
  logic        eb_rd_odd;
  lane_op_t    seq_op [LANES];
  mem_cmd_t    seq_cmd [CB_COUNT];
  logic        rs_start;
  logic        rs_active;
  logic        pursuit_start;
  logic        pursuit_done;
  logic        combine_start;
  logic        quant_start;
  lane_op_t    pursuit_op [LANES];
  mem_cmd_t    pursuit_cmd [CB_COUNT];
  logic [3:0]  sel_count;
  sel_t        sel [SELECTIONS];

  ingest u_ingest (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (scan_en),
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

  pursuit u_pursuit (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .pursuit_start (pursuit_start),
    .pursuit_done  (pursuit_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .pursuit_op    (pursuit_op),
    .lane_res      (lane_res),
    .pursuit_cmd   (pursuit_cmd),
    .cb_rdata      (cb_rdata),
    .sel_count     (sel_count),
    .sel           (sel)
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
  // Cycles since the release of the reset
  // --------------------------------------------------------------------------
  // The earliest report takes a configuration beat and 256 estimate beats.
  // Its last write can come in cycle 257, and the sequencer sees rep_valid
  // two cycles later.
  localparam int QUIET = 259;

  logic [8:0] since = '0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      since <= '0;
    end else if (since != 9'(QUIET)) begin
      since <= since + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  // The pursuit ops are registered without a reset, so the op formed in the
  // last reset cycle can still be seen in cycle 0
  always_comb begin
    if (started && since < 9'(QUIET)) begin
      assert (!rep_valid);
      assert (!rs_start && !rs_active);
      assert (!pursuit_start && !combine_start && !quant_start);
      assert (sel_count == '0);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (seq_op[lane] == '0);
        if (since != '0) begin
          assert (pursuit_op[lane] == '0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // A point's beat index counts writes, each a cycle after its beat was
  // accepted, from a configuration beat accepted after the release. No set
  // is queued (2) or busy (3) before the last write, and the sequencer and
  // pursuit stay idle until a set is queued.
  logic [8:0] index;

  assign index = 9'(u_ingest.beat_index);

  always_comb begin
    assert (since <= 9'(QUIET));
    if (started && since < 9'(QUIET)) begin
      assert (since != '0 || !u_ingest.beat_valid);
      assert (!u_ingest.collecting || index + 9'd2 <= since);
      assert (!u_ingest.set_complete || since >= 9'd258);
      for (int s = 0; s < 2; s++) begin
        assert (u_ingest.set_state[s] != 2'd2);
        assert (u_ingest.set_state[s] != 2'd3);
      end
      assert (u_sequencer.state == 3'd0);
      assert (!u_sequencer.front.run && !u_sequencer.op.run);
      assert (u_sequencer.launch == '0);
      assert (u_sequencer.issue_valid == '0);
      assert (u_pursuit.state == 3'd0);
      assert (u_pursuit.control == '0);
      for (int k = 0; k < 3; k++) begin
        assert (!u_pursuit.history[k].valid);
      end
    end
  end

endmodule
