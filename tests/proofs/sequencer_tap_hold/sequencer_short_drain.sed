# ============================================================================
# sequencer_short_drain.sed   DFT phase that ends during its tap writes
# ============================================================================
# rtl/sequencer.sv

# The DFT ends 8 cycles after its last op, after the taps of its last group
# and before the writes of held taps 4 and 5, so the pursuit may drive the
# lanes while those writes are due
s/^  localparam logic \[4:0\] DRAIN = 5'd26;$/  localparam logic [4:0] DRAIN = 5'd8;/

# One vector in each walk and one vertical round, so that the failure is
# reached in about 250 steps
s/^      HORIZONTAL:      begin last_step = 4'd7;  last_inner = 4'(GROUPS_16 - 1);     last_outer = 6'd15;                 end$/      HORIZONTAL:      begin last_step = 4'd7;  last_inner = 4'(GROUPS_16 - 1);     last_outer = 6'd0;                  end/
s/^      VERTICAL:        begin last_step = 4'd15; last_inner = 4'd15;                 last_outer = 6'(GROUPS_16 - 1);     end$/      VERTICAL:        begin last_step = 4'd15; last_inner = 4'd0;                  last_outer = 6'd0;                  end/
s/^      PROJECTION_WALK: begin last_step = 4'd7;  last_inner = 4'(2 \* GROUPS_8 - 1);  last_outer = 6'd63;                 end$/      PROJECTION_WALK: begin last_step = 4'd7;  last_inner = 4'(2 * GROUPS_8 - 1);  last_outer = 6'd0;                  end/
s/^      default:         begin last_step = 4'd15; last_inner = 4'(GROUPS_8 - 1);      last_outer = 6'd63;                 end$/      default:         begin last_step = 4'd15; last_inner = 4'(GROUPS_8 - 1);      last_outer = 6'd0;                  end/
