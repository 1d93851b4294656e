# ============================================================================
# ingest_queued.sed   Configuration sets that leave reset queued
# ============================================================================
# rtl/ingest.sv

s/^        set_state\[s\] <= SET_FREE;$/        set_state[s] <= SET_QUEUED;/
