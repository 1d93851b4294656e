// ============================================================================
// report_order_check.sv   Report domain cleared before each reset release
// ============================================================================

module report_order_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_rst_n,
  input  logic [65:0] buffer_word [4],
  input  logic [2:0]  write_pointer,
  input  logic        rpt_ready
);

  logic        rpt_clk;
  logic        rst_core_n;
  logic        rst_rpt_n;
  logic        rpt_hold;
  logic        rpt_phase;
  logic [2:0]  read_pointer;
  logic        rpt_busy;
  logic        rpt_valid;
  logic        rpt_first;
  logic        rpt_last;
  logic [63:0] rpt_data;

  reset_pipe #(
    .CORE_COPIES (1)
  ) u_reset_pipe (
    .clk        (clk),
    .rpt_clk    (rpt_clk),
    .rst_n      (rst_n),
    .rpt_rst_n  (rpt_rst_n),
    .rst_core_n (rst_core_n),
    .rst_rpt_n  (rst_rpt_n),
    .rst_port_n (),
    .rpt_hold   (rpt_hold)
  );

  report_clock u_report_clock (
    .clk       (clk),
    .rpt_hold  (rpt_hold),
    .scan_en   (1'b0),
    .rpt_clk   (rpt_clk),
    .rpt_phase (rpt_phase)
  );

  report_if u_report_if (
    .rpt_clk       (rpt_clk),
    .rst_rpt_n     (rst_rpt_n),
    .buffer_word   (buffer_word),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .rpt_busy      (rpt_busy),
    .rpt_valid     (rpt_valid),
    .rpt_first     (rpt_first),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

  // cleared tells that the last edge of the report clock found the report
  // domain in reset
  logic cleared;

  always_ff @(posedge rpt_clk) begin
    cleared <= !rst_rpt_n;
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  // The run starts in a block reset that has reached every stage
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started
            || (!u_reset_pipe.rst_sample_n && !u_reset_pipe.rst_stage_n && !u_reset_pipe.rst_done_n
             && !rst_core_n && !rst_rpt_n && rpt_hold && u_report_clock.divide_enable
             && cleared && read_pointer == 3'd0 && !rpt_valid));
  end

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------
  // The next edge releases the report domain only once the report stage has
  // been cleared, or if that edge is one of the report clock and clears it
  always_comb begin
    if (!rst_rpt_n && u_reset_pipe.rst_done_n && u_reset_pipe.rpt_sample_n) begin
      assert (cleared || u_report_clock.divide_enable);
    end
    if (!rst_rpt_n && cleared) begin
      assert (read_pointer == 3'd0 && !rpt_valid);
    end
    if (!rst_core_n) begin
      assert (!rst_rpt_n);
    end
  end

endmodule
