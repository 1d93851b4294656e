# ============================================================================
# sequencer_early_end.sed   Rotation phase that ends with writes in flight
# ============================================================================
# rtl/sequencer.sv

s/^  localparam logic \[4:0\] DRAIN = 5'd26;$/  localparam logic [4:0] DRAIN = 5'd1;/
s/^  assign phase_end  = drained & ((state != ROTATION) | ~rs_pending);$/  assign phase_end  = drained;/
s/^                         op.outer == 6'(GROUPS_16 - 1),$/                         1'b0,/

# One vector and one vertical round, so that abc pdr reaches the failure in
# about 150 steps. With the full walk it does not reach the failure, near
# step 4,600, within the time-out.
s/^      HORIZONTAL:      begin last_step = 4'd7;  last_inner = 4'(GROUPS_16 - 1);     last_outer = 6'd15;                 end$/      HORIZONTAL:      begin last_step = 4'd7;  last_inner = 4'(GROUPS_16 - 1);     last_outer = 6'd0;                  end/
s/^      VERTICAL:        begin last_step = 4'd15; last_inner = 4'd15;                 last_outer = 6'(GROUPS_16 - 1);     end$/      VERTICAL:        begin last_step = 4'd15; last_inner = 4'd0;                  last_outer = 6'd0;                  end/
