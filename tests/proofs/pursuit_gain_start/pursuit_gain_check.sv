// ============================================================================
// pursuit_gain_check.sv   Gain start never due in older history entries
// ============================================================================

module pursuit_gain_check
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
  // Property
  // --------------------------------------------------------------------------
  // Encoding of the UPDATE state of the unit
  localparam logic [2:0] UPDATE = 3'd5;

  logic       update_state;
  logic [7:0] frame_age;
  logic       update_group [3];

  assign update_state = (u_pursuit.state == UPDATE);
  assign frame_age    = {1'b0, u_pursuit.frame_cycle};

  for (genvar k = 0; k < 3; k++) begin : g_entry
    assign update_group[k] = u_pursuit.history[k].valid && u_pursuit.history[k].update;
  end

  always_comb begin
    if (started) begin
      assert (!(update_group[1] && u_pursuit.history[1].age == u_pursuit.GAIN_START));
      assert (!(update_group[2] && u_pursuit.history[2].age == u_pursuit.GAIN_START));
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Update groups live only in the update pass, whose frames are 72 cycles.
  // Entry 0 is as old as the frame and every later entry a frame older.
  always_comb begin
    if (started) begin
      assert (!update_group[0] || update_state);
      assert (!update_group[1] || update_state);
      assert (!update_group[2] || update_state);
      assert (!update_state || (u_pursuit.history[0].age == frame_age && frame_age <= 8'd71));
      assert (!update_state || !update_group[1] || u_pursuit.history[1].age == frame_age + 8'd72);
      assert (!update_state || !update_group[2] || u_pursuit.history[2].age == frame_age + 8'd144);
    end
  end

endmodule
