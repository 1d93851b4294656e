// ============================================================================
// combiner_item_check.sv   Combiner against one whose lane items skip reset
// ============================================================================

module combiner_item_check
  import catboat_pmi_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_core_n,
  input  logic                                    combine_start,
  input  logic [1:0][$bits(cfg_t)-1:0]            cfg_bits,
  input  logic                                    act_set,
  input  logic [3:0]                              sel_count,
  input  logic [SELECTIONS-1:0][$bits(sel_t)-1:0] sel_bits,
  input  logic [LANES-1:0][$bits(lane_res_t)-1:0] lane_res_bits,
  input  logic [CB_COUNT-1:0][63:0]               cb_rdata_bits
);

  cfg_t        cfg      [2];
  sel_t        sel      [SELECTIONS];
  lane_res_t   lane_res [LANES];
  logic [63:0] cb_rdata [CB_COUNT];

  for (genvar i = 0; i < 2; i++) begin : g_cfg
    assign cfg[i] = cfg_bits[i];
  end
  for (genvar i = 0; i < SELECTIONS; i++) begin : g_sel
    assign sel[i] = sel_bits[i];
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_res[lane] = lane_res_bits[lane];
  end
  for (genvar bank = 0; bank < CB_COUNT; bank++) begin : g_bank
    assign cb_rdata[bank] = cb_rdata_bits[bank];
  end

  // --------------------------------------------------------------------------
  // Combiner as written and with the lane copy kept
  // --------------------------------------------------------------------------
  logic       done      [2];
  lane_op_t   op        [2][LANES];
  mem_cmd_t   cmd       [2][CB_COUNT];
  mem_cmd_t   cm_cmd    [2];
  logic [7:0] fd_mask   [2];

  combiner u_written (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .combine_start (combine_start),
    .combine_done  (done[0]),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (op[0]),
    .lane_res      (lane_res),
    .combiner_cmd  (cmd[0]),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (cm_cmd[0]),
    .fd_mask       (fd_mask[0])
  );

  combiner_item_kept u_kept (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .combine_start (combine_start),
    .combine_done  (done[1]),
    .cfg           (cfg),
    .act_set       (act_set),
    .sel_count     (sel_count),
    .sel           (sel),
    .combiner_op   (op[1]),
    .lane_res      (lane_res),
    .combiner_cmd  (cmd[1]),
    .cb_rdata      (cb_rdata),
    .cm_cmd        (cm_cmd[1]),
    .fd_mask       (fd_mask[1])
  );

  // --------------------------------------------------------------------------
  // Cycles since the release of the reset
  // --------------------------------------------------------------------------
  // The kept stream is released with item 0 on lane 0 and ends with item
  // 127 in cycle 211, whose lane op ends in cycle 216
  localparam int WINDOW = 217;

  logic [8:0] since = '0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      since <= '0;
    end else if (since != 9'(WINDOW)) begin
      since <= since + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Inputs in the window
  // --------------------------------------------------------------------------
  // The pursuit reset clears sel_count, which is loaded again only at a
  // pursuit start. The sequencer gives no pursuit or combining start before
  // a whole report has been taken after the reset.
  always_comb begin
    if (since != 9'(WINDOW)) begin
      assume (!combine_start);
      assume (sel_count == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  // Outside the lane ops both agree in every cycle. In the window the
  // written combiner issues no lane op, so the kept copy's ops there are the
  // leftover stream alone.
  always_comb begin
    assert (done[1] == done[0]);
    assert (cm_cmd[1] == cm_cmd[0]);
    assert (fd_mask[1] == fd_mask[0]);
    for (int bank = 0; bank < CB_COUNT; bank++) begin
      assert (cmd[1][bank] == cmd[0][bank]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (since == 9'(WINDOW)) begin
        assert (op[1][lane] == op[0][lane]);
      end
      if (since != '0 && since != 9'(WINDOW)) begin
        assert (op[0][lane] == '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Every register outside the lane item stream agrees. Copy 1 of the item
  // counter and the lanes' z registers agree whenever the written one is
  // running, and the leftover stream of the kept copy counts with the cycles
  // since the release.
  logic       leftover;
  logic [8:0] group_count;
  logic [8:0] group_cycle;
  logic [8:0] issued;

  assign leftover    = u_kept.item_run[1] && !u_written.item_run[1];
  assign group_count = since / 9'd5;
  assign group_cycle = since % 9'd5;
  assign issued      = 9'd3 * group_count + ((group_cycle < 9'd3) ? group_cycle : 9'd3);

  `define SAME(name) assert (u_kept.name == u_written.name);

  always_comb begin
    `SAME(state)
    `SAME(last_round)
    `SAME(combine_done)
    `SAME(cov_run)
    `SAME(cov_cycle)
    `SAME(cov_pass)
    `SAME(cov_selection)
    `SAME(cov_tap)
    `SAME(item_start_delay)
    `SAME(item_run[0])
    `SAME(item_slot[0])
    `SAME(item_number[0])
    `SAME(issue_run)
    `SAME(issue_antenna)
    `SAME(issue_pass)
    `SAME(issue_selection)
    `SAME(issue_tap)
    `SAME(take)
    `SAME(sweep_pending)
    `SAME(fresh)
    `SAME(value_re)
    `SAME(value_im)
    `SAME(value_tag)
    `SAME(value_length)
    `SAME(store_tag)
    `SAME(step)
    `SAME(scaled_q)
    `SAME(exact_q)
    `SAME(shift)
    `SAME(fix_index)
    `SAME(strongest)
    `SAME(strongest_value)
    `SAME(iterate_cycle)
    `SAME(pass)
    `SAME(length_re)
    `SAME(length_im)
    `SAME(mu_length)
    `SAME(high_valid)
    `SAME(high_last)
    `SAME(high_tap)
    `SAME(high_part)
    `SAME(high_carry)
    `SAME(cm_cmd)
    `SAME(scanning)
    `SAME(scan_tap)
    `SAME(scan_round)
    `SAME(arrived)
    `SAME(t_read)
    `SAME(above_best)
    `SAME(above_word)
    `SAME(took)
    `SAME(fd_mask)
    `SAME(best)
    `SAME(best_tap)
    `SAME(best_valid)
    for (int d = 0; d < 2; d++) begin
      `SAME(cov_block_delay[d])
      `SAME(burst_block[d])
      `SAME(burst_antenna[d])
      `SAME(pick[d])
      for (int age = 0; age < 5; age++) begin
        `SAME(slot[d][age])
      end
      for (int age = 0; age < 4; age++) begin
        `SAME(landing[d][age])
      end
    end
    for (int bank = 0; bank < CB_COUNT; bank++) begin
      `SAME(bank_read[bank])
      `SAME(bank_addr[bank])
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      `SAME(diagonal[a])
      `SAME(diagonal_shift[a])
      `SAME(direction_re[a])
      `SAME(direction_im[a])
    end
    for (int e = 0; e < 6; e++) begin
      `SAME(upper_re[e])
      `SAME(upper_im[e])
      `SAME(lower_im[e])
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      `SAME(tap_low[tap])
      `SAME(tap_high[tap])
    end
    `SAME(gathered[0])
    `SAME(gathered_power[0])

    // Written combiner idle through the window
    if (since != 9'(WINDOW)) begin
      assert (u_written.state == 3'd0);
      assert (u_written.item_start_delay == '0);
      assert (!u_written.item_run[1]);
    end

    // Copy 1 of the item counter
    if (u_written.item_run[1]) begin
      assert (u_kept.item_run[1]);
      assert (u_kept.item_slot[1] == u_written.item_slot[1]);
      assert (u_kept.item_number[1] == u_written.item_number[1]);
    end
    if (leftover) begin
      assert (since <= 9'd211);
      assert (9'(u_kept.item_slot[1]) == group_cycle);
      assert (9'(u_kept.item_number[1]) == issued);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_lemma
    always_comb begin
      if (since != 9'(WINDOW)) begin
        assert (!u_written.g_lane[lane].z_busy);
      end
      if (since >= 9'd216) begin
        assert (u_kept.g_lane[lane].z_busy == u_written.g_lane[lane].z_busy);
        if (u_written.g_lane[lane].z_busy) begin
          assert (u_kept.g_lane[lane].z_antenna == u_written.g_lane[lane].z_antenna);
          assert (u_kept.g_lane[lane].z_item == u_written.g_lane[lane].z_item);
        end
      end
    end
  end

endmodule
