# ============================================================================
# sequencer_early_end.sed   Rotation phase that ends with writes in flight
# ============================================================================
# rtl/sequencer.sv

s/^  localparam logic \[4:0\] DRAIN = 5'd26;$/  localparam logic [4:0] DRAIN = 5'd1;/
s/^  assign phase_end  = drained & ((state != ROTATION) | ~rs_pending);$/  assign phase_end  = drained;/
s/^                         op.outer == 6'(GROUPS_16 - 1),$/                         1'b0,/
