# ============================================================================
# mac_lane_cut_start_max.sed   Cut lane whose sums start saturated
# ============================================================================
# rtl/mac_lane.sv

s/^module mac_lane$/module mac_lane_cut/
s/^  localparam logic signed \[ACC_W-1:0\] ACC_MIN = .*$/&\n\n  logic signed [ACC_W-1:0] below_max_cut;/
s/^    below_max = prefix_add(addend, {ACC_W{1'b1}}, 1'b0) ^ ACC_MIN;$/    below_max = below_max_cut;/
/^    if (start) begin$/,/^    end else if (acc.at_max) begin$/s/^      next.at_max = 1'b0;$/      next.at_max = ~addend[ACC_W-1];/
