# ============================================================================
# catboat_pmi_pkg.sed   Unit checks armed from the start, for SBY
# ============================================================================
# rtl/catboat_pmi_pkg.sv

# Yosys reads no package variable in a formal design, and every job removes
# the units' own assertions, so the flag that arms them becomes a constant.
s/^  bit reset_seen = 1'b0;$/  localparam bit reset_seen = 1'b1;/
