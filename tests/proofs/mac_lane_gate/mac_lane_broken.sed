# ============================================================================
# mac_lane_broken.sed   Lane whose outputs load on every clock
# ============================================================================
# rtl/mac_lane.sv

s/^    if (emit_3) begin$/    if (1'b1) begin/
