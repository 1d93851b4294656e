# ============================================================================
# reset_pipe_unchecked.sed   Reset pipe without its package flag
# ============================================================================
# rtl/reset_pipe.sv

# The flag is a package variable, which Yosys cannot write
s/^    assert (|rst_core_n) else catboat_pmi_pkg::reset_seen <= 1'b1;$//
