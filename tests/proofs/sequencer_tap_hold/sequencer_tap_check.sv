// ============================================================================
// sequencer_tap_check.sv   Held tap 4 with a load on every tag
// ============================================================================

module sequencer_tap_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rep_valid,
  input  logic                         rep_set,
  input  logic [1:0][$bits(cfg_t)-1:0] cfg_bits,
  input  cplx_t                        eb_operand,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits,
  input  logic                         rs_pending,
  input  logic [POINTS-1:0][3:0]       group_bits,
  input  logic                         pursuit_done,
  input  logic                         combine_done,
  input  logic                         quant_done,
  input  logic [LANES-1:0][$bits(lane_op_t)-1:0] pursuit_op_bits,
  input  logic [LANES-1:0][$bits(lane_op_t)-1:0] combiner_op_bits
);

  cfg_t        cfg         [2];
  logic [63:0] cb_rdata    [CB_COUNT];
  logic [3:0]  group       [POINTS];
  lane_op_t    seq_op      [LANES];
  lane_op_t    pursuit_op  [LANES];
  lane_op_t    combiner_op [LANES];
  lane_res_t   lane_res    [LANES];
  mem_cmd_t    seq_cmd     [CB_COUNT];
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

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    assign group[point] = group_bits[point];
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign pursuit_op[lane]  = pursuit_op_bits[lane];
    assign combiner_op[lane] = combiner_op_bits[lane];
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

  // The lanes take scan_en at 1, so that they are clocked in every cycle.
  // The proof mac_lane_gate shows that their results are then the same.
  mac_array u_mac_array (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b1),
    .seq_op      (seq_op),
    .pursuit_op  (pursuit_op),
    .combiner_op (combiner_op),
    .lane_res    (lane_res)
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
  // Other masters of the array
  // --------------------------------------------------------------------------
  // The pursuit and the combiner drive ops only in their own phases, which
  // follow the DFT, and report done only when the results of their ops are
  // out of the lanes
  localparam logic [2:0] ROTATION   = 3'd1;
  localparam logic [2:0] PROJECTION = 3'd2;
  localparam logic [2:0] DFT        = 3'd3;
  localparam logic [2:0] PURSUIT    = 3'd4;
  localparam logic [2:0] COMBINE    = 3'd5;

  logic [LANES-1:0] lane_busy;
  logic             lanes_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_busy
    assign lane_busy[lane] = pursuit_op[lane].valid | combiner_op[lane].valid
                           | u_mac_array.g_lane[lane].u_lane.valid_0 | u_mac_array.g_lane[lane].u_lane.valid_1
                           | u_mac_array.g_lane[lane].u_lane.valid_2 | u_mac_array.g_lane[lane].u_lane.emit_3;
  end

  assign lanes_idle = (lane_busy == '0);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_sequencer.state != PURSUIT) begin
        assume (pursuit_op[lane] == '0);
      end
      if (u_sequencer.state != COMBINE) begin
        assume (combiner_op[lane] == '0);
      end
    end
    if (u_sequencer.state == PURSUIT && pursuit_done) begin
      assume (lanes_idle);
    end
    if (u_sequencer.state == COMBINE && combine_done) begin
      assume (lanes_idle);
    end
  end

  // --------------------------------------------------------------------------
  // Mutated entry
  // --------------------------------------------------------------------------
  // Entry 4 of the mutant loads lane 1 whenever the lane 0 tag names tap
  // base 3, valid or not and in any phase. It starts with the value of the
  // entry.
  localparam logic [2:0] TAP_BASE = 3'd3;

  logic [31:0] mutant_entry;

  always_ff @(posedge clk) begin
    if (u_sequencer.result.word[7:5] == TAP_BASE) begin
      mutant_entry <= lane_res[1].sum;
    end
  end

  always_comb begin
    if (!started) begin
      assume (mutant_entry == u_sequencer.held[4]);
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // The entry drives only the lower half of the tap 4 write data
  always_comb begin
    if (started) begin
      assert (!u_sequencer.tap_pick[4] || mutant_entry == u_sequencer.held[4]);
    end
  end

`ifndef PROPERTY_ONLY
  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // fresh marks entry 4 loaded from lane 1 at a group 1 tap, with no result
  // of lanes 0 and 1 since, and agree marks the mutant's entry equal to the
  // entry. Group 1 of a vector is out of the lanes before the walker passes
  // step 6 of group 2, and its tap is kept until the writes of the vector
  // are done. No group 1 tap appears in those writes, which run while the
  // walker is in group 0 or 1 of the next vector, or while the phase drains.
  localparam logic [1:0] HORIZONTAL_WALK = 2'd0;
  localparam logic [1:0] VERTICAL_WALK   = 2'd1;
  localparam logic [1:0] PROJECTION_WALK = 2'd2;
  localparam logic [1:0] DFT_WALK        = 2'd3;

  logic       load_4;
  logic       emit;
  logic       fresh = 1'b0;
  logic       agree = 1'b0;
  logic       base_3;
  logic       walk_dft;
  logic       last_group_op;
  logic [5:0] last_group_pipe = '0;
  logic [1:0] walk_mode;
  logic [3:0] inner;
  logic [3:0] step;
  logic [3:0] count;

  assign load_4 = u_sequencer.g_held[4].load;
  assign emit   = u_mac_array.g_lane[0].u_lane.emit_3 | u_mac_array.g_lane[1].u_lane.emit_3;
  assign base_3 = (u_sequencer.result.word[7:5] == TAP_BASE);

  assign walk_mode     = u_sequencer.op.mode;
  assign inner         = u_sequencer.op.inner;
  assign step          = u_sequencer.op.step;
  assign count         = u_sequencer.tap_count;
  assign walk_dft      = u_sequencer.op.run && walk_mode == DFT_WALK;
  assign last_group_op = walk_dft && inner == 4'd2 && step == 4'd15;

  always_ff @(posedge clk) begin
    fresh           <= (load_4 || fresh) && !emit;
    agree           <= load_4 || (agree && (fresh || !base_3));
    last_group_pipe <= {last_group_pipe[4:0], started && last_group_op};
  end

  always_comb begin
    if (started) begin
      assert (!fresh || (u_sequencer.held[4] == lane_res[1].sum && base_3));
      assert (!agree || mutant_entry == u_sequencer.held[4]);

      assert (!(walk_dft && inner == 4'd2 && step >= 4'd7) || (fresh && agree));
      assert (!(|last_group_pipe) || (fresh && agree));

      assert (!u_sequencer.tap_run || (agree && !base_3 && u_sequencer.state == DFT));
      assert (!(u_sequencer.tap_run && u_sequencer.op.run)
              || (walk_dft && ((inner == 4'd0 && step == count + 4'd7 && count <= 4'd8)
                               || (inner == 4'd1 && count >= 4'd9 && step == count - 4'd9))));
      assert (!(u_sequencer.tap_run && !u_sequencer.op.run)
              || (u_sequencer.draining && u_sequencer.drain + 5'(count) == 5'd19));

      assert (!walk_dft || (u_sequencer.op.base == 5'(3 * inner) && inner <= 4'd2));
    end
  end

  // Walks run only in their own phase
  always_comb begin
    if (started) begin
      assert (!u_sequencer.op.run
              || (u_sequencer.state == ROTATION && (walk_mode == HORIZONTAL_WALK || walk_mode == VERTICAL_WALK))
              || (u_sequencer.state == PROJECTION && walk_mode == PROJECTION_WALK)
              || (u_sequencer.state == DFT && walk_mode == DFT_WALK));
      assert (u_sequencer.launch == '0
              || (u_sequencer.state == ROTATION && u_sequencer.walk_mode == HORIZONTAL_WALK)
              || (u_sequencer.state == PROJECTION && u_sequencer.walk_mode == PROJECTION_WALK)
              || (u_sequencer.state == DFT && u_sequencer.walk_mode == DFT_WALK));
      assert (u_sequencer.launch == '0 || (!u_sequencer.op.run && !u_sequencer.draining
                                           && (u_sequencer.launch & (u_sequencer.launch - 1'b1)) == '0));
      assert (!u_sequencer.draining || !u_sequencer.op.run);
      assert ((u_sequencer.state >= ROTATION && u_sequencer.state <= DFT)
              || (!u_sequencer.op.run && u_sequencer.launch == '0 && !u_sequencer.draining));
    end
  end

`endif

endmodule
