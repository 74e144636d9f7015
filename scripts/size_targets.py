"""Hold the chip to its size targets: logic cells, utilization and cell area.

Run with `openroad -no_init -exit -python scripts/size_targets.py ...`.

  --netlist N  synthesized netlist: logic cells (as scripts/size_check.py
               counts them) within 31,000 +/- 10%
  --placed P   placed database: standard cells and macros over the core at
               most 52.5%, the specification's 52% to the percent
  --final F    routed database: standard-cell area, antenna cells included,
               below 850,070 um2; the utilization with these cells is printed

Each figure named on the command line is judged, and the script says which
were not given. A file that can't be read, or a database without cells or
macros, fails.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import size_check  # noqa: E402

PLANNED_CELLS = size_check.PLANNED_CELLS
CELL_TOLERANCE = 0.10
UTILISATION_MAX = 0.525
CELL_AREA_MAX_UM2 = 850070.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_block(path):
    import odb

    if not os.path.isfile(path):
        sys.exit(f"size_targets: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"size_targets: {path} holds no design")
    return block


def areas(path):
    """Standard-cell area (core and antenna cells), macro area and core area in um2."""
    block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    count = 0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        kind = master.getType()
        if kind in ("CORE", "CORE_ANTENNACELL"):
            cells += area
            count += 1
        elif master.isBlock():
            macros += area
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu ** 2
    if count == 0 or macros == 0.0 or core_area == 0.0:
        sys.exit(f"size_targets: {path}: {count} cells, {macros:.0f} um2 of macros, core {core_area:.0f} um2")
    return cells, count, macros, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--placed")
    parser.add_argument("--final")
    args = parser.parse_args()
    if not (args.netlist or args.placed or args.final):
        sys.exit("size_targets: give at least one of --netlist, --placed, --final")

    if args.netlist:
        try:
            modules = size_check.read_netlist(args.netlist)
        except OSError as error:
            sys.exit(f"size_targets: cannot read the netlist: {error}")
        if size_check.TOP not in modules:
            sys.exit(f"size_targets: no module {size_check.TOP} in {args.netlist}")
        logic = size_check.logic(size_check.total(modules, size_check.TOP))
        if logic == 0:
            sys.exit(f"size_targets: no logic cells in {args.netlist}")
        low = PLANNED_CELLS * (1 - CELL_TOLERANCE)
        high = PLANNED_CELLS * (1 + CELL_TOLERANCE)
        print(f"logic cells {logic} ({100.0 * logic / PLANNED_CELLS:.1f}% of {PLANNED_CELLS}), "
              f"target {low:.0f} to {high:.0f}")
        if not low <= logic <= high:
            fail(f"logic cells {logic} outside {low:.0f} to {high:.0f}")
    else:
        print("logic cells: not judged, no netlist given")

    if args.placed:
        cells, count, macros, core_area = areas(args.placed)
        utilisation = (cells + macros) / core_area
        print(f"placed: {count} cells, {cells:.0f} um2, macros {macros:.0f} um2, "
              f"utilization {100 * utilisation:.2f}% of {core_area:.0f} um2 (at most {100 * UTILISATION_MAX:.1f}%)")
        if utilisation > UTILISATION_MAX:
            fail(f"placed utilization {100 * utilisation:.2f}% over {100 * UTILISATION_MAX:.1f}%")
    else:
        print("placed utilization: not judged, no placed database given")

    if args.final:
        cells, count, macros, core_area = areas(args.final)
        utilisation = (cells + macros) / core_area
        print(f"final: {count} cells, standard-cell area {cells:.0f} um2 (below {CELL_AREA_MAX_UM2:.0f}), "
              f"utilization {100 * utilisation:.2f}%")
        if cells >= CELL_AREA_MAX_UM2:
            fail(f"standard-cell area {cells:.0f} um2 not below {CELL_AREA_MAX_UM2:.0f}")
    else:
        print("final cell area: not judged, no final database given")

    if failures:
        print(f"SIZE TARGETS FAIL: {len(failures)} figure(s) missed")
        return 1
    print("SIZE TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
