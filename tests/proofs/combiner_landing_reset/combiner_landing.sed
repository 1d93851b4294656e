# ============================================================================
# combiner_landing.sed   Combiner whose landing entry 1 of parity 0 keeps its value
# ============================================================================
# rtl/combiner.sv

s/^module combiner$/module combiner_landing/
s/^          landing\[parity\]\[d\] <= '0;$/          if (parity != 0 || d != 1) landing[parity][d] <= '0;/
