# ============================================================================
# combiner_item_set.sed   Bank copy of the item stream set by reset
# ============================================================================
# rtl/combiner.sv

s/^module combiner$/module combiner_item_kept/
s/^        item_run\[copy\]    <= 1'b0;$/        item_run[copy]    <= (copy == 0);/
