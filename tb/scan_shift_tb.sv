// ============================================================================
// scan_shift_tb.sv   Shift through every scan chain of the layout netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, DEPTH, chain_length() and check_flops() come from the chain order
  `include "scan_chains.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rpt_rst_n = 1'b1;
  logic         est_valid = 1'b0;
  logic [1:0]   est_type = '0;
  logic [127:0] est_data = '0;
  logic         est_ready;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         rpt_phase;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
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

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Shifted bits and errors
  // --------------------------------------------------------------------------
  // SDFHx1 has only QN, so a bit is inverted at every stage: after edge t the
  // flip-flop at position k holds bit t-k, inverted where k is even.
  localparam int CHECKS = 8;

  logic history [CHAINS][DEPTH + CHECKS];
  int   edges;
  int   out_errors [CHAINS];
  int   flop_errors [CHAINS];
  int   unknown [CHAINS];

  function automatic logic expected_flop(int chain, int position, int edges);
    return history[chain][edges - 1 - position] ^ (position % 2 == 0);
  endfunction

  task automatic probe(int chain, int position, logic value);
    logic want;
    want = expected_flop(chain, position, edges);
    if (value !== want) begin
      if (flop_errors[chain] < 5) begin
        $display("chain %0d position %0d holds %b, expected %b", chain, position, value, want);
      end
      flop_errors[chain]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    int length;
    logic want;
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain]  = 0;
      flop_errors[chain] = 0;
      unknown[chain]     = 0;
    end

    // Every flip-flop is read after the chains are full and again after each
    // of the next CHECKS edges, so that two swapped neighbours show.
    for (int edge_count = 0; edge_count < DEPTH + CHECKS; edge_count++) begin
      @(negedge clk);
      edges = edge_count;
      if (edge_count >= DEPTH) begin
        check_flops();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (edge_count >= length) begin
          want = history[chain][edge_count - length] ^ ((length - 1) % 2 == 0);
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== want) begin
            out_errors[chain]++;
          end
        end
        history[chain][edge_count] = $urandom_range(1);
        scan_in[chain]             = history[chain][edge_count];
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  scan_out errors %5d  unknown %5d  flip-flops wrong %5d",
               chain, chain_length(chain), out_errors[chain], unknown[chain], flop_errors[chain]);
      if (out_errors[chain] || unknown[chain] || flop_errors[chain]) begin
        failed = 1;
      end
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
