#!/usr/bin/env bash
# ============================================================================
# run_proof.sh   Runs every task of one proof job
# ============================================================================

set -u

job=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
job_dir=$root/tests/proofs/$job
sby_file=$job_dir/$job.sby

mkdir -p "$2/src" || exit 1
work=$(cd "$2" && pwd)

# ----------------------------------------------------------------------------
# Edited copies of the RTL
# ----------------------------------------------------------------------------
# Each NAME.sed names its source in a line '# rtl/FILE.sv' and writes NAME.sv.
# Every expression is applied on its own and must change the text, so an edit
# that no longer matches the RTL stops the job instead of proving the original.
# The edits beside this script serve every job.
for edit in "$root"/tests/proofs/*.sed "$job_dir"/*.sed; do
  [ -e "$edit" ] || continue
  name=$(basename "$edit" .sed)
  source=$(sed -n 's|^# *\(rtl/[^ ]*\.sv\) *$|\1|p' "$edit" | head -n 1)
  if [ ! -f "$root/$source" ]; then
    echo "$job: $name.sed names no RTL file ($source)"
    exit 1
  fi

  text=$(cat "$root/$source")
  while IFS= read -r expression; do
    case $expression in ''|'#'*) continue ;; esac
    edited=$(printf '%s\n' "$text" | sed -e "$expression")
    if [ "$edited" = "$text" ]; then
      echo "$job: $name.sed: '$expression' changes nothing in $source"
      exit 1
    fi
    text=$edited
  done < "$edit"
  printf '%s\n' "$text" > "$work/src/$name.sv"
done

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------
# A task passes when SBY gives the status its options expect (PASS, or FAIL
# for a task marked 'expect fail'). A time-out, an unknown result or an error
# fails it.
tasks=$(sby --dumptasks "$sby_file")
if [ -z "$tasks" ]; then
  echo "$job: $job.sby has no tasks"
  exit 1
fi

result=0
for task in $tasks; do
  start=$(date +%s)
  (cd "$job_dir" && PROOF_SRC=$work/src sby -f -d "$work/$task" "$job.sby" "$task") > "$work/$task.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(awk '{print $1; exit}' "$work/$task/status" 2>/dev/null)
  expected=$(sby --dumpcfg "$sby_file" "$task" 2>/dev/null | awk '$1 == "expect" {print toupper($2)}')

  if [ "$code" -eq 0 ] && [ "$status" = "${expected:-PASS}" ]; then
    printf '%-24s %-8s %-8s expected %-5s %6d s\n' "$job" "$task" "${status:-NONE}" "${expected:-PASS}" "$seconds"
  else
    printf '%-24s %-8s %-8s expected %-5s %6d s  FAILED, see %s\n' "$job" "$task" "${status:-NONE}" \
      "${expected:-PASS}" "$seconds" "$work/$task.log"
    result=1
  fi
done

exit $result
