// ============================================================================
// mac_lane_gate_miter.sv   Gated MAC lane against one clocked every cycle
// ============================================================================

module mac_lane_gate_miter
  import catboat_pmi_pkg::*;
(
  input  logic     clk,
  input  logic     rst_core_n,
  input  lane_op_t op
);

  lane_res_t gated_res;
  lane_res_t open_res;

  mac_lane u_gated (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .op         (op),
    .res        (gated_res)
  );

  mac_lane u_open (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b1),
    .op         (op),
    .res        (open_res)
  );

  // --------------------------------------------------------------------------
  // Common start
  // --------------------------------------------------------------------------
  // Both lanes hold the same state, any state, up to the first clock edge.
  // The clock gate latches are left free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started
            || (open_res == gated_res
             && u_open.valid_0 == u_gated.valid_0 && u_open.rows_0 == u_gated.rows_0 && u_open.first_0 == u_gated.first_0
             && u_open.last_0 == u_gated.last_0 && u_open.round_0 == u_gated.round_0 && u_open.tag_0 == u_gated.tag_0
             && u_open.valid_1 == u_gated.valid_1 && u_open.re_rows_1 == u_gated.re_rows_1 && u_open.im_rows_1 == u_gated.im_rows_1
             && u_open.first_1 == u_gated.first_1 && u_open.last_1 == u_gated.last_1 && u_open.round_1 == u_gated.round_1
             && u_open.tag_1 == u_gated.tag_1 && u_open.valid_2 == u_gated.valid_2 && u_open.product_re_2 == u_gated.product_re_2
             && u_open.product_im_2 == u_gated.product_im_2 && u_open.first_2 == u_gated.first_2 && u_open.last_2 == u_gated.last_2
             && u_open.round_2 == u_gated.round_2 && u_open.tag_2 == u_gated.tag_2 && u_open.emit_3 == u_gated.emit_3
             && u_open.acc_re == u_gated.acc_re && u_open.acc_im == u_gated.acc_im && u_open.result_re == u_gated.result_re
             && u_open.result_im == u_gated.result_im && u_open.round_re_3 == u_gated.round_re_3 && u_open.round_im_3 == u_gated.round_im_3
             && u_open.tag_3 == u_gated.tag_3));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (open_res == gated_res);
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Each stage matches where its valid bit is set, and the accumulator and
  // its copies match always. Without these the output property alone ran
  // for ten minutes in PDR without a result.
  always_comb begin
    assert (open_res.valid == gated_res.valid && u_open.emit_3 == u_gated.emit_3);
    assert (u_open.valid_0 == u_gated.valid_0);
    assert (u_open.valid_1 == u_gated.valid_1);
    assert (u_open.valid_2 == u_gated.valid_2);

    assert (!u_gated.valid_0
            || (u_open.rows_0  == u_gated.rows_0  && u_open.first_0 == u_gated.first_0
             && u_open.last_0  == u_gated.last_0  && u_open.round_0 == u_gated.round_0
             && u_open.tag_0   == u_gated.tag_0));
    assert (!u_gated.valid_1
            || (u_open.re_rows_1 == u_gated.re_rows_1 && u_open.im_rows_1 == u_gated.im_rows_1
             && u_open.first_1   == u_gated.first_1   && u_open.last_1    == u_gated.last_1
             && u_open.round_1   == u_gated.round_1   && u_open.tag_1     == u_gated.tag_1));
    assert (!u_gated.valid_2
            || (u_open.product_re_2 == u_gated.product_re_2 && u_open.product_im_2 == u_gated.product_im_2
             && u_open.first_2      == u_gated.first_2      && u_open.last_2       == u_gated.last_2
             && u_open.round_2      == u_gated.round_2      && u_open.tag_2        == u_gated.tag_2));

    assert (u_open.acc_re == u_gated.acc_re && u_open.acc_im == u_gated.acc_im);
    assert (u_open.result_re == u_gated.result_re && u_open.result_im == u_gated.result_im);
    assert (u_open.round_re_3 == u_gated.round_re_3 && u_open.round_im_3 == u_gated.round_im_3);
    assert (!u_gated.emit_3 || u_open.tag_3 == u_gated.tag_3);
  end

endmodule
