# ============================================================================
# mac_lane_kept_flag.sed   First op keeps the accumulator's upper saturation
# ============================================================================
# rtl/mac_lane.sv

/^    if (start) begin$/,/^    end else if (acc.at_max) begin$/ s/^      next.at_max = 1'b0;$/      next.at_max = acc.at_max;/
