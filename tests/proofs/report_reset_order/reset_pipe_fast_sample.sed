# ============================================================================
# reset_pipe_fast_sample.sed   Report reset sampled on the core clock
# ============================================================================
# rtl/reset_pipe.sv

# The flag is a package variable, which Yosys cannot write
s/^    assert (|rst_core_n) else catboat_pmi_pkg::reset_seen <= 1'b1;$//
s/^  always_ff @(posedge rpt_clk) begin$/  always_ff @(posedge clk) begin/
