# ============================================================================
# ingest_queued_kept.sed   Sets queued from reset, set 0 count loading in it
# ============================================================================
# rtl/ingest.sv

s/^module ingest$/module ingest_kept/
s/^        set_state\[s\] <= SET_FREE;$/        set_state[s] <= SET_QUEUED;/
s/^        set_cfg\[s\]   <= '0;$/        set_cfg[s]   <= '0; if (s == 0 \&\& !(set_start \&\& event_set == 1'(s)) \&\& set_complete \&\& event_set == 1'(s)) set_cfg[s].error_count <= event_cfg.error_count;/
