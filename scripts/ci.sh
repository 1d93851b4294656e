#!/usr/bin/env bash
# ============================================================================
# ci.sh   Landing checks: vectors, sign-off front, flow to placement
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "==== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Vectors current
vectors_current() {
  python3 tests/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases
}

# Sign-off front groups
# The bench runs are timed against the design file's limit, so they run
# before the flow loads the machine. Each sign-off run empties its own
# output folder.
signoff_bench() {
  signoff run signoff/catboat_pmi.toml --only lock,design,bench,coverage --out build/signoff/front
}

signoff_mutants() {
  signoff run signoff/catboat_pmi.toml --only mutants --out build/signoff/mutants
}

step vectors          vectors_current
step signoff_bench    signoff_bench

# The flow to placement takes most of the time and eight cores, so it runs
# beside the mutants and the lane and power-up benches. It places without the
# timing-driven mode, which its checks don't need. Its output is printed,
# and its result counted, once it ends.
flow_log=$(mktemp)
flow_start=$SECONDS
make ci-flow THREADS=8 GPL_TIMING_DRIVEN=0 > "$flow_log" 2>&1 &
flow_pid=$!

step signoff_mutants  signoff_mutants
step bench_lanes      make bench-lanes
step bench_power_up   make bench-power-up

echo "==== flow"
wait "$flow_pid"
flow_status=$?
cat "$flow_log"
rm -f "$flow_log"
if [ "$flow_status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "ci: flow passed in $((SECONDS - flow_start)) s"
else
  failed=$((failed + 1))
  echo "ci: flow FAILED in $((SECONDS - flow_start)) s"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
