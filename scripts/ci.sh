#!/usr/bin/env bash
# Landing checks, run by `make ci`: each step passes or fails on its own.
set -u
cd "$(dirname "$0")/.."

PLACED=build/flow/results/ihp-sg13g2/nardoo/base/3_place.odb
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

# The long runs take a few minutes on six cores, so they start first and are
# judged at the end
mkdir -p build/ci
bash scripts/long_runs.sh build/ci/long > build/ci/long_runs.log 2>&1 &
long_pid=$!

long_runs_result() {
  wait "$long_pid"
  local status=$?
  cat build/ci/long_runs.log
  [ "$status" -eq 0 ] && grep -q "^LONG RUNS PASS" build/ci/long_runs.log
}

# Sign-off groups that need only the sources
step signoff signoff run signoff/nardoo.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff

# Own checks beside sign-off
step cases bash -c "python3 model/gen_cases.py --out build/ci/cases > build/ci/cases.log && diff -r -q tests/cases build/ci/cases"
step model python3 model/findings.py
step proof bash -c "cd constraints && sby -f --prefix ../build/ci/proof/event_link event_link.sby > ../build/ci/proof.log 2>&1 || { tail -20 ../build/ci/proof.log; exit 1; }"
step fourstate python3 scripts/fourstate_sim.py rtl --build build/ci/fourstate
step docs /usr/bin/python3 -m docutils --halt=warning --report=warning doc/spec.rst /dev/null
step docs_interface /usr/bin/python3 -m docutils --halt=warning --report=warning doc/interface.rst /dev/null
step docs_integration /usr/bin/python3 -m docutils --halt=warning --report=warning doc/integration.rst /dev/null
step docs_review /usr/bin/python3 -m docutils --halt=warning --report=warning doc/design_review.rst /dev/null
step docs_trunk /usr/bin/python3 -m docutils --halt=warning --report=warning doc/clock_trunk.rst /dev/null
step region_miter bash scripts/region_miter.sh build/ci/region_miter
step region_miter_selftest bash -c "bash scripts/region_miter.sh build/ci/region_miter_bad --bad --seeds 1 > build/ci/region_miter_bad.log 2>&1; grep -q '^MISMATCH' build/ci/region_miter_bad.log && grep -q '^MITERS FAIL' build/ci/region_miter_bad.log"
step ring_drc_selftest python3 scripts/ring_drc_selftest.py build/ci/ring_drc
step docs_handover bash -c "for f in doc/pinout.rst doc/scan.rst doc/bist.rst; do /usr/bin/python3 -m docutils --halt=warning --report=warning \$f /dev/null || exit 1; done"

# Flow through global placement, with its gate, then the size and floorplan checks
step place make place
step size make size_check
step size_targets make size_targets
step signoff_size signoff run signoff/nardoo.toml --only size --out build/ci/size
step floorplan make floorplan_check
step scan python3 scripts/scan_shift_sim.py --odb "$PLACED" --build build/ci/scan
step early signoff run signoff/nardoo.toml --early "$PLACED" --out build/ci/early

step long_runs long_runs_result

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
