#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

LOGS=build/ci
PLACED_DEF=${PLACED_DEF:-build/flow/orfs/results/ihp-sg13g2/grk/base/3_place.def}
SIGNOFF_ONLY=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}

rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log: $LOGS/$name.log)"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# ============================================================================
# Bench and layout through placement, side by side
# ============================================================================

signoff run signoff/grk.toml --only "$SIGNOFF_ONLY" -j 7 > "$LOGS/signoff.log" 2>&1 &
bench_pid=$!

make place FLOW_THREADS=8 > "$LOGS/place.log" 2>&1
record place $?

# ============================================================================
# Checks on the placed design
# ============================================================================

make equivalence > "$LOGS/equivalence.log" 2>&1 &
equivalence_pid=$!

python3 scripts/check_floorplan.py "$PLACED_DEF" --settings flow/config.mk > "$LOGS/floorplan.log" 2>&1
record floorplan $?

python3 scripts/check_spares.py "$PLACED_DEF" "$(dirname "$PLACED_DEF")/spares.tsv" > "$LOGS/spares.log" 2>&1
record spares $?

wait "$bench_pid"
record signoff $?

signoff run signoff/grk.toml --early "$PLACED_DEF" > "$LOGS/early.log" 2>&1
record early $?

make pivot-sim > "$LOGS/pivot.log" 2>&1
record pivot $?

python3 model/grk_model.py --check > "$LOGS/model.log" 2>&1
record model $?

# Supply pins of a small abstract: closed under the bloated obstruction, open
# once it is cut back, and closed again where an obstruction covers one. A
# closed case must end in the check's own verdict, not in a crash.
reach_closed() {
  python3 scripts/check_reach.py "$1" --min-width 2.0 > "$LOGS/reach_closed.log" 2>&1
  local status=$?
  cat "$LOGS/reach_closed.log"
  [ "$status" -eq 1 ] && grep -q "reachable pins on the .* edge, at least 3 are needed" "$LOGS/reach_closed.log"
}
{
  reach_closed tests/reach/bloated.lef &&
  python3 flow/handoff_lef.py tests/reach/bloated.lef --out "$LOGS/reach_cut.lef" &&
  python3 scripts/check_reach.py "$LOGS/reach_cut.lef" --min-width 2.0 &&
  reach_closed tests/reach/covered.lef
} > "$LOGS/reach.log" 2>&1
record reach $?

wait "$equivalence_pid"
record equivalence $?

for name in signoff early; do
  grep -E "^SIGNOFF " "$LOGS/$name.log" | sed "s/^/$name: /"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
