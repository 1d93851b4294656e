// ============================================================================
// combiner_landing_miter.sv   Combiner against one whose landing entry keeps its value
// ============================================================================

module combiner_landing_miter
  import catboat_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        combine_start,
  input  cfg_t        cfg [2],
  input  logic        act_set,
  input  logic [3:0]  sel_count,
  input  sel_t        sel [SELECTIONS],
  input  lane_res_t   lane_res [LANES],
  input  logic [63:0] cb_rdata [CB_COUNT]
);

  logic      gold_done;
  lane_op_t  gold_op [LANES];
  mem_cmd_t  gold_cmd [CB_COUNT];
  mem_cmd_t  gold_cm_cmd;
  logic [7:0] gold_fd_mask;
  logic      mutant_done;
  lane_op_t  mutant_op [LANES];
  mem_cmd_t  mutant_cmd [CB_COUNT];
  mem_cmd_t  mutant_cm_cmd;
  logic [7:0] mutant_fd_mask;

  combiner u_gold (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .combine_start (combine_start),
    .combine_done  (gold_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (gold_op),
    .lane_res      (lane_res),
    .combiner_cmd  (gold_cmd),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (gold_cm_cmd),
    .fd_mask       (gold_fd_mask)
  );

  combiner_landing u_mutant (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .combine_start (combine_start),
    .combine_done  (mutant_done),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (mutant_op),
    .lane_res      (lane_res),
    .combiner_cmd  (mutant_cmd),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (mutant_cm_cmd),
    .fd_mask       (mutant_fd_mask)
  );

  // --------------------------------------------------------------------------
  // Common start
  // --------------------------------------------------------------------------
  // Both copies hold the same state, any state, up to the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started
            || (u_gold.above_best          == u_mutant.above_best
             && u_gold.above_word          == u_mutant.above_word
             && u_gold.arrived             == u_mutant.arrived
             && u_gold.bank_addr           == u_mutant.bank_addr
             && u_gold.bank_read           == u_mutant.bank_read
             && u_gold.best                == u_mutant.best
             && u_gold.best_tap            == u_mutant.best_tap
             && u_gold.best_valid          == u_mutant.best_valid
             && u_gold.burst_antenna       == u_mutant.burst_antenna
             && u_gold.burst_block         == u_mutant.burst_block
             && u_gold.cm_cmd              == u_mutant.cm_cmd
             && u_gold.combine_done        == u_mutant.combine_done
             && u_gold.combiner_op         == u_mutant.combiner_op
             && u_gold.cov_block_delay     == u_mutant.cov_block_delay
             && u_gold.cov_cycle           == u_mutant.cov_cycle
             && u_gold.cov_pass            == u_mutant.cov_pass
             && u_gold.cov_run             == u_mutant.cov_run
             && u_gold.cov_selection       == u_mutant.cov_selection
             && u_gold.cov_tap             == u_mutant.cov_tap
             && u_gold.diagonal            == u_mutant.diagonal
             && u_gold.diagonal_shift      == u_mutant.diagonal_shift
             && u_gold.direction_im        == u_mutant.direction_im
             && u_gold.direction_re        == u_mutant.direction_re
             && u_gold.exact_q             == u_mutant.exact_q
             && u_gold.fd_mask             == u_mutant.fd_mask
             && u_gold.fix_index           == u_mutant.fix_index
             && u_gold.fresh               == u_mutant.fresh
             && u_gold.g_lane[0].row_pick  == u_mutant.g_lane[0].row_pick
             && u_gold.g_lane[0].z_antenna == u_mutant.g_lane[0].z_antenna
             && u_gold.g_lane[0].z_busy    == u_mutant.g_lane[0].z_busy
             && u_gold.g_lane[0].z_item    == u_mutant.g_lane[0].z_item
             && u_gold.g_lane[1].row_pick  == u_mutant.g_lane[1].row_pick
             && u_gold.g_lane[1].z_antenna == u_mutant.g_lane[1].z_antenna
             && u_gold.g_lane[1].z_busy    == u_mutant.g_lane[1].z_busy
             && u_gold.g_lane[1].z_item    == u_mutant.g_lane[1].z_item
             && u_gold.g_lane[2].row_pick  == u_mutant.g_lane[2].row_pick
             && u_gold.g_lane[2].z_antenna == u_mutant.g_lane[2].z_antenna
             && u_gold.g_lane[2].z_busy    == u_mutant.g_lane[2].z_busy
             && u_gold.g_lane[2].z_item    == u_mutant.g_lane[2].z_item
             && u_gold.gathered            == u_mutant.gathered
             && u_gold.gathered_power      == u_mutant.gathered_power
             && u_gold.high_carry          == u_mutant.high_carry
             && u_gold.high_last           == u_mutant.high_last
             && u_gold.high_part           == u_mutant.high_part
             && u_gold.high_tap            == u_mutant.high_tap
             && u_gold.high_valid          == u_mutant.high_valid
             && u_gold.issue_antenna       == u_mutant.issue_antenna
             && u_gold.issue_pass          == u_mutant.issue_pass
             && u_gold.issue_run           == u_mutant.issue_run
             && u_gold.issue_selection     == u_mutant.issue_selection
             && u_gold.issue_tap           == u_mutant.issue_tap
             && u_gold.item_number         == u_mutant.item_number
             && u_gold.item_run            == u_mutant.item_run
             && u_gold.item_slot           == u_mutant.item_slot
             && u_gold.item_start_delay    == u_mutant.item_start_delay
             && u_gold.iterate_cycle       == u_mutant.iterate_cycle
             && u_gold.landing             == u_mutant.landing
             && u_gold.last_round          == u_mutant.last_round
             && u_gold.length_im           == u_mutant.length_im
             && u_gold.length_re           == u_mutant.length_re
             && u_gold.lower_im            == u_mutant.lower_im
             && u_gold.mu_length           == u_mutant.mu_length
             && u_gold.pass                == u_mutant.pass
             && u_gold.pick                == u_mutant.pick
             && u_gold.scaled_q            == u_mutant.scaled_q
             && u_gold.scan_round          == u_mutant.scan_round
             && u_gold.scan_tap            == u_mutant.scan_tap
             && u_gold.scanning            == u_mutant.scanning
             && u_gold.shift               == u_mutant.shift
             && u_gold.slot                == u_mutant.slot
             && u_gold.state               == u_mutant.state
             && u_gold.step                == u_mutant.step
             && u_gold.store_tag           == u_mutant.store_tag
             && u_gold.strongest           == u_mutant.strongest
             && u_gold.strongest_value     == u_mutant.strongest_value
             && u_gold.sweep_pending       == u_mutant.sweep_pending
             && u_gold.t_read              == u_mutant.t_read
             && u_gold.take                == u_mutant.take
             && u_gold.tap_high            == u_mutant.tap_high
             && u_gold.tap_low             == u_mutant.tap_low
             && u_gold.took                == u_mutant.took
             && u_gold.upper_im            == u_mutant.upper_im
             && u_gold.upper_re            == u_mutant.upper_re
             && u_gold.value_im            == u_mutant.value_im
             && u_gold.value_length        == u_mutant.value_length
             && u_gold.value_re            == u_mutant.value_re
             && u_gold.value_tag           == u_mutant.value_tag));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (gold_done == mutant_done);
    assert (gold_op == mutant_op);
    assert (gold_cmd == mutant_cmd);
    assert (gold_cm_cmd == mutant_cm_cmd);
    assert (gold_fd_mask == mutant_fd_mask);
  end

