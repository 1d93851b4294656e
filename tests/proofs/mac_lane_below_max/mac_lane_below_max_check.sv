// ============================================================================
// mac_lane_below_max_check.sv   MAC lane against one with a free saturated sum
// ============================================================================

module mac_lane_below_max_check
  import catboat_pmi_pkg::*;
(
  input  logic     clk,
  input  logic     rst_core_n,
  input  lane_op_t op
);

  lane_res_t exact_res;
  lane_res_t cut_res;

  mac_lane u_exact (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .op         (op),
    .res        (exact_res)
  );

  mac_lane_cut u_cut (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .op         (op),
    .res        (cut_res)
  );

  // --------------------------------------------------------------------------
  // Common start
  // --------------------------------------------------------------------------
  // Both lanes hold the same state, any state, up to the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started
            || (cut_res == exact_res
             && u_cut.valid_0 == u_exact.valid_0 && u_cut.rows_0 == u_exact.rows_0 && u_cut.first_0 == u_exact.first_0
             && u_cut.last_0 == u_exact.last_0 && u_cut.round_0 == u_exact.round_0 && u_cut.tag_0 == u_exact.tag_0
             && u_cut.valid_1 == u_exact.valid_1 && u_cut.re_rows_1 == u_exact.re_rows_1 && u_cut.im_rows_1 == u_exact.im_rows_1
             && u_cut.first_1 == u_exact.first_1 && u_cut.last_1 == u_exact.last_1 && u_cut.round_1 == u_exact.round_1
             && u_cut.tag_1 == u_exact.tag_1 && u_cut.valid_2 == u_exact.valid_2 && u_cut.product_re_2 == u_exact.product_re_2
             && u_cut.product_im_2 == u_exact.product_im_2 && u_cut.first_2 == u_exact.first_2 && u_cut.last_2 == u_exact.last_2
             && u_cut.round_2 == u_exact.round_2 && u_cut.tag_2 == u_exact.tag_2 && u_cut.emit_3 == u_exact.emit_3
             && u_cut.acc_re == u_exact.acc_re && u_cut.acc_im == u_exact.acc_im && u_cut.result_re == u_exact.result_re
             && u_cut.result_im == u_exact.result_im && u_cut.round_re_3 == u_exact.round_re_3
             && u_cut.round_im_3 == u_exact.round_im_3 && u_cut.tag_3 == u_exact.tag_3
             && u_cut.u_clock_gate.u_icg.enable_latched == u_exact.u_clock_gate.u_icg.enable_latched));
  end

  // --------------------------------------------------------------------------
  // Ops of a sum
  // --------------------------------------------------------------------------
  // Ops taken by the accumulator since the last op with first set, 0 from a
  // reset until such an op. A sum starts with an op with first set and takes
  // at most 128 ops, as every sum of the schedule does. 128 addends of 33
  // bits stay within 40 bits, so the accumulator never saturates.
  logic [7:0] ops = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ops <= 8'd0;
    end else if (u_exact.valid_2) begin
      ops <= u_exact.first_2 ? 8'd1 : ops + 8'd1;
    end
  end

  always_comb begin
    assume (!(u_exact.valid_2 && !u_exact.first_2) || (ops >= 8'd1 && ops <= 8'd127));
  end

  function automatic bit sum_in_range(input logic signed [ACC_W-1:0] sum, input logic [7:0] count);
    longint value;
    longint bound;
    value = longint'(sum);
    bound = longint'(count) <<< 32;
    return value >= -bound && value <= bound - longint'(count);
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (cut_res == exact_res);
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Both lanes hold the same stages. The broken input takes these as
  // assumptions, which spares the solver the equality of the multipliers.
`ifdef OUTPUT_ONLY
  always_comb begin
    assume (u_cut.valid_0 == u_exact.valid_0 && u_cut.valid_1 == u_exact.valid_1
            && u_cut.valid_2 == u_exact.valid_2 && u_cut.emit_3 == u_exact.emit_3);
    assume (u_cut.rows_0 == u_exact.rows_0 && u_cut.first_0 == u_exact.first_0 && u_cut.last_0 == u_exact.last_0
            && u_cut.round_0 == u_exact.round_0 && u_cut.tag_0 == u_exact.tag_0);
    assume (u_cut.re_rows_1 == u_exact.re_rows_1 && u_cut.im_rows_1 == u_exact.im_rows_1
            && u_cut.first_1 == u_exact.first_1 && u_cut.last_1 == u_exact.last_1
            && u_cut.round_1 == u_exact.round_1 && u_cut.tag_1 == u_exact.tag_1);
    assume (u_cut.product_re_2 == u_exact.product_re_2 && u_cut.product_im_2 == u_exact.product_im_2
            && u_cut.first_2 == u_exact.first_2 && u_cut.last_2 == u_exact.last_2
            && u_cut.round_2 == u_exact.round_2 && u_cut.tag_2 == u_exact.tag_2);
  end
`else
  always_comb begin
    assert (u_cut.valid_0 == u_exact.valid_0 && u_cut.valid_1 == u_exact.valid_1
            && u_cut.valid_2 == u_exact.valid_2 && u_cut.emit_3 == u_exact.emit_3);
    assert (u_cut.rows_0 == u_exact.rows_0 && u_cut.first_0 == u_exact.first_0 && u_cut.last_0 == u_exact.last_0
            && u_cut.round_0 == u_exact.round_0 && u_cut.tag_0 == u_exact.tag_0);
    assert (u_cut.re_rows_1 == u_exact.re_rows_1 && u_cut.im_rows_1 == u_exact.im_rows_1
            && u_cut.first_1 == u_exact.first_1 && u_cut.last_1 == u_exact.last_1
            && u_cut.round_1 == u_exact.round_1 && u_cut.tag_1 == u_exact.tag_1);
    assert (u_cut.product_re_2 == u_exact.product_re_2 && u_cut.product_im_2 == u_exact.product_im_2
            && u_cut.first_2 == u_exact.first_2 && u_cut.last_2 == u_exact.last_2
            && u_cut.round_2 == u_exact.round_2 && u_cut.tag_2 == u_exact.tag_2);
  end

  // Within a sum each accumulator holds the exact sum, inside the bound of
  // its op count and off saturation, and the accumulators and their output
  // copies are the same in both lanes
  always_comb begin
    assert (ops == 8'd0
            || (!u_exact.acc_re.at_max && !u_exact.acc_re.at_min && sum_in_range(u_exact.acc_re.sum, ops)
             && !u_exact.acc_im.at_max && !u_exact.acc_im.at_min && sum_in_range(u_exact.acc_im.sum, ops)));
    assert (u_cut.acc_re == u_exact.acc_re && u_cut.acc_im == u_exact.acc_im);
    assert (u_cut.result_re == u_exact.result_re && u_cut.result_im == u_exact.result_im
            && u_cut.round_re_3 == u_exact.round_re_3 && u_cut.round_im_3 == u_exact.round_im_3
            && u_cut.tag_3 == u_exact.tag_3);
  end
`endif

endmodule
