# ============================================================================
# sequencer_early_start.sed   Sequencer that starts the combiner from its reset
# ============================================================================
# rtl/sequencer.sv

0,/^      combine_start <= 1'b0;$/s//      combine_start <= 1'b1;/
