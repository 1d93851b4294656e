# ============================================================================
# ingest_kept.sed   Ingest whose set 0 error count loads in reset
# ============================================================================
# rtl/ingest.sv

s/^module ingest$/module ingest_kept/
s/^        set_cfg\[s\]   <= '0;$/        set_cfg[s]   <= '0; if (s == 0 \&\& !(set_start \&\& event_set == 1'(s)) \&\& set_complete \&\& event_set == 1'(s)) set_cfg[s].error_count <= event_cfg.error_count;/
