#!/usr/bin/env python3
"""The kit's DRC decks on the pad ring and core ring, cut out of the final GDS.

Four strips, one along each side of the die, run from the die's edge to
MARGIN um (20 by default) inside the core: the pads, their straps, the core
ring and the ends of the core stripes. Each strip is clipped into a GDS of its own, and
the kit's run_drc.py checks it with its main deck (ihp-sg13g2.drc, with the
recommended rules) and its extra deck (sg13g2_maximal.drc), density left
out, since a strip is no density window. On a die of this size a full run
of the extra deck takes hours.

Beside the decks, rule TM2.bR is checked as the kit's rule text states it:
TopMetal2 lines less than 5.0 um apart over a parallel run of more than
50.0 um, where one of them is wider than 5.0 um. The kit's own TM2.bR did
not flag a 3 um gap between two 10 um rings over 3,400 um (KLayout 0.30.8,
deep and flat), so its marker count alone does not show the rule met. This
one runs on the whole die.

    ring_drc.py GDS OUT_FOLDER [--floorplan flow/floorplan.mk] [--margin 20] [--jobs 4]

Each strip is checked twice: as drawn, and as a reference that holds only
the kit's cells of the strip (standard cells, I/O cells, bond pads and SRAM
macros, clipped the same way), none of the design's own shapes, vias, fill
or seal ring. A marker that the reference gives too, by the same rule in
the same cell at the same place, is the kit's cells' own and is listed
apart: the I/O cells, bond pads and SRAM macros give markers of several of
the recommended and extra rules by themselves. A marker in the top cell or
in a clipped copy of a cell within CUT_BAND um of a cut line inside the die
comes from the cut, not the layout, and is listed apart as well; the
sign-off's full-die DRC covers those places. Every other marker fails the
check. Seal.n, an unbroken Passiv ring round the seal ring, can't be
judged on a strip, which cuts the ring open: its strip markers are listed
apart, and the kit's sealring table runs on the whole die, where every
marker fails the check. A missing GDS, deck, report or section, a run that
did not end, or a line that does not parse fails.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as kdb

CUT_BAND = 1.5  # um
TRANS = re.compile(r"^(r0|r90|r180|r270|m0|m45|m90|m135)( \*1)? -?[0-9.]+(e-?[0-9]+)?,-?[0-9.]+(e-?[0-9]+)?$")
KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_", "bondpad_")
# Rules that a strip can't judge, with the kit's table that judges them on the
# whole die instead: Seal.n asks for an unbroken Passiv ring round the seal
# ring, and a strip cuts the ring open.
WHOLE_DIE = {"Seal.n": "sealring"}
TABLE_START = {"sealring": "Starting 6.10 Sealring table"}


def kit_cell(name):
    """A cell of the kit's libraries, or a clipped copy of one (NAME$N)."""
    return name.split("$", 1)[0].startswith(KIT_PREFIXES)


def area(text, name):
    match = re.search(rf"^export {name} = ([0-9. ]+)$", text, re.M)
    if not match:
        sys.exit(f"ring_drc: no {name} in the floorplan file")
    return [float(v) for v in match.group(1).split()]


def strips(die, core, margin):
    width, height = die[2], die[3]
    x0, y0, x1, y1 = core
    return {
        "south": (0.0, 0.0, width, y0 + margin),
        "north": (0.0, y1 - margin, width, height),
        "west": (0.0, 0.0, x0 + margin, height),
        "east": (x1 - margin, 0.0, width, height),
    }


def cut_lines(box, die):
    """Edges of a strip that lie inside the die (as (axis, value) pairs)."""
    lines = []
    if box[0] > 0:
        lines.append(("x", box[0]))
    if box[2] < die[2]:
        lines.append(("x", box[2]))
    if box[1] > 0:
        lines.append(("y", box[1]))
    if box[3] < die[3]:
        lines.append(("y", box[3]))
    return lines


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text)]


