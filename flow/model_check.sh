#!/usr/bin/env bash
# model_check.sh WORK MODEL.m...      check each model, fail on any error
# model_check.sh WORK --faults TSV    every planted fault must be caught
set -euo pipefail

work=$1
shift
mkdir -p "$work"
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}

# the first error of a run: the line under "error trace for", or a liveness property's verdict
first_error() {
  { grep -m1 -A2 'error trace for' "$1" | sed -n 3p || true; grep -m1 -o 'liveness property "[^"]*" violated' "$1" || true; } \
    | head -n 1 | sed -E 's/^[[:space:]]+//'
}

# build and run one model; prints "errors states rules seconds"
verify() {
  local model=$1 name=$2
  rumur --threads "$threads" "$model" -o "$work/$name.c" >"$work/$name.rumur.log" 2>&1
  cc -std=c11 -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread
  local rc=0
  timeout "$limit" "$work/$name" >"$work/$name.out" 2>&1 || rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "$name: did not finish in $limit s" >&2
    return 1
  fi

  local status counts
  status=$(grep -A2 '^Status:' "$work/$name.out" | grep -E 'No error found\.|[0-9]+ error\(s\) found\.' || true)
  counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$work/$name.out" || true)
  if [ -z "$status" ] || [ -z "$counts" ]; then
    echo "$name: verifier output has no status or state count (exit $rc)" >&2
    return 1
  fi

  local errors=0
  if [[ $status != *"No error found."* ]]; then
    errors=$(sed -E 's/[^0-9]*([0-9]+) error.*/\1/' <<<"$status")
  fi
  if { [ "$errors" -eq 0 ] && [ "$rc" -ne 0 ]; } || { [ "$errors" -ne 0 ] && [ "$rc" -eq 0 ]; }; then
    echo "$name: exit $rc does not match its status line" >&2
    return 1
  fi
  sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\./\1 \2 \3/' <<<"$counts" \
    | sed "s/^/$errors /"
}

if [ "${1:-}" != --faults ]; then
  for model in "$@"; do
    name=$(basename "$model" .m)
    read -r errors states rules seconds < <(verify "$model" "$name")
    if [ "$errors" -ne 0 ]; then
      first_error "$work/$name.out" >&2
      echo "model $name: FAIL, $errors error(s), trace in $work/$name.out"
      exit 1
    fi
    echo "model $name: pass, $states states, $rules rules fired, $seconds s"
  done
  exit 0
fi

table=$2
dir=$(dirname "$table")
missed=0
while IFS=$'\t' read -r id model fault original mutated expected; do
  [ "$id" = id ] && continue
  copy="$work/fault_$id.m"
  ORIGINAL=$original MUTATED=$mutated python3 - "$dir/$model.m" "$copy" <<'EOF'
import os, sys
text = open(sys.argv[1]).read()
original, mutated = os.environ["ORIGINAL"], os.environ["MUTATED"]
if text.count(original + "\n") != 1:
    sys.exit(f"{sys.argv[1]}: the line of the fault is not found exactly once")
open(sys.argv[2], "w").write(text.replace(original + "\n", mutated + "\n"))
EOF
  read -r errors states rules seconds < <(verify "$copy" "fault_$id") || { missed=1; continue; }
  found=$(first_error "$work/fault_$id.out")
  if [ "$errors" -ne 0 ] && grep -qE "$expected" <<<"$found"; then
    echo "fault $id ($model, $fault): caught, $found"
  else
    echo "fault $id ($model, $fault): MISSED, ${found:-no error}"
    missed=1
  fi
done <"$table"
exit $missed
