#!/usr/bin/env python3
"""Sign-off workload power of a final database, split by group."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROW_TOLERANCE = 1e-5
TOTAL_TOLERANCE = 1e-9
TIMEOUT_S = 900

TRACE_PATTERN = r"^(input_hold_|hold[0-9]|eco_hold_|clkbal_|eco_clkbal_)"

# Runs inside openroad -python. A delay or buffer cell's chain is followed
# through further buffers and delay cells to the pins where it ends.
DUMP = r'''
import re, sys
import odb

odb_path, out_path, trace_pattern = sys.argv[1:4]
trace = re.compile(trace_pattern)
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()

def plain(name):
    return name.replace("\\", "")

def passes(master_name):
    return master_name.startswith("sg13g2_buf_") or master_name.startswith("sg13g2_dlygate")

def chain_ends(start):
    ends = []
    seen = {start.getId()}
    stack = [start]
    while stack:
        inst = stack.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                other = load.getInst()
                if other.getId() in seen:
                    continue
                master = other.getMaster()
                if passes(master.getName()):
                    seen.add(other.getId())
                    stack.append(other)
                else:
                    ends.append((plain(other.getName()), master.getName(), master.getType(),
                                 int(master.isSequential()), load.getMTerm().getName()))
            for bterm in net.getBTerms():
                ends.append((bterm.getName(), "-", "PORT", 0, "-"))
    return ends

count = 0
with open(out_path, "w") as out:
    for inst in block.getInsts():
        master = inst.getMaster()
        clock_out = clock_in = outputs = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                outputs += 1
                clock_out |= net.getSigType() == "CLOCK"
            elif iterm.isInputSignal():
                clock_in |= net.getSigType() == "CLOCK"
        name = plain(inst.getName())
        out.write("I\t%s\t%s\t%s\t%d\t%d\t%d\t%d\n" % (name, master.getName(), master.getType(),
                  int(master.isSequential()), clock_out, clock_in, outputs))
        if master.getName().startswith("sg13g2_dlygate") or trace.search(name.rsplit("/", 1)[-1]):
            for end in chain_ends(inst):
                out.write("E\t%s\t%s\t%s\t%s\t%d\t%s\n" % ((name,) + end))
        count += 1
    out.write("END\t%d\n" % count)
'''

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_MASTERS = r"^sg13g2_(fill_|decap_|antennanp|tap)"
PAD_MASTERS = r"^(sg13g2_IO|sg13g2_Corner|sg13g2_Filler|bondpad_)"
PAD_ROWS = ["output pads", "input pads", "supply pads", "corners, ring fillers and bond pads"]

# Clock network rows by name prefix, tried on the whole name and then on its last part
CLOCK_PREFIXES = [
    ("trunk", r"^(clk_trunk_|clk_tap_|clock_tap_)"),
    ("gates", r"^clk_gate_buffer_"),
    ("leaf", r"^clkbuf_leaf_"),
    ("branch", r"^clkbuf_"),
    ("balance", r"^clkbal_"),
    ("eco", r"^eco_(clkbal|slew|cap)_"),
    ("repeat", r"^clkrep_"),
    ("load", r"^clkload[0-9]"),
    ("copy", r"^clkroot_copy_"),
    ("macro", r"^macro_clock_"),
]
CLOCK_NAMES = (r"^(clk_trunk_|clk_tap_|clock_tap_|clk_gate_buffer_|clkbuf_|clkbal_|eco_clkbal_|clkrep_"
               r"|clkload[0-9]|clkroot_copy_|macro_clock_)")
CLOCK_ROWS = [
    ("trunk", "trunk and taps (`clk_trunk_`, `clk_tap_`, `clock_tap_`)"),
    ("gates", "clock gates (`sg13g2_slgcp_1`) and gate buffers (`clk_gate_buffer_`)"),
    ("branch", "tree builder's branch buffers (`clkbuf_`)"),
    ("leaf", "leaf buffers (`clkbuf_leaf_`)"),
    ("balance", "balance buffers of the tree stage (`clkbal_`)"),
    ("eco", "ECO buffers on clock nets (`eco_clkbal_`, `eco_slew_`, `eco_cap_`)"),
    ("repeat", "leaf repeaters (`clkrep_`)"),
    ("load", "dummy loads (`clkload`)"),
    ("copy", "root buffer copies (`clkroot_copy_`)"),
    ("macro", "macro clock buffers (`macro_clock_`)"),
    ("invert", "inverters for falling-edge registers"),
    ("mux", "test clock muxes"),
]
COLLARS = "MBIST collars (`u_collar`)"
WRAPPERS = "SRAM wrappers' own registers (`u_sram`, `u_event_fifo/u_mem`)"
HOLD_ROWS = [
    ("input_hold", "input hold of the tree stage (`input_hold_`)", r"^input_hold_"),
    ("hold", "hold repair of the resizer (`hold`)", r"^hold[0-9]"),
    ("eco_hold", "ECO pin hold (`eco_hold_`)", r"^eco_hold_"),
]
HOLD_SITES = [
    ("bist", "macro BIST pins (`A_BIST_*`)"),
    ("macro", "SRAM functional pins"),
    ("collar", "collar register inputs"),
    ("register", "other register inputs"),
    ("pad", "pad outputs"),
    ("logic", "logic gates only"),
    ("none", "no load"),
]


def fail(message):
    sys.exit(f"power_split: FAIL, {message}")


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"unknown header in {path}: {' '.join(header)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: unparsable power in {line.strip()}")
            values = (internal, switching, leakage, total)
            if not name or not cell or not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: unparsable row {line.strip()}")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                fail(f"{path} line {number}: {name} internal + switching + leakage "
                     f"{internal + switching + leakage:.6g} W against total {total:.6g} W")
            if name in rows:
                fail(f"{path} line {number}: {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_odb(path, openroad, scratch):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    script = os.path.join(scratch, "dump.py")
    dump = os.path.join(scratch, "dump.tsv")
    with open(script, "w") as out:
        out.write(DUMP)
    command = [openroad, "-python", "-no_splash", "-no_init", "-threads", "1",
               script, os.path.abspath(path), dump, TRACE_PATTERN]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {TIMEOUT_S} s")
    except FileNotFoundError:
        fail(f"{openroad} not found")
    if result.returncode != 0 or not os.path.isfile(dump):
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]), file=sys.stderr)
        fail(f"openroad stopped reading {path} (exit {result.returncode})")

    insts = {}
    ends = {}
    finished = None
    with open(dump) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) == 8:
                name, master, kind = fields[1:4]
                if name in insts:
                    fail(f"two database instances read as {name}")
                insts[name] = {"master": master, "type": kind, "sequential": fields[4] == "1",
                               "clock_out": fields[5] == "1", "clock_in": fields[6] == "1",
                               "outputs": int(fields[7])}
            elif fields[0] == "E" and len(fields) == 7:
                ends.setdefault(fields[1], []).append(
                    {"inst": fields[2], "master": fields[3], "type": fields[4],
                     "sequential": fields[5] == "1", "pin": fields[6]})
            elif fields[0] == "END" and len(fields) == 2:
                finished = int(fields[1])
            else:
                fail(f"unparsed line from the database dump: {line.strip()}")
    if finished != len(insts):
        fail(f"database dump of {path} is incomplete")
    return insts, ends


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "macromodule"):
                cells[found.group(2).lstrip("\\").replace("\\", "")] = found.group(1)
    if not cells:
        fail(f"no instances found in {path}")
    return cells


def base_name(name):
    return name.rsplit("/", 1)[-1]


def unit_of(name):
    if re.search(r"(^|[./])u_collar[./]", name):
        return COLLARS
    if re.search(r"(^|[./])u_sram[./]", name) or re.search(r"(^|[./])u_event_fifo/u_mem[0-9]+[./]", name):
        return WRAPPERS
    top = re.match(r"(u_core[./]u_[A-Za-z0-9_]+)", name)
    return f"`{top.group(1)}`" if top else "top level, outside `u_core`"


def clock_row(name, inst):
    for text in (name, base_name(name)):
        for row, pattern in CLOCK_PREFIXES:
            if re.match(pattern, text):
                return row
    master = inst["master"]
    if re.match(r"^sg13g2_s?lgcp_", master):
        return "gates"
    if re.match(r"^sg13g2_inv_", master) and inst["clock_out"]:
        return "invert"
    if re.match(r"^sg13g2_mux", master):
        return "mux"
    return None


def in_clock_network(inst):
    if inst["clock_out"] or re.match(r"^sg13g2_s?lgcp_", inst["master"]):
        return True
    # Dummy loads hang on a clock net with their output left open
    return inst["clock_in"] and inst["outputs"] == 0 and inst["type"].startswith("CORE") \
        and not inst["sequential"]


def classify(name, inst):
    """Group and row of one instance."""
    master = inst["master"]
    kind = inst["type"]
    if kind in PHYSICAL_TYPES or re.match(PHYSICAL_MASTERS, master):
        if master.startswith("sg13g2_fill_"):
            return "physical", "fill cells"
        if master.startswith("sg13g2_antenna"):
            return "physical", "antenna diodes"
        return "physical", "taps and decaps"
    if kind == "BLOCK":
        return "macros", "macros"
    if kind.startswith("PAD") or re.match(PAD_MASTERS, master):
        if master.startswith("sg13g2_IOPadOut"):
            return "pads", PAD_ROWS[0]
        if master.startswith("sg13g2_IOPadIn"):
            return "pads", PAD_ROWS[1]
        if re.match(r"^sg13g2_IOPad(IO)?V", master):
            return "pads", PAD_ROWS[2]
        return "pads", PAD_ROWS[3]
    if not kind.startswith("CORE"):
        return "unclassified", f"master type {kind}"
    sequential = inst["sequential"] and not re.match(r"^sg13g2_s?lgcp_", master)
    if sequential:
        return "registers", unit_of(name)
    if in_clock_network(inst):
        row = clock_row(name, inst)
        if row is None:
            row = f"no known prefix: `{re.sub(r'[0-9]+', 'N', base_name(name))}` (`{master}`)"
        return "clock", row
    for row, _, pattern in HOLD_ROWS:
        if re.match(pattern, base_name(name)):
            return "hold", row
    return "logic", "logic"


def hold_site(ends):
    kinds = set()
    for end in ends:
        if re.match(PHYSICAL_MASTERS, end["master"]):
            continue
        if end["type"] == "BLOCK":
            kinds.add("bist" if end["pin"].startswith("A_BIST_") else "macro")
        elif end["sequential"]:
            kinds.add("collar" if unit_of(end["inst"]) == COLLARS else "register")
        elif end["type"].startswith("PAD") or end["type"] == "PORT":
            kinds.add("pad")
        else:
            kinds.add("logic")
    for site, _ in HOLD_SITES:
        if site in kinds:
            return site
    return "none"


def balance_site(ends):
    """Unit with most of the clock pins, whether all pins are in it, whether a macro is among them."""
    pins = {}
    macro = False
    for end in ends:
        if end["type"] == "BLOCK":
            unit = "SRAM macros (`RM_IHPSG13`)"
            macro = True
        elif end["sequential"]:
            unit = unit_of(end["inst"])
        else:
            continue
        pins[unit] = pins.get(unit, 0) + 1
    if not pins:
        return "no register or macro pin", True, macro
    unit = max(sorted(pins), key=pins.get)
    return unit, len(pins) == 1, macro


def add(table, key, values):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += values[index]


def totals(rows):
    count = sum(entry[0] for entry in rows.values())
    sums = [math.fsum(entry[index] for entry in rows.values()) for index in range(1, 5)]
    return [count] + sums


def split(rows, insts, ends):
    groups = {}
    delay_cells = {}
    balance = {}
    balance_macro = 0
    hold_sites = {}
    strays = []
    for name, (cell, *power) in rows.items():
        inst = insts[name]
        group, row = classify(name, inst)
        add(groups.setdefault(group, {}), row, power)
        if group != "clock" and (re.match(CLOCK_NAMES, name) or re.match(CLOCK_NAMES, base_name(name))):
            strays.append(f"{name} ({group})")
        if cell.startswith("sg13g2_dlygate"):
            delay_cells[group] = delay_cells.get(group, 0) + 1
        if group == "clock" and row in ("balance", "eco") and re.match(r"^(eco_)?clkbal_", base_name(name)):
            site, alone, macro = balance_site(ends.get(name, []))
            counts = balance.setdefault(site, [0, 0])
            counts[0 if alone else 1] += 1
            balance_macro += macro
        if group == "hold":
            site = hold_site(ends.get(name, []))
            hold_sites.setdefault(site, {}).setdefault(row, 0)
            hold_sites[site][row] += 1
    return groups, delay_cells, balance, balance_macro, hold_sites, strays


def check_netlist(rows, insts, netlist):
    for name, cell in netlist.items():
        if name not in rows:
            fail(f"netlist instance {name} has no power row")
        if rows[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")
    for name in rows:
        if name not in netlist and classify(name, insts[name])[0] not in ("physical", "pads"):
            fail(f"{name} ({rows[name][0]}) has power but is not in the netlist")


GROUPS = [
    ("clock", "Clock network"),
    ("registers", "Registers"),
    ("logic", "Combinational logic"),
    ("hold", "Hold delay cells"),
    ("macros", "SRAM macros (RM_IHPSG13)"),
    ("pads", "Pads and pad ring"),
    ("physical", "Physical-only cells (fill, antenna)"),
    ("unclassified", "Unclassified"),
]


def number(value, digits):
    text = f"{value:.{digits}f}"
    # A value that rounds to zero keeps no minus sign
    return text.lstrip("-") if float(text) == 0.0 else text


def table_rows(groups, grand):
    def line(label, values):
        count, internal, switching, leakage, total = values
        return [label, f"{count:,}", number(internal * 1e3, 3), number(switching * 1e3, 3),
                number(leakage * 1e6, 2), number(total * 1e3, 3), number(100.0 * total / grand, 1) + "%"]

    lines = []
    position = 0
    for group, label in GROUPS:
        if group not in groups:
            continue
        position += 1
        rows = groups[group]
        lines.append(line(f"{position} {label}", totals(rows)))
        if group == "clock":
            order = [row for row, _ in CLOCK_ROWS if row in rows]
            order += sorted(row for row in rows if row.startswith("no known"))
            names = dict(CLOCK_ROWS)
        elif group == "registers":
            fixed = [COLLARS, WRAPPERS]
            rest = sorted((row for row in rows if row not in fixed), key=lambda row: -rows[row][4])
            order = [row for row in fixed if row in rows] + rest
            names = {}
        elif group == "hold":
            order = [row for row, _, _ in HOLD_ROWS if row in rows]
            names = {row: label for row, label, _ in HOLD_ROWS}
        elif group == "pads":
            order = [row for row in PAD_ROWS if row in rows]
            names = {}
        elif group == "unclassified":
            order = sorted(rows)
            names = {}
        else:
            continue
        for index, row in enumerate(order, start=1):
            lines.append(line(f"{position}.{index} {names.get(row, row)}", rows[row]))
    return lines


def markup(text, style):
    return re.sub(r"`([^`]+)`", r"``\1``" if style == "rst" else r"\1", str(text))


def render(lines, columns, title, style):
    lines = [[markup(cell, style) for cell in row] for row in lines]
    columns = [markup(cell, style) for cell in columns]
    if style == "rst":
        out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [columns] + lines:
            out.append(f"   * - {row[0]}")
            out.extend(f"     - {cell}" for cell in row[1:])
        return "\n".join(out) + "\n"
    widths = [max(len(str(row[index])) for row in [columns] + lines) for index in range(len(columns))]
    out = [title, ""]
    for position, row in enumerate([columns] + lines):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(cell).rjust(widths[index]) for index, cell in enumerate(row[1:], start=1)]
        out.append("  ".join(cells).rstrip())
        if position == 0:
            out.append("  ".join("-" * width for width in widths))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off power table, one row per leaf instance")
    parser.add_argument("--odb", required=True, help="final database the power was computed on")
    parser.add_argument("--netlist", help="final Verilog netlist, checked against the power table")
    parser.add_argument("--format", choices=("rst", "text"), default="rst")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--title", default="Workload power by group")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    netlist = read_netlist(args.netlist) if args.netlist else None
    with tempfile.TemporaryDirectory(prefix="power_split.") as scratch:
        insts, ends = read_odb(args.odb, args.openroad, scratch)

    missing = [name for name in rows if name not in insts]
    if missing:
        fail(f"{len(missing)} power rows name no database instance, first {missing[0]}")
    extra = [name for name in insts if name not in rows]
    if extra:
        fail(f"{len(extra)} database instances have no power row, first {extra[0]}")
    for name, (cell, *_) in rows.items():
        if insts[name]["master"] != cell:
            fail(f"{name} is {cell} in the power table and {insts[name]['master']} in the database")
    if netlist is not None:
        check_netlist(rows, insts, netlist)

    groups, delay_cells, balance, balance_macro, hold_sites, strays = split(rows, insts, ends)

    # Grand total against the groups and their rows
    grand = [len(rows)] + [math.fsum(values[index] for values in rows.values()) for index in range(1, 5)]
    summed = [0, 0.0, 0.0, 0.0, 0.0]
    for group_rows in groups.values():
        group_total = totals(group_rows)
        summed = [summed[index] + group_total[index] for index in range(5)]
    if summed[0] != grand[0]:
        fail(f"groups hold {summed[0]} cells, the table {grand[0]}")
    for index, label in enumerate(("internal", "switching", "leakage", "total"), start=1):
        if abs(summed[index] - grand[index]) > TOTAL_TOLERANCE * abs(grand[4]):
            fail(f"groups sum to {summed[index]:.9g} W of {label} power, the table to {grand[index]:.9g} W")
    if grand[4] <= 0.0:
        fail("total power is not positive")

    columns = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share"]
    lines = table_rows(groups, grand[4])
    lines.append(["Total", f"{grand[0]:,}", number(grand[1] * 1e3, 3), number(grand[2] * 1e3, 3),
                  number(grand[3] * 1e6, 2), number(grand[4] * 1e3, 3), "100.0%"])
    print(render(lines, columns, args.title, args.format))

    # Balance buffers by the unit holding most of their clock pins
    balance_lines = []
    for site, (alone, shared) in sorted(balance.items(), key=lambda item: -sum(item[1])):
        balance_lines.append([site, str(alone + shared), str(alone), str(shared)])
    alone_total = sum(counts[0] for counts in balance.values())
    shared_total = sum(counts[1] for counts in balance.values())
    balance_lines.append(["Total", str(alone_total + shared_total), str(alone_total), str(shared_total)])
    print(render(balance_lines, ["Most clock pins in", "Buffers", "All pins there", "Pins in other units too"],
                 "Balance buffers by the unit of the clock pins they drive", args.format))

    # Hold cells by the pin where their chain ends
    hold_lines = []
    for site, label in HOLD_SITES:
        if site not in hold_sites:
            continue
        counts = [hold_sites[site].get(row, 0) for row, _, _ in HOLD_ROWS]
        hold_lines.append([label] + [str(count) for count in counts] + [str(sum(counts))])
    column_totals = [sum(hold_sites[site].get(row, 0) for site in hold_sites) for row, _, _ in HOLD_ROWS]
    hold_lines.append(["Total"] + [str(count) for count in column_totals] + [str(sum(column_totals))])
    print(render(hold_lines, ["Chain ends at", "`input_hold_`", "`hold`", "`eco_hold_`", "All"],
                 "Hold cells by the pin where their chain ends", args.format))

    notes = []
    in_hold = delay_cells.get("hold", 0)
    elsewhere = "".join(f", {count} in group {group}" for group, count in sorted(delay_cells.items())
                        if group != "hold")
    notes.append(f"Delay cells (`sg13g2_dlygate*`): {sum(delay_cells.values()):,}, {in_hold:,} of them "
                 f"in the hold groups{elsewhere}.")
    notes.append(f"Balance buffers that drive macro clock pins: {balance_macro}.")
    physical = groups.get("physical", {})
    parts = ", ".join(f"{physical[row][0]:,} {row}" for row in sorted(physical))
    notes.append(f"Physical-only cells: {sum(entry[0] for entry in physical.values()):,} ({parts}), "
                 f"{math.fsum(entry[4] for entry in physical.values()) * 1e9:.1f} nW in all.")
    for row in sorted(groups.get("clock", {})):
        if row.startswith("no known"):
            notes.append(f"Clock-net cells with {row}: {groups['clock'][row][0]}.")
    for row in sorted(groups.get("unclassified", {})):
        notes.append(f"Unclassified cells of {row}: {groups['unclassified'][row][0]}.")
    if strays:
        notes.append(f"Cells with a clock name outside the clock network: {len(strays)}, first `{strays[0]}`.")
    print("\n\n".join(markup(note, args.format) for note in notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
