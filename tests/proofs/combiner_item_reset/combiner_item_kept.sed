# ============================================================================
# combiner_item_kept.sed   Lane copy of the item stream kept through reset
# ============================================================================
# rtl/combiner.sv

s/^module combiner$/module combiner_item_kept/
s/^        item_run\[copy\]    <= 1'b0;$/        if (copy == 0) item_run[copy] <= 1'b0;/
