#!/usr/bin/env bash
# Bench of the mended datapath. The testbench with tests/mended.patch runs the
# cases that model/gen_cases.py writes from the reference model, on a copy of
# the project. The twelve runs of design.json must pass sign-off's design,
# bench, coverage and mutants checks there (CHECKS adds others, e.g. gatesim
# on a build's netlists, and placement with the goals, which need its die
# area), and the texture run may fail only at the frames
# that signoff/pending lists under mended_bench.
set -u
cd "$(dirname "$0")/.."
out=${1:-build/mended}
checks=${CHECKS:-design,bench,coverage,mutants}
build=${MENDED_BUILD:-}

rm -rf "$out"
mkdir -p "$out"
git ls-files rtl model signoff tb doc flow constraints scripts design.json | tar -cf - -T - | tar -xf - -C "$out" || exit 1
patch -s -d "$out" -p1 < tests/mended.patch || { echo "MENDED BENCH FAIL: the patch does not apply"; exit 1; }
python3 model/gen_cases.py --out "$out/tests/cases" > "$out/cases.log" || { tail -5 "$out/cases.log"; echo "MENDED BENCH FAIL: case generation"; exit 1; }
[ -n "$build" ] && ln -sfn "$(realpath "$build")" "$out/build"

# Sign-off's rows for the locked cases belong to the project, not to this
# copy, whose own rows stand in signoff/pending under mended_bench:
{ grep -v '^nardoo:' signoff/pending; sed -n 's/^mended_bench:/nardoo:/p' signoff/pending; } > "$out/signoff/pending"

# The twelve runs
(cd "$out" && signoff run signoff/nardoo.toml --only "$checks" --out signoff-runs) > "$out/runs.log" 2>&1
cat "$out/runs.log"
grep -q "^SIGNOFF PARTIAL nardoo" "$out/runs.log" \
  || { echo "MENDED BENCH FAIL: sign-off's $checks on the twelve runs"; exit 1; }

# The texture run on its own
python3 - "$out/design.json" <<'PY'
import json, sys
path = sys.argv[1]
design = json.load(open(path))
design["bench"]["plusargs"] = ["+test=texture"]
json.dump(design, open(path, "w"), indent=2)
PY
(cd "$out" && signoff run signoff/nardoo.toml --only bench --out signoff-texture) > "$out/texture.log" 2>&1
cat "$out/texture.log"
log="$out/signoff-texture/bench/run.test=texture.log"
[ -f "$log" ] || { echo "MENDED BENCH FAIL: no texture log"; exit 1; }
grep -q "texture_a4: [0-9]* of 45 frames from frame 3 off target" "$log" || { echo "MENDED BENCH FAIL: texture_a4 summary missing"; exit 1; }
grep -q "texture_a6: [0-9]* of 45 frames from frame 3 off target" "$log" || { echo "MENDED BENCH FAIL: texture_a6 summary missing"; exit 1; }
off=$(grep -o "texture_a[46] frame [0-9]*: off target" "$log" \
  | awk '{frames[$1] = frames[$1] (frames[$1] == "" ? "" : ",") $3 + 0} END {for (c in frames) printf "%s:%s;", c, frames[c]}')
others=$(grep "BENCH FAIL" "$log" | grep -v "off target" | grep -v "failed checks in run texture" | head -3)
[ -z "$others" ] || { echo "MENDED BENCH FAIL: $others"; exit 1; }
listed=$(awk '$1 == "mended_bench" {print $2}' signoff/pending)
open=$(grep -o "open: [a-z, ]*;" "$out/runs.log" | head -1)
summary="twelve runs: sign-off's $checks pass${open:+ or are listed (${open%;})}"
if [ -z "$off" ] && grep -q "^PASS  bench" "$out/texture.log"; then
  [ -z "$listed" ] || { echo "MENDED BENCH FAIL: the texture run passes, but signoff/pending still lists it"; exit 1; }
  echo "MENDED BENCH PASS: $summary; texture run on (8, 0) from frame 3"
elif [ -n "$off" ] && [ "$off" = "$listed" ]; then
  echo "MENDED BENCH LISTED MISS: $summary; texture run off target at $off (signoff/pending)"
else
  echo "MENDED BENCH FAIL: texture run off target at '${off}', listed '${listed}'"
  exit 1
fi
