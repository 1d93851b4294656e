// ============================================================================
// mac_lane_first_check.sv   Lane results after a first op, from any state
// ============================================================================

module mac_lane_first_check
  import catboat_pmi_pkg::*;
(
  input  logic     clk,
  input  logic     rst_core_n,
  input  lane_op_t op
);

  lane_res_t res [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    mac_lane u_lane (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .scan_en    (1'b0),
      .op         (op),
      .res        (res[copy])
    );
  end

  // --------------------------------------------------------------------------
  // Idle start
  // --------------------------------------------------------------------------
  // Both lanes start idle, as a reset or a drained stream leaves them, with
  // any data of their own in every register. The first op they take, and
  // the first after each reset, opens an accumulation.
  logic started = 1'b0;
  logic opened  = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    opened  <= rst_core_n && (opened || op.valid);
  end

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      if (!started) begin
        assume (!res[copy].valid);
      end
    end
    if (!started) begin
      assume (!g_copy[0].u_lane.valid_0 && !g_copy[0].u_lane.valid_1 && !g_copy[0].u_lane.valid_2
              && !g_copy[0].u_lane.emit_3);
      assume (!g_copy[1].u_lane.valid_0 && !g_copy[1].u_lane.valid_1 && !g_copy[1].u_lane.valid_2
              && !g_copy[1].u_lane.emit_3);
    end
    if (!opened && op.valid) begin
      assume (op.first);
    end
  end

  // --------------------------------------------------------------------------
  // Stages reached by the ops
  // --------------------------------------------------------------------------
  logic added   = 1'b0;
  logic closed  = 1'b0;
  logic emitted = 1'b0;

  always_ff @(posedge clk) begin
    added   <= added || g_copy[0].u_lane.valid_2;
    closed  <= closed || (g_copy[0].u_lane.valid_2 && g_copy[0].u_lane.last_2);
    emitted <= emitted || g_copy[0].u_lane.emit_3;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Results appear together, and each is the same once the first has
  // appeared
  always_comb begin
    assert (res[1].valid == res[0].valid);
    if (started && (emitted || res[0].valid)) begin
      assert (res[1] == res[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Each stage matches where its valid bit is set, the accumulator once the
  // first op has been added, and the output copies once an op closed.
  `define LANE(copy) g_copy[copy].u_lane

  always_comb begin
    assert (`LANE(1).valid_0 == `LANE(0).valid_0);
    assert (`LANE(1).valid_1 == `LANE(0).valid_1);
    assert (`LANE(1).valid_2 == `LANE(0).valid_2);
    assert (`LANE(1).emit_3  == `LANE(0).emit_3);
    assert (opened || !`LANE(0).valid_0);
    assert (opened || !`LANE(0).valid_1);
    assert (opened || !`LANE(0).valid_2);
    assert (added || !`LANE(0).emit_3);

    assert (!`LANE(0).valid_0
            || (`LANE(1).rows_0  == `LANE(0).rows_0  && `LANE(1).first_0 == `LANE(0).first_0
             && `LANE(1).last_0  == `LANE(0).last_0  && `LANE(1).round_0 == `LANE(0).round_0
             && `LANE(1).tag_0   == `LANE(0).tag_0));
    assert (!`LANE(0).valid_1
            || (`LANE(1).re_rows_1 == `LANE(0).re_rows_1 && `LANE(1).im_rows_1 == `LANE(0).im_rows_1
             && `LANE(1).first_1   == `LANE(0).first_1   && `LANE(1).last_1    == `LANE(0).last_1
             && `LANE(1).round_1   == `LANE(0).round_1   && `LANE(1).tag_1     == `LANE(0).tag_1));
    assert (!`LANE(0).valid_2
            || (`LANE(1).product_re_2 == `LANE(0).product_re_2 && `LANE(1).product_im_2 == `LANE(0).product_im_2
             && `LANE(1).first_2      == `LANE(0).first_2      && `LANE(1).last_2       == `LANE(0).last_2
             && `LANE(1).round_2      == `LANE(0).round_2      && `LANE(1).tag_2        == `LANE(0).tag_2));
    assert (added || !`LANE(0).valid_2 || `LANE(0).first_2);

    assert (!added || (`LANE(1).acc_re == `LANE(0).acc_re && `LANE(1).acc_im == `LANE(0).acc_im));
    assert (!added || `LANE(1).round_im_3 == `LANE(0).round_im_3);
    assert (!closed || (`LANE(1).result_re == `LANE(0).result_re && `LANE(1).result_im == `LANE(0).result_im));
    assert (!closed || `LANE(1).round_re_3 == `LANE(0).round_re_3);
    assert (!`LANE(0).emit_3 || `LANE(1).tag_3 == `LANE(0).tag_3);
    assert (closed || !`LANE(0).emit_3);
  end

endmodule
