# ============================================================================
# combiner_step.sed   Combiner whose step pipe resets to 1
# ============================================================================
# rtl/combiner.sv

s/^module combiner$/module combiner_step/
s/^      step <= '0;$/      step <= 3'b001;/
