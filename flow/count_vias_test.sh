#!/usr/bin/env bash
# flow/count_vias.py must refuse a missing database and one without routing, and count a routed one
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cat >"$scratch/empty.py" <<'PY'
import sys, odb
database = odb.dbDatabase.create()
odb.read_lef(database, sys.argv[1])
chip = odb.dbChip.create(database, database.getTech())
odb.dbBlock.create(chip, "empty")
odb.write_db(database, sys.argv[2])
PY
openroad -python -exit "$scratch/empty.py" "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" "$scratch/empty.odb" >/dev/null 2>&1

failures=0
expect_failure() {
  if openroad -python -exit "$root/flow/count_vias.py" "$1" >"$scratch/out" 2>&1; then
    echo "FAIL count_vias.py accepted $2"
    failures=$((failures + 1))
  else
    echo "ok   count_vias.py refused $2: $(grep -m1 '^error:' "$scratch/out")"
  fi
}
expect_failure "$scratch/missing.odb" "a missing database"
expect_failure "$scratch/empty.odb" "a database without routing"

routed=$root/build/vu-small/results/ihp-sg13g2/vu/start/6_final.odb
if [ -f "$routed" ]; then
  openroad -python -exit "$root/flow/count_vias.py" "$routed" >"$scratch/out" 2>&1
  if grep -q '^signal Via1 [1-9]' "$scratch/out"; then
    echo "ok   count_vias.py counted the reduced block's Via1"
  else
    echo "FAIL count_vias.py found no Via1 in $routed"
    failures=$((failures + 1))
  fi
else
  echo "FAIL no routed reduced block at $routed (make vu-small-start)"
  failures=$((failures + 1))
fi
[ $failures -eq 0 ]
