# ============================================================================
# ingest_early_free.sed   Set freed with the estimate buffers
# ============================================================================
# rtl/ingest.sv

s/^      set_done     <= quant_done;$/      set_done     <= release_seen;/
s/^  assign last_beat  = (beat_index == 8'd255);$/  assign last_beat  = (beat_index == 8'd3);/
s/^  assign final_two = last_point \& (beat_index == 8'd254);$/  assign final_two = last_point \& (beat_index == 8'd2);/
