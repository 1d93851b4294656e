# ============================================================================
# mac_lane_narrow.sed   Lane accumulator that saturates above 33 bits
# ============================================================================
# rtl/mac_lane.sv

s/^      next.at_max = overflow \& ~acc.sum\[ACC_W-1\];$/      next.at_max = ~total[ACC_W-1] \& (|total[ACC_W-2:32]);/
