#!/usr/bin/env bash
# Long runs of the testbench beside sign-off's twelve (usage: long_runs.sh [BUILD_FOLDER])
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${1:-build/long}
cases="texture_a4 texture_a6 fine_held_a6 fine_held_a7 fine_r32 fine_r128"
parallel=6
limit_s=900
period_ns=11.36
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fail() {
  echo "LONG RUNS FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Kit models: the SRAM macros (with the core model they instantiate), the
# pads, and the standard cells that the RTL instantiates
kit_models=(
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

# design.json: the RTL, then the bench, with their include folders
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
bench = design["bench"]
for folder in design.get("inc", []) + bench.get("inc", []):
    print("-I" + folder)
for path in design["files"] + bench["files"]:
    print(path)
print("--top-module")
print(bench["top"])
print("--timescale")
print(bench.get("timescale", "1ns/1ps"))
PY
)
[ "${#sources[@]}" -gt 4 ] || fail "no file list in design.json"

echo "building the bench in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$out/obj" -o bench -Itb -Irtl -I. "${kit_models[@]}" "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench does not build (see $out/build.log)"; }
bench="$out/obj/bench"
[ -x "$bench" ] || fail "no bench binary $bench"

# The runs, at most $parallel at once, each with a wall-clock limit
run_one() {
  local name=$1
  local log="$out/long.$name.log"
  local start=$(date +%s)
  rm -f "$log" "$log.rc" "$log.seconds"
  (cd "$root" && timeout "$limit_s" "$bench" +verilator+seed+1 +verilator+quiet +test=long +case="$name" \
    +period_ns="$period_ns" > "$log" 2>&1)
  echo $? > "$log.rc"
  echo $(($(date +%s) - start)) > "$log.seconds"
}

for name in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_one "$name" &
done
wait

# Verdicts: the last line must be BENCH PASS, after the run's summary line
failed=""
for name in $cases; do
  log="$out/long.$name.log"
  rc=$(cat "$log.rc" 2>/dev/null || echo none)
  seconds=$(cat "$log.seconds" 2>/dev/null || echo "?")
  summary=$(grep -m1 "^long $name: " "$log" 2>/dev/null)
  # Verilator's own note on $finish follows the bench's last line
  last=$(grep -v -e '^[[:space:]]*$' -e '^- [^ ]*: Verilog \$finish$' "$log" 2>/dev/null | tail -1)
  if [ ! -s "$log" ]; then
    reason="no log"
  elif [ "$rc" = 124 ]; then
    reason="time-out after $limit_s s"
  elif [ "$rc" != 0 ]; then
    reason="ended with exit code $rc: $last"
  elif [ "$last" != "BENCH PASS" ]; then
    reason=$(grep -m1 "BENCH FAIL" "$log")
    reason=${reason:-"last line: $last"}
  elif [ -z "$summary" ]; then
    reason="no summary line"
  else
    reason=""
  fi
  if [ -z "$reason" ]; then
    echo "$name: PASS in $seconds s; ${summary#long $name: }"
  else
    echo "$name: FAIL in $seconds s; $reason${summary:+; ${summary#long $name: }}"
    failed="$failed${failed:+, }$name"
  fi
done

if [ -z "$failed" ]; then
  echo "LONG RUNS PASS"
else
  echo "LONG RUNS FAIL: $failed (logs in $out)"
  exit 1
fi
