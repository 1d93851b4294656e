# ============================================================================
# quantizer_no_space.sed   Quantizer that reads without room in the buffer
# ============================================================================
# rtl/quantizer.sv

s/^  assign step          = passing & ((state == STATE_PASS1) | pack_space | ~fd_mask_q\[tap\]);$/  assign step          = passing;/
