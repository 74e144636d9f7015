#!/usr/bin/env bash
# Sign-off of the chip, run by `make signoff`: the signoff command with every
# group, and beside it our own checks on the final routed netlist and
# database. Each step passes or fails on its own; a step that can't run fails.
# RECORD=1 adds the run's figures to runs/signoff.csv.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
BASE=$BUILD/results/ihp-sg13g2/nardoo/base
FINAL=$BUILD/results/ihp-sg13g2/nardoo/eco
OUT=${OUT:-build/signoff_own}
JOBS=${JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL"
  fi
}

mkdir -p "$OUT"
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

# The sign-off command, every group, all modes and corners
step signoff signoff run signoff/nardoo.toml -j "$JOBS" "${record[@]}"

# Own checks on the final routed netlist and database
step long_runs bash scripts/long_runs.sh "$OUT/long"
step scan python3 scripts/scan_shift_sim.py --netlist "$FINAL/6_final.v" --chains "$BASE/scan_chains.json" \
  --build "$OUT/scan"
step mbist python3 scripts/mbist_sim.py "$FINAL/6_final.v" --build "$OUT/mbist"
step fourstate python3 scripts/fourstate_sim.py "$FINAL/6_final.v" --build "$OUT/fourstate"
step clock python3 scripts/clock_check.py "$FINAL/6_final.odb" --build "$BUILD" --spef "$FINAL/6_final.spef" \
  --report "$OUT/clock_sinks.txt"
step utilisation openroad -no_init -exit -python scripts/floorplan_check.py "$BASE/3_place.odb" flow
step size python3 scripts/size_check.py "$BASE/1_2_yosys.v"
step size_targets openroad -no_init -exit -python scripts/size_targets.py --netlist "$BASE/1_2_yosys.v" \
  --placed "$BASE/3_place.odb" --final "$FINAL/6_final.odb"
step bist_slack python3 scripts/bist_slack.py "$FINAL/6_final.odb" --build "$BUILD" \
  --spef build/signoff/nardoo/parasitics/slow_1p08V_125C.spef
step ring_drc python3 scripts/ring_drc.py "$FINAL/6_final.gds" "$OUT/ring_drc" --jobs "$JOBS"
step bist_nets openroad -no_init -exit -threads 1 -python scripts/net_spans.py "$FINAL/6_final.odb" \
  --report "$OUT/net_spans.txt" --max-bist-stages 8

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
