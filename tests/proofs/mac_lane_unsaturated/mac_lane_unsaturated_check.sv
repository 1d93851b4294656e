// ============================================================================
// mac_lane_unsaturated_check.sv   Lane accumulator never saturated when read
// ============================================================================

module mac_lane_unsaturated_check
  import catboat_pmi_pkg::*;
(
  input  logic     clk,
  input  logic     rst_core_n,
  input  lane_op_t op
);

  lane_res_t res;

  mac_lane u_lane (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .op         (op),
    .res        (res)
  );

  // --------------------------------------------------------------------------
  // Op runs
  // --------------------------------------------------------------------------
  // Every run of ops opens with a first op after the last reset and holds
  // at most 128 ops, the covariance entries of the combiner. The count of
  // each op follows it down the pipeline, on the lane's own clock, so that
  // both step together.
  localparam logic [7:0] RUN_LIMIT = 8'd128;

  logic       seen;
  logic [7:0] run_count;
  logic [7:0] count_in;
  logic [7:0] count_0;
  logic [7:0] count_1;
  logic [7:0] count_2;
  logic [7:0] count_acc;
  logic       acc_live;
  logic       reset_done = 1'b0;

  assign count_in = op.first ? 8'd1 : run_count + 8'd1;

  always_comb begin
    if (op.valid && !op.first) begin
      assume (seen && run_count < RUN_LIMIT);
    end
  end

  always_ff @(posedge u_lane.gated_clk) begin
    if (!rst_core_n) begin
      seen       <= 1'b0;
      run_count  <= 8'd0;
      acc_live   <= 1'b0;
      reset_done <= 1'b1;
    end else begin
      if (op.valid) begin
        seen      <= 1'b1;
        run_count <= count_in;
      end
      if (u_lane.valid_2) begin
        acc_live <= 1'b1;
      end
    end
    count_0 <= count_in;
    count_1 <= count_0;
    count_2 <= count_1;
    if (u_lane.valid_2) begin
      count_acc <= count_2;
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // The saturated branches of the accumulate step, and so the adder of
  // below_max, are never taken by acc_im or result_im
  logic continued_2;

  assign continued_2 = u_lane.valid_2 && !u_lane.first_2;

  always_comb begin
    if (reset_done) begin
      assert (!continued_2 || (!u_lane.acc_im.at_max && !u_lane.acc_im.at_min));
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Bounds of a run of n terms of 33 bits, in 48 bits
  function automatic logic in_run_range(input logic signed [ACC_W-1:0] sum, input logic [7:0] count);
    logic signed [47:0] wide;
    logic signed [47:0] low;
    logic signed [47:0] high;
    wide = 48'(sum);
    low  = -($signed({40'd0, count}) <<< 32);
    high = ($signed({40'd0, count}) <<< 32) - $signed({40'd0, count});
    return (wide >= low) && (wide <= high);
  endfunction

  function automatic logic counted(input logic valid, input logic first, input logic [7:0] count);
    return !valid || (count >= 8'd1 && count <= RUN_LIMIT && first == (count == 8'd1));
  endfunction

  always_comb begin
    if (reset_done) begin
      assert (seen == (run_count != 8'd0));
      assert (run_count <= RUN_LIMIT);
      assert (counted(u_lane.valid_0, u_lane.first_0, count_0));
      assert (counted(u_lane.valid_1, u_lane.first_1, count_1));
      assert (counted(u_lane.valid_2, u_lane.first_2, count_2));

      // The newest op of the run is the count of the run
      if (seen) begin
        if (u_lane.valid_0) begin
          assert (count_0 == run_count);
        end else if (u_lane.valid_1) begin
          assert (count_1 == run_count);
        end else if (u_lane.valid_2) begin
          assert (count_2 == run_count);
        end else begin
          assert (acc_live && count_acc == run_count);
        end
      end else begin
        assert (!u_lane.valid_0 && !u_lane.valid_1 && !u_lane.valid_2);
      end

      // Each later op of a run has its predecessor one stage on or in the
      // accumulator
      if (u_lane.valid_0 && !u_lane.first_0) begin
        if (u_lane.valid_1) begin
          assert (count_1 == count_0 - 8'd1);
        end else if (u_lane.valid_2) begin
          assert (count_2 == count_0 - 8'd1);
        end else begin
          assert (acc_live && count_acc == count_0 - 8'd1);
        end
      end
      if (u_lane.valid_1 && !u_lane.first_1) begin
        if (u_lane.valid_2) begin
          assert (count_2 == count_1 - 8'd1);
        end else begin
          assert (acc_live && count_acc == count_1 - 8'd1);
        end
      end
      if (continued_2) begin
        assert (acc_live && count_acc == count_2 - 8'd1);
      end

      // The accumulator holds a run of count_acc terms
      if (acc_live) begin
        assert (count_acc >= 8'd1 && count_acc <= RUN_LIMIT);
        assert (!u_lane.acc_im.at_max && !u_lane.acc_im.at_min);
        assert (in_run_range(u_lane.acc_im.sum, count_acc));
      end
    end
  end

endmodule
