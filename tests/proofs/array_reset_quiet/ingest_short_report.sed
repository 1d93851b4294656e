# ============================================================================
# ingest_short_report.sed   Point closed after 16 estimate beats
# ============================================================================
# rtl/ingest.sv

s/^  assign last_beat  = (beat_index == 8'd255);$/  assign last_beat  = (beat_index == 8'd15);/