`ifndef OUTPUTS_ONLY
  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // since counts the edges from the last one in reset, up to 31. stale[k]
  // marks slot k of parity 0 as loaded from a pick that followed a reset.
  logic [4:0] since = 5'd31;
  logic [4:0] stale = '0;

  always_ff @(posedge clk) begin
    since <= !rst_core_n ? 5'd0 : (since == 5'd31) ? 5'd31 : since + 5'd1;
    stale <= {stale[3:0], since == 5'd2};
  end

  // Every register outside the reset path of the mutant matches
  always_comb begin
    assert (u_gold.above_best          == u_mutant.above_best
            && u_gold.above_word          == u_mutant.above_word
            && u_gold.arrived             == u_mutant.arrived
            && u_gold.bank_addr           == u_mutant.bank_addr
            && u_gold.bank_read           == u_mutant.bank_read
            && u_gold.best                == u_mutant.best
            && u_gold.best_tap            == u_mutant.best_tap
            && u_gold.best_valid          == u_mutant.best_valid
            && u_gold.burst_antenna       == u_mutant.burst_antenna
            && u_gold.burst_block         == u_mutant.burst_block
            && u_gold.cm_cmd              == u_mutant.cm_cmd
            && u_gold.combine_done        == u_mutant.combine_done
            && u_gold.combiner_op         == u_mutant.combiner_op
            && u_gold.cov_block_delay     == u_mutant.cov_block_delay
            && u_gold.cov_cycle           == u_mutant.cov_cycle
            && u_gold.cov_pass            == u_mutant.cov_pass
            && u_gold.cov_run             == u_mutant.cov_run
            && u_gold.cov_selection       == u_mutant.cov_selection
            && u_gold.cov_tap             == u_mutant.cov_tap
            && u_gold.diagonal            == u_mutant.diagonal
            && u_gold.diagonal_shift      == u_mutant.diagonal_shift
            && u_gold.direction_im        == u_mutant.direction_im
            && u_gold.direction_re        == u_mutant.direction_re
            && u_gold.exact_q             == u_mutant.exact_q
            && u_gold.fd_mask             == u_mutant.fd_mask
            && u_gold.fix_index           == u_mutant.fix_index
            && u_gold.fresh               == u_mutant.fresh
            && u_gold.g_lane[0].row_pick  == u_mutant.g_lane[0].row_pick
            && u_gold.g_lane[0].z_antenna == u_mutant.g_lane[0].z_antenna
            && u_gold.g_lane[0].z_busy    == u_mutant.g_lane[0].z_busy
            && u_gold.g_lane[0].z_item    == u_mutant.g_lane[0].z_item
            && u_gold.g_lane[1].row_pick  == u_mutant.g_lane[1].row_pick
            && u_gold.g_lane[1].z_antenna == u_mutant.g_lane[1].z_antenna
            && u_gold.g_lane[1].z_busy    == u_mutant.g_lane[1].z_busy
            && u_gold.g_lane[1].z_item    == u_mutant.g_lane[1].z_item
            && u_gold.g_lane[2].row_pick  == u_mutant.g_lane[2].row_pick
            && u_gold.g_lane[2].z_antenna == u_mutant.g_lane[2].z_antenna
            && u_gold.g_lane[2].z_busy    == u_mutant.g_lane[2].z_busy
            && u_gold.g_lane[2].z_item    == u_mutant.g_lane[2].z_item
            && u_gold.gathered            == u_mutant.gathered
            && u_gold.gathered_power      == u_mutant.gathered_power
            && u_gold.high_carry          == u_mutant.high_carry
            && u_gold.high_last           == u_mutant.high_last
            && u_gold.high_part           == u_mutant.high_part
            && u_gold.high_tap            == u_mutant.high_tap
            && u_gold.high_valid          == u_mutant.high_valid
            && u_gold.issue_antenna       == u_mutant.issue_antenna
            && u_gold.issue_pass          == u_mutant.issue_pass
            && u_gold.issue_run           == u_mutant.issue_run
            && u_gold.issue_selection     == u_mutant.issue_selection
            && u_gold.issue_tap           == u_mutant.issue_tap
            && u_gold.item_number         == u_mutant.item_number
            && u_gold.item_run            == u_mutant.item_run
            && u_gold.item_slot           == u_mutant.item_slot
            && u_gold.item_start_delay    == u_mutant.item_start_delay
            && u_gold.iterate_cycle       == u_mutant.iterate_cycle
            && u_gold.last_round          == u_mutant.last_round
            && u_gold.length_im           == u_mutant.length_im
            && u_gold.length_re           == u_mutant.length_re
            && u_gold.lower_im            == u_mutant.lower_im
            && u_gold.mu_length           == u_mutant.mu_length
            && u_gold.pass                == u_mutant.pass
            && u_gold.scaled_q            == u_mutant.scaled_q
            && u_gold.scan_round          == u_mutant.scan_round
            && u_gold.scan_tap            == u_mutant.scan_tap
            && u_gold.scanning            == u_mutant.scanning
            && u_gold.shift               == u_mutant.shift
            && u_gold.state               == u_mutant.state
            && u_gold.step                == u_mutant.step
            && u_gold.store_tag           == u_mutant.store_tag
            && u_gold.strongest           == u_mutant.strongest
            && u_gold.strongest_value     == u_mutant.strongest_value
            && u_gold.sweep_pending       == u_mutant.sweep_pending
            && u_gold.t_read              == u_mutant.t_read
            && u_gold.take                == u_mutant.take
            && u_gold.tap_high            == u_mutant.tap_high
            && u_gold.tap_low             == u_mutant.tap_low
            && u_gold.took                == u_mutant.took
            && u_gold.upper_im            == u_mutant.upper_im
            && u_gold.upper_re            == u_mutant.upper_re
            && u_gold.value_im            == u_mutant.value_im
            && u_gold.value_length        == u_mutant.value_length
            && u_gold.value_re            == u_mutant.value_re
            && u_gold.value_tag           == u_mutant.value_tag);
  end

  // The held entry reaches the slot line of parity 0 only, and leaves it
  // before the covariance issue or a combining operation reads it. The
  // issue starts at the earliest ten cycles after a reset, when its block
  // stream reaches tap 2, and a combining operation follows a whole power
  // iteration.
  always_comb begin
    assert (u_gold.landing[1] == u_mutant.landing[1] && u_gold.landing[0][0] == u_mutant.landing[0][0]);
    assert (u_gold.landing[0][1] == u_mutant.landing[0][1] || since == 5'd0);
    assert (u_gold.landing[0][2] == u_mutant.landing[0][2] || since == 5'd1);
    assert (u_gold.landing[0][3] == u_mutant.landing[0][3] || since == 5'd2);
    assert (u_gold.pick[1] == u_mutant.pick[1]);
    assert (u_gold.pick[0] == u_mutant.pick[0] || since == 5'd2);
    assert (u_gold.slot[1] == u_mutant.slot[1]);
    for (int k = 0; k < 5; k++) begin
      assert (u_gold.slot[0][k] == u_mutant.slot[0][k] || stale[k]);
      assert (!stale[k] || since <= 5'(3 + k));
    end

    assert (!u_gold.cov_run || u_gold.cov_pass != '0 || u_gold.cov_selection != '0
            || since >= 5'd1 + {u_gold.cov_tap, u_gold.cov_cycle});
    assert (!u_gold.cov_run || (u_gold.cov_pass == '0 && u_gold.cov_selection == '0) || since >= 5'd17);
    assert (!u_gold.issue_run || since >= 5'd10);
    assert ({1'b0, u_gold.iterate_cycle} < {1'b0, since} + 6'd1);
    assert (u_gold.pass == '0 || since >= 5'd17);
    assert (!u_gold.item_run[0] && !u_gold.item_run[1] && u_gold.item_start_delay == '0 || since >= 5'd17);
    assert (!u_gold.g_lane[0].z_busy && !u_gold.g_lane[1].z_busy && !u_gold.g_lane[2].z_busy || since >= 5'd17);
  end
`endif

endmodule
