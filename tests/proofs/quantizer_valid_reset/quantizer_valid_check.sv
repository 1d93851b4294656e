// ============================================================================
// quantizer_valid_check.sv   Coefficient tags with tag 5 kept in reset
// ============================================================================

module quantizer_valid_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rep_valid,
  input  logic                         rep_set,
  input  logic [1:0][$bits(cfg_t)-1:0] cfg_bits,
  input  cplx_t                        eb_operand,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits,
  input  logic                         rs_pending,
  input  logic [POINTS-1:0][3:0]       group_bits,
  input  logic                         pursuit_done,
  input  logic                         combine_done,
  input  logic [3:0]                   sel_count,
  input  logic [SELECTIONS-1:0][$bits(sel_t)-1:0] sel_bits,
  input  logic [7:0]                   fd_mask,
  input  logic [31:0]                  es_rdata,
  input  logic                         pack_space,
  input  logic                         pack_idle
);

  localparam int DEPTH = MEM_READ_LATENCY + 4;

  cfg_t        cfg      [2];
  lane_res_t   lane_res [LANES];
  logic [63:0] cb_rdata [CB_COUNT];
  logic [3:0]  group    [POINTS];
  sel_t        sel      [SELECTIONS];
  lane_op_t    seq_op   [LANES];
  mem_cmd_t    seq_cmd  [CB_COUNT];
  mem_cmd_t    q_cmd;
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
  logic        quant_start;
  logic        quant_done;
  logic        item_valid;
  logic        item_word;
  logic        item_first;
  logic        item_last;
  logic [63:0] item_data;

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar p = 0; p < POINTS; p++) begin : g_point
    assign group[p] = group_bits[p];
  end
  for (genvar j = 0; j < SELECTIONS; j++) begin : g_sel
    assign sel[j] = sel_bits[j];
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
  // Tags of the mutant
  // --------------------------------------------------------------------------
  // The mutant's chain takes the same issue stream, but its tag 5 holds
  // through a reset instead of clearing. It starts from any value.
  logic [DEPTH:1] kept_valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      kept_valid <= kept_valid & (DEPTH'(1) << 4);
    end else begin
      kept_valid <= {kept_valid[DEPTH-1:1], u_quantizer.issue};
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // The tags are read only at the end of the chain and only in the pass and
  // drain states: by the drain exits, by the peak tracking and by the field
  // items
  logic reading;

  assign reading = (u_quantizer.state == 3'd2) || (u_quantizer.state == 3'd3)
                || (u_quantizer.state == 3'd6) || (u_quantizer.state == 3'd7);

  always_comb begin
    if (started && reading) begin
      assert (kept_valid[DEPTH] == u_quantizer.pipe_valid[DEPTH]);
    end
  end

endmodule
