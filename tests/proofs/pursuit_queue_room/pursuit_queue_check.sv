// ============================================================================
// pursuit_queue_check.sv   Insert queue never pushed when full
// ============================================================================

module pursuit_queue_check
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
  // Entry 5 takes a pushed value behind a pop only at a fill of 6, and the
  // fill needs bit 3 only above 7
  localparam int QUEUE = 2 * LANES;

  always_comb begin
    if (started) begin
      assert (!(u_pursuit.queue_push && u_pursuit.queue_fill == 4'(QUEUE)));
      assert (!u_pursuit.queue_fill[3]);
    end
  end

`ifndef PROPERTY_ONLY
  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // queued counts the values issued and not yet taken by the head. Every
  // value not yet pushed is still owed by a group in the history, by the
  // gain sequence or by the drop delay line, so the queue holds at most
  // queued values. Values of groups cleared at a scan start are no longer
  // owed, which only widens the margin.
  localparam logic [2:0] ENERGY = 3'd1;
  localparam logic [2:0] UPDATE = 3'd5;

  localparam logic [7:0] ENERGY_PUSH = 8'd44;
  localparam logic [7:0] GAIN_START  = 8'd43;

  function automatic logic [LANES-1:0] members_of(input logic [2:0] size);
    return LANES'((1 << size) - 1);
  endfunction

  logic       energy_state;
  logic       update_state;
  logic [7:0] frame_age;
  logic [7:0] frame_length;
  logic [7:0] owed_entry [3];
  logic [7:0] owed_gain;
  logic [7:0] owed_drop;
  logic [7:0] owed;

  assign energy_state = (u_pursuit.state == ENERGY);
  assign update_state = (u_pursuit.state == UPDATE);
  assign frame_age    = {1'b0, u_pursuit.frame_cycle};
  assign frame_length = update_state ? 8'd72 : 8'd32;

  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic       valid;
    logic       update;
    logic [7:0] age;
    logic [7:0] size;

    assign valid  = u_pursuit.history[k].valid;
    assign update = u_pursuit.history[k].update;
    assign age    = u_pursuit.history[k].age;
    assign size   = 8'(u_pursuit.history[k].size);

    always_comb begin
      owed_entry[k] = '0;
      if (valid && update && age <= GAIN_START) begin
        owed_entry[k] = size;
      end else if (valid && !update && age < ENERGY_PUSH) begin
        owed_entry[k] = size;
      end else if (valid && !update && age < ENERGY_PUSH + size) begin
        owed_entry[k] = ENERGY_PUSH + size - age;
      end
    end

    always_comb begin
      if (started && valid) begin
        assert (u_pursuit.history[k].member == members_of(u_pursuit.history[k].size));
        assert (size != '0 && size <= 8'(LANES));
        assert (update ? update_state : energy_state);
        assert (age == frame_age + 8'(k) * frame_length);
      end
    end
  end

  always_comb begin
    owed_gain = '0;
    if (u_pursuit.gain_active) begin
      for (int m = 0; m < LANES; m++) begin
        if (u_pursuit.gain_members[m] && (u_pursuit.gain_member & LANES'((2 << m) - 1)) != '0) begin
          owed_gain = owed_gain + 8'd1;
        end
      end
    end
    owed_drop = 8'(u_pursuit.late.advance);
    for (int d = 0; d < 6; d++) begin
      owed_drop = owed_drop + 8'(u_pursuit.drop_delay[d]);
    end
  end

  assign owed = owed_entry[0] + owed_entry[1] + owed_entry[2] + owed_gain + owed_drop;

  always_comb begin
    if (started) begin
      assert (u_pursuit.queued <= 4'(QUEUE));
      assert (8'(u_pursuit.queued) >= 8'(u_pursuit.queue_fill) + owed);

      assert (u_pursuit.gather.member == members_of(u_pursuit.gather.size));
      assert (u_pursuit.gather.size <= 3'(LANES));
      assert (u_pursuit.gather.size != 3'(LANES) || u_pursuit.gather_stop);
      assert (u_pursuit.gather_used == '0 || u_pursuit.gather.size != '0);
      assert (!u_pursuit.gather_stop || u_pursuit.gather.size != '0);

      assert (!energy_state || frame_age <= 8'd31);
      assert (!update_state || frame_age <= 8'd71);

      assert (!u_pursuit.gain_active || (u_pursuit.gain_member != '0
                                          && (u_pursuit.gain_member & (u_pursuit.gain_member - 1'b1)) == '0));
      assert (!u_pursuit.gain_active || (u_pursuit.gain_member & u_pursuit.gain_members) != '0);
    end
  end
`endif

endmodule
