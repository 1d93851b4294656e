# ============================================================================
# quantizer_early_start.sed   Quantizer leaving idle without a start
# ============================================================================
# rtl/quantizer.sv

s/^          if (quant_start) begin$/          if (1'b1) begin/
