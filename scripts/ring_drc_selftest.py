#!/usr/bin/env python3
"""Bad and good inputs for ring_drc.py, run by CI.

Draws a small die whose south strip holds two TopVia2 cuts that overlap
(TV2.a), two that stand 0.5 um apart (TV2.b), each on TopMetal1 and
TopMetal2 pads, two TopMetal2 lines 10 um wide, 3 um apart over 200 um
(TM2.bR), and inside the core an EdgeSeal shape with no Passiv ring round
it (Seal.n, which only the whole-die run sees). ring_drc.py must fail on it
and name the four rules. The same die with the cuts 2 um apart, the lines
6 um apart and no EdgeSeal shape must pass.

    ring_drc_selftest.py OUT_FOLDER
"""
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

EDGESEAL = (39, 0)
TOPMETAL1 = (126, 0)
TOPVIA2 = (133, 0)
TOPMETAL2 = (134, 0)


def draw(path, bad):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nardoo_chip")
    tm1 = layout.layer(*TOPMETAL1)
    tv2 = layout.layer(*TOPVIA2)
    seal = layout.layer(*EDGESEAL)
    tm2 = layout.layer(*TOPMETAL2)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    # Corner marks, so that the drawing spans the die
    box(tm1, 0, 0, 10, 10)
    box(tm1, 390, 390, 400, 400)
    # Two wide TopMetal2 lines, 3 um (bad) or 6 um (good) apart
    gap = 3.0 if bad else 6.0
    box(tm2, 20, 40, 220, 50)
    box(tm2, 20, 50 + gap, 220, 60 + gap)
    # TopVia2 cuts on a TopMetal1 and TopMetal2 pad
    box(tm1, 90, 90, 110, 110)
    box(tm2, 90, 90, 110, 110)
    box(tv2, 95, 95, 95.9, 95.9)
    box(tv2, 95.5 if bad else 98.0, 95, 96.4 if bad else 98.9, 95.9)
    box(tv2, 95, 100, 95.9, 100.9)
    box(tv2, 96.4 if bad else 98.0, 100, 97.3 if bad else 98.9, 100.9)
    # An EdgeSeal shape with no Passiv ring round it, inside the core where
    # no strip reaches: only the whole-die sealring table sees it (Seal.n)
    if bad:
        box(seal, 195, 195, 205, 205)
    layout.write(str(path))


def run(out, name, bad):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    gds = folder / f"{name}.gds"
    draw(gds, bad)
    floorplan = folder / "floorplan.mk"
    floorplan.write_text("export DIE_AREA = 0 0 400 400\nexport CORE_AREA = 150 150 250 250\n")
    script = Path(__file__).with_name("ring_drc.py")
    result = subprocess.run([sys.executable, str(script), str(gds), str(folder / "run"), "--floorplan",
                             str(floorplan), "--jobs", "4"], capture_output=True, text=True, timeout=3600)
    (folder / "ring_drc.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    out = Path(sys.argv[1]).resolve()
    ok = True
    code, text = run(out, "bad", True)
    for rule in ("TV2.a", "TV2.b"):
        if not any(line.strip().startswith(f"{rule}:") and "FAULT" in line for line in text.splitlines()):
            print(f"ring_drc_selftest: the bad die's {rule} fault was not reported")
            ok = False
    if "  Seal.n: FAULT at (200.00, 200.00)" not in text:
        print("ring_drc_selftest: the bad die's Seal.n fault on the whole die was not reported")
        ok = False
    if "TM2.bR (rule text, whole die)" not in text or "  TM2.bR: 3.00 um" not in text:
        print("ring_drc_selftest: the bad die's TM2.bR fault was not reported")
        ok = False
    if code != 1:
        print(f"ring_drc_selftest: ring_drc.py ended with {code} on the bad die, not 1")
        ok = False
    code, text = run(out, "good", False)
    if code != 0:
        print(f"ring_drc_selftest: ring_drc.py ended with {code} on the good die, not 0:")
        print(text)
        ok = False
    print(f"ring_drc_selftest: {'pass' if ok else 'FAIL'} (logs in {out})")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
