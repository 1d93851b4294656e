# ============================================================================
# mac_lane_start_max.sed   Lane whose sums start saturated when positive
# ============================================================================
# rtl/mac_lane.sv

/^    if (start) begin$/,/^    end else if (acc.at_max) begin$/s/^      next.at_max = 1'b0;$/      next.at_max = ~addend[ACC_W-1];/
