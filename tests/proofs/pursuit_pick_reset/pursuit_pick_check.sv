// ============================================================================
// pursuit_pick_check.sv   Lane 0 read data used only after a read
// ============================================================================

module pursuit_pick_check
  import catboat_pmi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         scan_en,
  input  logic                         pursuit_start,
  input  logic [1:0][$bits(cfg_t)-1:0] cfg_bits,
  input  logic                         act_set,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]    cb_rdata_bits
);

  cfg_t        cfg      [2];
  lane_res_t   lane_res [LANES];
  logic [63:0] cb_rdata [CB_COUNT];
  lane_op_t    pursuit_op  [LANES];
  mem_cmd_t    pursuit_cmd [CB_COUNT];
  logic        pursuit_done;
  logic [3:0]  sel_count;
  sel_t        sel [SELECTIONS];

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end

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
  // Stale lane 0 data
  // --------------------------------------------------------------------------
  // Without its reset, pick[0] keeps its old select from a reset until the
  // next member 0 read leaves the delay line. Its stream word is stale a
  // cycle later.
  localparam logic [2:0] LOAD = 3'd4;

  logic read_0 [5];
  logic stale_pick   = 1'b1;
  logic stale_stream = 1'b1;

  assign read_0[0] = u_pursuit.command.valid && !u_pursuit.command.write && u_pursuit.command.member[0];
  assign read_0[1] = u_pursuit.stage.valid && !u_pursuit.stage.write && u_pursuit.stage.member[0];
  assign read_0[2] = u_pursuit.delay[0].valid && u_pursuit.delay[0].member[0];
  assign read_0[3] = u_pursuit.delay[1].valid && u_pursuit.delay[1].member[0];
  assign read_0[4] = u_pursuit.oldest.valid && u_pursuit.oldest.member[0];

  always_ff @(posedge clk) begin
    stale_pick   <= !rst_core_n || (stale_pick && !read_0[4]);
    stale_stream <= stale_pick;
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // stream[0] reaches the outputs through the lane 0 operand, the ring load
  // and the residual of member 0, which is taken as its write is staged
  always_comb begin
    if (started) begin
      assert (!(stale_stream && u_pursuit.control.member[0]
                && (u_pursuit.control.energy || u_pursuit.control.correlate)));
      assert (!(stale_stream && u_pursuit.ring_load));
      assert (!(stale_stream && u_pursuit.stage.valid && u_pursuit.stage.write && u_pursuit.stage.member[0]));
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Every group holds member 0. While the data is stale, every group is
  // young enough that its first read is still in the command path, and so
  // is the first read of a load frame.
  logic [7:0] frame_age;

  assign frame_age = {1'b0, u_pursuit.frame_cycle};

  always_comb begin
    if (started) begin
      assert (!(u_pursuit.gather.size != '0 || u_pursuit.gather_used != '0 || u_pursuit.gather_stop)
              || u_pursuit.gather.member[0]);
      assert (!(u_pursuit.state == LOAD && stale_pick) || frame_age <= 8'd4);
      assert (!(u_pursuit.state == LOAD && stale_pick) || frame_age == '0 || frame_age > 8'd4
              || read_0[frame_age[2:0]]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic [7:0] age;

    assign age = u_pursuit.history[k].age;

    always_comb begin
      if (started && u_pursuit.history[k].valid) begin
        assert (u_pursuit.history[k].member[0]);
        assert (!stale_pick || age <= 8'd4);
        assert (!stale_pick || age == '0 || age > 8'd4 || read_0[age[2:0]]);
        assert (!stale_stream || age <= 8'd5);
      end
    end
  end

endmodule