def marker_box(value):
    """Bounding box of a marker value: polygon, box, edge or edge pair."""
    text = value.strip()
    kind = text.split(":", 1)[0].strip()
    if kind not in ("polygon", "box", "edge", "edge-pair", "path"):
        raise ValueError(f"marker value of kind '{kind}'")
    nums = numbers(text.split(":", 1)[1])
    if len(nums) < 4 or len(nums) % 2:
        raise ValueError(f"marker value with {len(nums)} numbers")
    xs, ys = nums[0::2], nums[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def near_cut(box, lines):
    for axis, value in lines:
        lo, hi = (box[0], box[2]) if axis == "x" else (box[1], box[3])
        if lo - CUT_BAND <= value <= hi + CUT_BAND:
            return True
    return False


def placements(cells, name, top):
    """Transformations from a report cell to the strip's top cell."""
    if name == top:
        return [kdb.DCplxTrans()]
    if name not in cells:
        raise ValueError(f"marker in cell {name}, which the report does not place")
    found = []
    for parent, trans in cells[name]:
        for above in placements(cells, parent, top):
            found.append(above * trans)
    if not found:
        raise ValueError(f"cell {name} has no path to {top}")
    return found


def read_markers(path, top):
    """Markers of a report as (rule, cell, box in the cell, boxes in die coordinates).

    A marker inside a cell is given in that cell's coordinates, and the report
    names one placement of the cell for each cell, not every one."""
    root = ET.parse(path).getroot()
    items = root.find("items")
    section = root.find("cells")
    if items is None or section is None:
        raise ValueError(f"{path} has no items or cells section")
    cells = {}
    for cell in section.findall("cell"):
        refs = []
        for ref in cell.findall("references/ref"):
            parent = ref.findtext("parent", "")
            text = ref.findtext("trans", "")
            if not parent or not TRANS.match(text.strip()):
                raise ValueError(f"{path}: reference '{text}' of {cell.findtext('name')} does not parse")
            trans = kdb.DCplxTrans.from_s(text.strip())
            refs.append((parent, trans))
        variant = cell.findtext("variant", "")
        cells[cell.findtext("name", "") + (f":{variant}" if variant else "")] = refs
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        values = item.find("values")
        if not rule or values is None:
            raise ValueError(f"{path}: an item without a category or values")
        boxes = [marker_box(v.text or "") for v in values.findall("value")]
        if not boxes:
            raise ValueError(f"{path}: an item of {rule} without a value")
        local = kdb.DBox(*boxes[0])
        cell = item.findtext("cell", top)
        die = []
        for trans in placements(cells, cell, top):
            moved = trans * local
            die.append((moved.left, moved.bottom, moved.right, moved.top))
        cell = cell.split(":", 1)[0]
        markers.append((rule, "" if cell == top else cell, boxes[0], die))
    return markers


def run_deck(name, gds, top, folder, threads, table=None):
    """The kit's run_drc.py on a GDS: every table and the extra deck, or one table."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    runner = kit / "run_drc.py"
    for needed in (runner, kit / "ihp-sg13g2.drc", kit / "rule_decks/sg13g2_maximal.drc"):
        if not needed.is_file():
            raise RuntimeError(f"no {needed}")
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.lyrdb"):
        old.unlink()
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, str(runner), f"--path={gds}", f"--topcell={top}", f"--run_dir={folder}",
               "--mp=1", f"--density_thr={threads}", "--no_density"]
    if table:
        command += [f"--table={table}", "--disable_extra_rules"]
    with open(folder / "run.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=4 * 3600, check=False)
    text = (folder / "run.log").read_text()
    if "Total DRC Run time" not in text:
        raise RuntimeError(f"{name}: run_drc.py did not finish (see {folder / 'run.log'})")
    if table is None and "sg13g2_maximal" not in text:
        raise RuntimeError(f"{name}: the extra deck sg13g2_maximal.drc did not run")
    if table and TABLE_START[table] not in (folder / f"{Path(gds).stem}_{top}_{table}.log").read_text():
        raise RuntimeError(f"{name}: the {table} table did not start")
    reports = sorted(folder.glob("*_full.lyrdb" if table is None else f"*_{table}.lyrdb"))
    if len(reports) != 1:
        raise RuntimeError(f"{name}: {len(reports)} reports in {folder}")
    return reports[0]


def tm2_br(layout, top):
    """TM2.bR as its text states it, on the whole die."""
    layer = layout.find_layer(134, 0)
    if layer is None:
        raise RuntimeError("no TopMetal2 (134/0) in the GDS")
    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        raise RuntimeError("TopMetal2 (134/0) is empty")
    half = round(2.5 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(5.0 / dbu), False, kdb.Metrics.Euclidian, None,
                              round(50.0 / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        first = kdb.Edges([pair.first]).interacting(wide)
        second = kdb.Edges([pair.second]).interacting(wide)
        if first.is_empty() and second.is_empty():
            continue
        box = pair.bbox()
        found.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                      pair.distance() * dbu))
    return metal.count(), wide.count(), found


def classify(boxes, die, results):
    """Sort each strip's markers into faults, cut-line markers and the kit cells' own.

    A marker is the kit cells' own where the reference has one of the same
    rule in the same cell at the same place (in die coordinates for the top
    cell). An unmatched marker is a cut's where it lies in the top cell or in
    a clipped copy of a cell (NAME$N) within CUT_BAND of a cut line."""
    def place(box):
        return tuple(round(v, 3) for v in box)

    faults = 0
    kit_own = 0
    at_cut = 0
    for name in boxes:
        if (name, "drawn") not in results or (name, "kit") not in results:
            continue
        reference = {}
        for rule, cell, local, _ in results[(name, "kit")]:
            key = (rule, cell, place(local))
            reference[key] = reference.get(key, 0) + 1
        lines = cut_lines(boxes[name], die)
        counts = {}
        for rule, cell, local, places in results[(name, "drawn")]:
            key = (rule, cell, place(local))
            if rule in WHOLE_DIE:
                kind = "whole"
            elif reference.get(key, 0) > 0:
                reference[key] -= 1
                kind = "kit"
            elif (cell == "" or "$" in cell) and any(near_cut(box, lines) for box in places):
                kind = "cut"
            else:
                kind = "fault"
            counts.setdefault((rule, kind), []).append((cell, places[0]))
        print(f"ring_drc: {name}: {len(results[(name, 'drawn')])} markers drawn, "
              f"{len(results[(name, 'kit')])} in the kit cells' reference")
        for (rule, kind), found in sorted(counts.items(), key=lambda item: (item[0][1] != "fault", item[0])):
            shown = "; ".join(f"({(p[0] + p[2]) / 2:.2f}, {(p[1] + p[3]) / 2:.2f})" + (f" in {c}" if c else "")
                              for c, p in found[:3])
            label = {"fault": "FAULT", "cut": "at a cut line, not counted",
                     "kit": "the kit cells' own, not counted",
                     "whole": f"judged on the whole die by the {WHOLE_DIE.get(rule)} table, not counted"}[kind]
            print(f"  {rule}: {len(found)} ({label}) at {shown}")
            if kind == "fault":
                faults += len(found)
            elif kind == "kit":
                kit_own += len(found)
            elif kind == "cut":
                at_cut += len(found)
    return faults, at_cut, kit_own


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--floorplan", default="flow/floorplan.mk")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", default="nardoo_chip")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    out = Path(args.out).resolve()
    if not gds.is_file():
        sys.exit(f"ring_drc: no GDS at {gds}")
    if "PDK_ROOT" not in os.environ:
        sys.exit("ring_drc: PDK_ROOT is not set")
    text = Path(args.floorplan).read_text()
    die = area(text, "DIE_AREA")
    core = area(text, "CORE_AREA")
    out.mkdir(parents=True, exist_ok=True)

    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ring_drc: no cell {args.top} in {gds}")
    dbu = layout.dbu
    bbox = top.dbbox()
    outer = kdb.DBox(-1, -1, die[2] + 1, die[3] + 1)
    if not ((outer & bbox) == bbox and (bbox & kdb.DBox(*core)) == kdb.DBox(*core)):
        sys.exit(f"ring_drc: the GDS spans {bbox}, not inside the die {die} around the core {core}")

    boxes = strips(die, core, args.margin)
    runs = {}
    for name, box in boxes.items():
        clip = layout.clip(top.cell_index(), kdb.DBox(*box).to_itype(dbu))
        layout.rename_cell(clip, f"ring_{name}")
        reference = layout.create_cell(f"kit_{name}")
        kept = 0
        for inst in layout.cell(clip).each_inst():
            if kit_cell(layout.cell(inst.cell_index).name):
                reference.insert(inst.cell_inst)
                kept += 1
        for label, cell in (("drawn", clip), ("kit", reference.cell_index())):
            options = kdb.SaveLayoutOptions()
            options.select_cell(cell)
            path = out / f"{label}_{name}.gds"
            layout.write(str(path), options)
            runs[(name, label)] = (path, layout.cell(cell).name)
        print(f"ring_drc: {name} strip {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
              f"{kept} kit cell instances in its reference")

    concurrent_runs = min(len(runs), max(1, args.jobs))
    threads = max(1, args.jobs // concurrent_runs)
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=concurrent_runs) as pool:
        futures = {}
        for table in sorted(set(WHOLE_DIE.values())):
            key = ("die", table)
            runs[key] = (gds, args.top)
            futures[pool.submit(run_deck, f"whole die {table}", gds, args.top, out / f"die_{table}", threads,
                                table)] = key
        for key, (path, cell) in runs.items():
            if key[0] != "die":
                futures[pool.submit(run_deck, f"{key[1]} {key[0]}", path, cell, out / f"{key[1]}_{key[0]}",
                                    threads)] = key
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = read_markers(future.result(), runs[key][1])
            except Exception as error:  # a run that can't finish or be read fails the check
                errors.append(f"{key[1]} {key[0]}: {error}")

    faults, at_cut, kit_own = classify(boxes, die, results)
    for table in sorted(set(WHOLE_DIE.values())):
        if ("die", table) not in results:
            continue
        markers = results[("die", table)]
        print(f"ring_drc: whole die, {table} table: {len(markers)} markers")
        for rule, cell, _, places in markers[:10]:
            box = places[0]
            print(f"  {rule}: FAULT at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
                  + (f" in {cell}" if cell else ""))
        faults += len(markers)

    try:
        shapes, wide, found = tm2_br(layout, top)
        print(f"ring_drc: TM2.bR (rule text, whole die): {shapes} TopMetal2 shapes, {wide} wider than 5 um, "
              f"{len(found)} markers")
        for x0, y0, x1, y1, distance in found[:10]:
            print(f"  TM2.bR: {distance:.2f} um at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
        faults += len(found)
    except RuntimeError as error:
        errors.append(f"TM2.bR: {error}")

    for error in errors:
        print(f"ring_drc: ERROR {error}")
    print(f"ring_drc: {faults} faults, {at_cut} markers at cut lines, {kit_own} the kit cells' own")
    if errors or faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
