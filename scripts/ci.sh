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
signoff_front() {
  signoff run signoff/catboat_pmi.toml --only "${SIGNOFF_FRONT:-lock,design,bench,coverage,mutants}"
}

# The flow to placement takes most of the time and eight cores, so it runs
# beside the other steps. Its output is printed, and its result counted,
# once it ends.
flow_log=$(mktemp)
flow_start=$SECONDS
make ci-flow THREADS=8 > "$flow_log" 2>&1 &
flow_pid=$!

step vectors        vectors_current
step signoff_front  signoff_front
step bench_lanes    make bench-lanes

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
