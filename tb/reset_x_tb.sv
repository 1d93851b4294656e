// ============================================================================
// reset_x_tb.sv   Four-state check of the outputs after a minimum reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real HALF_PERIOD   = 0.5086;
  localparam int  RESET_CYCLES  = 5;
  localparam int  CHECK_CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         rpt_rst_n;
  logic         est_valid;
  logic [1:0]   est_type;
  logic [127:0] est_data;
  logic         est_ready;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         rpt_ready;
  logic         rpt_phase;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  catboat_pmi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rpt_rst_n (rpt_rst_n),
    .est_valid (est_valid),
    .est_type  (est_type),
    .est_data  (est_data),
    .est_ready (est_ready),
    .rpt_valid (rpt_valid),
    .rpt_first (rpt_first),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .rpt_phase (rpt_phase),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Every register, latch and memory word starts unknown. The inputs are
  // held at defined idle values, and rst_n is low at exactly RESET_CYCLES
  // rising edges of clk.
  int edges;
  int failures;

  initial begin
    clk       = 1'b0;
    rst_n     = 1'b0;
    rpt_rst_n = 1'b1;
    est_valid = 1'b0;
    est_type  = 2'd0;
    est_data  = 128'd0;
    rpt_ready = 1'b1;
    scan_en   = 1'b0;
    scan_in   = 16'd0;
    edges     = 0;
    failures  = 0;
  end

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges == RESET_CYCLES - 1) begin
      rst_n <= #0.1 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  // From the last edge of the reset on, the outputs are checked shortly after
  // every clk edge, both rising and falling.
  task automatic check_outputs(input string when);
    if ((^{est_ready, rpt_valid, rpt_first, rpt_last, rpt_phase, rpt_data}) === 1'bx) begin
      if (failures < 10) begin
        $display("reset_x: unknown output %s at %0.3f ns: est_ready=%b rpt_valid=%b rpt_first=%b rpt_last=%b rpt_phase=%b rpt_data=%h",
                 when, $realtime, est_ready, rpt_valid, rpt_first, rpt_last, rpt_phase, rpt_data);
      end
      failures = failures + 1;
    end
  endtask

  initial begin
    wait (edges == RESET_CYCLES);
    #0.2;
    repeat (CHECK_CYCLES) begin
      check_outputs("after rise");
      @(negedge clk);
      #0.2;
      check_outputs("after fall");
      @(posedge clk);
      #0.2;
    end

    if (failures == 0) begin
      $display("reset_x: PASS, no unknown output in %0d cycles after a %0d-cycle reset",
               CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $display("reset_x: FAIL, %0d checks with an unknown output", failures);
    end
    $finish;
  end

endmodule
