# ============================================================================
# pursuit_queue_flood.sed   Insert queue issued past its room
# ============================================================================
# rtl/pursuit.sv

# The issue allows 14 values, and the head takes energies only after the
# pointer has walked every slot, so the energy pass fills the queue
s/^                   \&\& ({1'b0, queued} + 5'(gather.size) <= 5'(QUEUE));$/                   \&\& ({1'b0, queued} + 5'(gather.size) <= 5'(QUEUE + 8));/
s/^          end else if (queue_ready) begin$/          end else if (queue_ready \&\& pointer[6]) begin/
