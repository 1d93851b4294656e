# ============================================================================
# combiner_burst.sed   Combiner whose read bursts keep their value in reset
# ============================================================================
# rtl/combiner.sv

s/^module combiner$/module combiner_landing/
s/^        burst_block\[parity\]   <= '0;$/        burst_block[parity]   <= burst_block[parity];/
