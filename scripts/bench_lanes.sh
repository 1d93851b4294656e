#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh   Testbench runs at another lane count
# ============================================================================
# Usage: scripts/bench_lanes.sh LANES OUT_DIR
# Builds the testbench with CATBOAT_PMI_LANES=LANES and runs every entry of
# the bench's plusargs in design.json. Prints one line a run and fails when a
# run does not end with BENCH PASS.
set -euo pipefail

lanes=$1
out=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out"

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DCATBOAT_PMI_LANES="$lanes" --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module catboat_pmi_tb -o bench \
  --assert --x-initial unique --x-assign unique -Itb -Irtl \
  tb/models/*.sv "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  if timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=1.01725 > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  figures=$(grep -h "^FIGURE" "$log" | tr '\n' ' ' || true)
  echo "lanes $lanes  $result  $name  $figures"
done

exit $failed
