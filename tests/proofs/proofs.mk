# ============================================================================
# proofs.mk   Equivalence proofs of surviving mutants
# ============================================================================

PROOF_DIR  ?= $(BUILD_DIR)/proofs
PROOF_JOBS  = mac_lane_gate rotation_access pursuit_pick_reset pursuit_gain_start \
              pursuit_queue_room sequencer_tap_hold mac_lane_unsaturated combiner_last_round \
              mac_lane_below_max rotation_carry_bit combiner_item_reset array_reset_quiet \
              mac_lane_first_op combiner_landing_reset combiner_step_reset quantizer_valid_reset \
              ingest_cfg_reset packer_fill_clear packer_gate report_reset_order

.PHONY: proofs

# Every job runs its proof and its broken input, and fails unless the proof
# passes and the broken input fails
proofs:
	@printf '%s\n' $(PROOF_JOBS) | \
	  xargs -P $(THREADS) -I JOB tests/proofs/run_proof.sh JOB $(PROOF_DIR)/JOB && \
	  echo "PROOFS PASS" || { echo "PROOFS FAIL"; exit 1; }
