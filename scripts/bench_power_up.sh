#!/usr/bin/env bash
# ============================================================================
# bench_power_up.sh   Power-up run from random register values
# ============================================================================
# Usage: scripts/bench_power_up.sh OUT_DIR
# Builds the testbench once with assertions on and runs test=power_up from
# random start values at eight seeds and from all ones. Prints one line a
# start and fails when a run does not end with BENCH PASS or an assertion
# fails.
set -euo pipefail

out=$(realpath -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out"

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module catboat_pmi_tb -o bench \
  --assert --x-initial unique --x-assign unique -Itb -Irtl \
  tb/models/*.sv "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# Random starts at seeds 1 to 8, then all ones
starts=()
for seed in 1 2 3 4 5 6 7 8; do
  starts+=("+verilator+rand+reset+2 +verilator+seed+$seed")
done
starts+=("+verilator+rand+reset+1")

failed=0
for start in "${starts[@]}"; do
  name=$(echo "$start" | sed 's/+verilator+//g; s/ /,/g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  if timeout 60 "$out/obj/bench" +test=power_up $start +period_ns=1.01725 > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  echo "power-up  $result  $name  $(grep -h '^power_up:' "$log" || true)"
done

exit $failed
