#!/usr/bin/env python3
"""Buffer chain depth and sink span of every broadcast on a routed database."""

import argparse
import os
import re
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LIBERTY = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib",
                               "sg13g2_stdcell_typ_1p20V_25C.lib")
CLASSES = ["bist", "scan_en", "test_mode", "reset", "config", "other"]
BUFFER_NAME = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
COLLAR_NAME = re.compile(r"[./]u_collar[./]")
ANCHOR_NAME = re.compile(r"(^|[./])u_scan_out_\d+[./]u_anchor$")
SCAN_EN_NAME = re.compile(r"(^|[./])scan_en")
TEST_MODE_NAME = re.compile(r"(^|[./])test_mode")
RESET_NAME = re.compile(r"(^|[./])(rst_n|tap_trst_n|rst_\w+_n)(_core)?$|reset_sync[./]")
RESET_PORTS = {"rst_n", "tap_trst_n"}
SCAN_DATA_PINS = {"SCD"}
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:"]+', re.S)


class Error(Exception):
    pass


# Liberty cells

def liberty_cells(path):
    """Cell name -> {"pins": {name: {"direction", "function", "clock"}},
    "sequential": bool} from one Liberty file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Error(f"cannot read Liberty {path}: {error}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\"]
    cells = {}
    stack = []
    cell = pin = None
    i, count = 0, len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            if not stack:
                raise Error(f"unbalanced braces in {path}")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            i += 1
        elif i + 1 < count and tokens[i + 1] == "(":
            close = tokens.index(")", i + 2)
            args = [arg.strip('"') for part in tokens[i + 2:close] for arg in part.split(",") if arg.strip('"')]
            if close + 1 < count and tokens[close + 1] == "{":
                if token == "cell" and len(stack) == 1:
                    cell = cells.setdefault(args[0], {"pins": {}, "sequential": False})
                elif token == "pin" and stack and stack[-1] == "cell":
                    pin = [cell["pins"].setdefault(name, {}) for name in args]
                elif token in ("ff", "latch", "statetable", "ff_bank", "latch_bank") \
                        and stack and stack[-1] == "cell":
                    cell["sequential"] = True
                stack.append(token)
                i = close + 2
            else:
                i = close + 1
                if i < count and tokens[i] == ";":
                    i += 1
        elif i + 2 < count and tokens[i + 1] == ":":
            value = tokens[i + 2].strip('"')
            if pin is not None and stack and stack[-1] == "pin" and token in ("direction", "function", "clock"):
                for entry in pin:
                    entry[token] = value
            elif cell is not None and stack and stack[-1] == "cell" and token == "clock_gating_integrated_cell":
                cell["sequential"] = True
            i += 3
            if i < count and tokens[i] == ";":
                i += 1
        else:
            i += 1
    if stack:
        raise Error(f"unbalanced braces in {path}")
    if not cells:
        raise Error(f"no cell in Liberty {path}")
    return cells


def strip_parens(function):
    function = function.replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function


def buffer_kind(cell):
    """"buffer", "inverter" or None for a Liberty cell."""
    if cell["sequential"]:
        return None
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") in ("output", "inout")]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = strip_parens(cell["pins"][outputs[0]].get("function", ""))
    name = inputs[0]
    if function == name:
        return "buffer"
    if function in (f"!{name}", f"{name}'", f"!({name})"):
        return "inverter"
    return None


# Database

def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def iterm_location(iterm):
    found = iterm.getAvgXY()
    if found and found[0]:
        return found[1], found[2]
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def bterm_location(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def inside(name, unit):
    return name == unit or name.startswith(unit + ".") or name.startswith(unit + "/")


class Design:
    def __init__(self, block, libraries):
        self.block = block
        self.masters = {}
        self.disagree = []
        self.anchors = set()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() not in self.masters:
                self.masters[master.getName()] = self.describe(master, libraries)
            if ANCHOR_NAME.search(inst.getName()):
                self.anchors.add(inst.getName())

    def describe(self, master, libraries):
        name = master.getName()
        signal = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        outputs = [term for term in signal if term.getIoType() in ("OUTPUT", "INOUT")]
        entry = {"kind": None, "constant": False, "diode": False, "sequential": False,
                 "core": master.isCore(), "pad": master.getType().startswith("PAD")}
        if not master.isCore() or not signal:
            return entry
        cell = libraries.get(name)
        if cell is None:
            raise Error(f"core master {name} has signal pins but no Liberty cell")
        entry["kind"] = buffer_kind(cell)
        entry["sequential"] = cell["sequential"]
        entry["diode"] = not outputs
        functions = [strip_parens(pin.get("function", "")) for pin in cell["pins"].values()
                     if pin.get("direction") == "output"]
        inputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "input"]
        entry["constant"] = bool(functions) and not inputs and all(f in ("0", "1") for f in functions)
        if bool(entry["kind"]) != bool(BUFFER_NAME.match(name)):
            self.disagree.append(f"{name}: Liberty says {entry['kind'] or 'not a buffer'}")
        return entry

    def is_buffer(self, inst):
        return self.masters[inst.getMaster().getName()]["kind"] is not None \
            and inst.getName() not in self.anchors

    def driver(self, net):
        """The net's driver as ("iterm", ITerm) or ("bterm", BTerm), or None."""
        outputs = [it for it in net.getITerms() if it.getIoType() == "OUTPUT"]
        if outputs:
            return ("iterm", outputs[0]), len(outputs)
        ports = [bt for bt in net.getBTerms() if bt.getIoType() == "INPUT"]
        if ports:
            return ("bterm", ports[0]), len(ports)
        inouts = [it for it in net.getITerms() if it.getIoType() == "INOUT"]
        if inouts:
            return ("iterm", inouts[0]), len(inouts)
        return None, 0


def pad_port(iterm):
    """The port behind a pad cell's core-side pin: the net on its pad pin."""
    for other in iterm.getInst().getITerms():
        net = other.getNet()
        if other.getMTerm().getName() == "pad" and net is not None:
            ports = list(net.getBTerms())
            return ports[0].getName() if ports else net.getName()
    return None


def combinational(master):
    return master["core"] and not master["sequential"] and not master["pad"]


def broadcasts(design):
    block = design.block
    counts = {"nets": 0, "clock nets": 0, "power": 0, "undriven": 0, "multi-driven": 0,
              "constants": 0, "diode pins": 0}
    roots = []
    for net in block.getNets():
        counts["nets"] += 1
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            counts["power"] += 1
            continue
        found, drivers = design.driver(net)
        if found is None:
            if any(True for _ in net.getITerms()) or any(True for _ in net.getBTerms()):
                counts["undriven"] += 1
            continue
        if drivers > 1:
            counts["multi-driven"] += 1
        if found[0] == "iterm" and design.is_buffer(found[1].getInst()):
            continue
        roots.append((net, found))

    result = []
    for net, (kind, driver) in roots:
        entry = {"root_net": net.getName(), "buffers": 0, "depth": 0, "sinks": [], "nets": [],
                 "clock": False, "constant": False, "port": None}
        if kind == "bterm":
            entry["driver"] = f"PORT {driver.getName()}"
            entry["driver_inst"] = ""
            entry["port"] = driver.getName()
        else:
            inst = driver.getInst()
            master = design.masters[inst.getMaster().getName()]
            entry["driver"] = iterm_name(driver)
            entry["driver_inst"] = inst.getName()
            entry["constant"] = master["constant"]
            if master["pad"]:
                entry["port"] = pad_port(driver)
        stack = [(net, 0)]
        seen = {net.getName()}
        while stack:
            current, depth = stack.pop()
            entry["nets"].append(current.getName())
            if current.getSigType() == "CLOCK":
                entry["clock"] = True
            for iterm in current.getITerms():
                if iterm.getIoType() == "OUTPUT" or (kind == "iterm" and iterm.getId() == driver.getId()):
                    continue
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                inst = iterm.getInst()
                master = design.masters[inst.getMaster().getName()]
                if master["diode"]:
                    counts["diode pins"] += 1
                    continue
                if design.is_buffer(inst):
                    entry["buffers"] += 1
                    outputs = [it for it in inst.getITerms() if it.getIoType() == "OUTPUT"]
                    out = outputs[0].getNet() if outputs else None
                    if out is None or out.getName() in seen:
                        continue
                    seen.add(out.getName())
                    stack.append((out, depth + 1))
                    continue
                if iterm.getMTerm().getSigType() == "CLOCK":
                    entry["clock"] = True
                entry["sinks"].append(("iterm", iterm, depth))
            for bterm in current.getBTerms():
                if kind == "bterm" and bterm.getId() == driver.getId():
                    continue
                entry["sinks"].append(("bterm", bterm, depth))
        result.append(entry)

    # Test clock multiplexers and other gates on the clock path: a broadcast
    # whose every sink is an input of a combinational core cell that drives
    # a clock broadcast is part of the clock network. Clock-gating cells and
    # registers are sequential, so their enables stay signals.
    by_driver_inst = {}
    for entry in result:
        if entry["driver_inst"]:
            by_driver_inst.setdefault(entry["driver_inst"], []).append(entry)
    changed = True
    while changed:
        changed = False
        for entry in result:
            if entry["clock"] or not entry["sinks"]:
                continue
            if all(kind == "iterm" and combinational(design.masters[sink.getInst().getMaster().getName()])
                   and any(other["clock"] for other in by_driver_inst.get(sink.getInst().getName(), []))
                   for kind, sink, _ in entry["sinks"]):
                entry["clock"] = True
                changed = True

    kept = []
    for entry in result:
        if entry["clock"]:
            counts["clock nets"] += 1
            continue
        if entry["constant"]:
            counts["constants"] += 1
            continue
        if not entry["sinks"]:
            continue
        finish(block, entry)
        kept.append(entry)
    return kept, counts


def finish(block, entry):
    xs, ys, names, depth = [], [], [], 0
    for kind, sink, sink_depth in entry["sinks"]:
        x, y = iterm_location(sink) if kind == "iterm" else bterm_location(sink)
        xs.append(x)
        ys.append(y)
        names.append(iterm_name(sink) if kind == "iterm" else f"PORT {sink.getName()}")
        depth = max(depth, sink_depth)
    entry["depth"] = depth
    entry["width"] = micron(block, max(xs) - min(xs))
    entry["height"] = micron(block, max(ys) - min(ys))
    entry["sink_names"] = names
    entry["sink_count"] = len(names)
    del entry["sinks"]


def in_bist(inst, mbist):
    return inside(inst, mbist) or bool(COLLAR_NAME.search(inst))


# A scan chain that runs through the BIST registers does not make a net part
# of the BIST, so scan data inputs are left out
def bist_sink(sink, mbist):
    if sink.startswith("PORT "):
        return False
    inst, pin = sink.rsplit("/", 1)
    return pin.startswith("A_BIST_") or (in_bist(inst, mbist) and pin not in SCAN_DATA_PINS)


def classify(entry, mbist, config):
    names = [entry["root_net"]] + entry["nets"]
    port = entry["port"]
    if port == "scan_en" or any(SCAN_EN_NAME.search(name) for name in names):
        return "scan_en"
    if port == "test_mode" or any(TEST_MODE_NAME.search(name) for name in names):
        return "test_mode"
    if port in RESET_PORTS or any(RESET_NAME.search(name) for name in names):
        return "reset"
    if in_bist(entry["driver_inst"], mbist) or any(bist_sink(sink, mbist) for sink in entry["sink_names"]):
        return "bist"
    if inside(entry["driver_inst"], config):
        return "config"
    return "other"


# Report

def table(entries):
    lines = [f"{'class':<9} {'depth':>5} {'bufs':>5} {'sinks':>6} {'width_um':>9} {'height_um':>9}  "
             f"root net  <-  root driver"]
    for entry in entries:
        driver = entry["driver"] + (f" (port {entry['port']})" if entry["port"] and
                                    not entry["driver"].startswith("PORT") else "")
        lines.append(f"{entry['class']:<9} {entry['depth']:>5} {entry['buffers']:>5} {entry['sink_count']:>6} "
                     f"{entry['width']:>9.1f} {entry['height']:>9.1f}  {entry['root_net']}  <-  {driver}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--report", required=True, help="write the header, table and summary here")
    parser.add_argument("--max-bist-stages", type=int, help="fail if a bist broadcast is deeper")
    parser.add_argument("--liberty", action="append", help=f"Liberty for the standard cells "
                        f"(repeatable; default {DEFAULT_LIBERTY})")
    parser.add_argument("--mbist-unit", default="u_core.u_mbist")
    parser.add_argument("--config-unit", default="u_core.u_config_regs")
    parser.add_argument("--flag-depth", type=int, default=8)
    parser.add_argument("--flag-span", type=float, default=2000.0, help="um")
    parser.add_argument("--sinks", help="write the final sink pins of flagged broadcasts here (TSV)")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise Error(f"no database {args.odb}")
    libraries = {}
    for path in args.liberty or [DEFAULT_LIBERTY]:
        libraries.update(liberty_cells(path))
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Error(f"cannot read a block from {args.odb}")
    block = db.getChip().getBlock()

    design = Design(block, libraries)
    for unit in (args.mbist_unit, args.config_unit):
        if not any(inside(inst.getName(), unit) for inst in block.getInsts()):
            raise Error(f"no instance inside unit {unit}")
    entries, counts = broadcasts(design)
    if not entries:
        raise Error("no broadcast found")
    for entry in entries:
        entry["class"] = classify(entry, args.mbist_unit, args.config_unit)

    out = []
    kinds = {}
    for name, entry in design.masters.items():
        if entry["kind"]:
            kinds.setdefault(entry["kind"], []).append(name)
    out.append(f"net_spans: {args.odb}")
    out.append(f"  block {block.getName()}: {counts['nets']} nets; {len(entries)} broadcasts kept; left out "
               f"{counts['clock nets']} clock broadcasts, {counts['constants']} tie-cell constants, "
               f"{counts['power']} power nets, {counts['undriven']} undriven nets")
    out.append(f"  {counts['diode pins']} antenna diode pins not counted as sinks; "
               f"{counts['multi-driven']} nets with more than one driver (first taken)")
    for kind in ("buffer", "inverter"):
        out.append(f"  {kind} masters by Liberty function: {', '.join(sorted(kinds.get(kind, [])))}")
    out.append(f"  name check: {'; '.join(design.disagree) if design.disagree else 'agrees with the Liberty function'}")
    out.append(f"  not taken as buffers: {len(design.anchors)} scan-out anchors")
    out.append(f"  units: MBIST {args.mbist_unit}, configuration registers {args.config_unit}")
    out.append("")

    flagged = [entry for entry in entries if entry["depth"] > args.flag_depth
               or entry["width"] > args.flag_span or entry["height"] > args.flag_span]
    flagged.sort(key=lambda entry: (CLASSES.index(entry["class"]), -entry["depth"],
                                    -max(entry["width"], entry["height"]), entry["root_net"]))
    out.append(f"Broadcasts deeper than {args.flag_depth} buffer stages or spanning more than "
               f"{args.flag_span:,.0f} um: {len(flagged)}")
    out.extend(table(flagged))
    out.append("")
    out.append("Summary by class (all broadcasts):")
    for name in CLASSES:
        members = [entry for entry in entries if entry["class"] == name]
        if not members:
            out.append(f"  {name:<9} 0 broadcasts")
            continue
        deepest = max(members, key=lambda entry: entry["depth"])
        widest = max(members, key=lambda entry: max(entry["width"], entry["height"]))
        count = sum(1 for entry in flagged if entry["class"] == name)
        buffers = sum(entry["buffers"] for entry in members)
        out.append(f"  {name:<9} {len(members)} broadcasts, {buffers} buffers, {count} flagged; "
                   f"worst depth {deepest['depth']} "
                   f"({deepest['root_net']}); widest span {max(widest['width'], widest['height']):.1f} um "
                   f"({widest['root_net']})")

    status = 0
    if args.max_bist_stages is not None:
        bist = [entry for entry in entries if entry["class"] == "bist"]
        if not bist:
            raise Error("no bist broadcast to check")
        deep = sorted((entry for entry in bist if entry["depth"] > args.max_bist_stages),
                      key=lambda entry: -entry["depth"])
        out.append("")
        if deep:
            for entry in deep:
                out.append(f"  bist over {args.max_bist_stages} stages: depth {entry['depth']}, "
                           f"{entry['sink_count']} sinks, {entry['root_net']} <- {entry['driver']}")
            out.append(f"NET SPANS FAIL: {len(deep)} of {len(bist)} bist broadcasts deeper than "
                       f"{args.max_bist_stages} buffer stages, worst {deep[0]['depth']} ({deep[0]['root_net']})")
            status = 1
        else:
            out.append(f"NET SPANS PASS: {len(bist)} bist broadcasts, none deeper than "
                       f"{args.max_bist_stages} buffer stages (worst "
                       f"{max(entry['depth'] for entry in bist)})")

    text = "\n".join(out) + "\n"
    print(text, end="")
    with open(args.report, "w") as handle:
        handle.write(text)
    if args.sinks:
        with open(args.sinks, "w") as handle:
            for entry in flagged:
                for sink in entry["sink_names"]:
                    handle.write(f"{entry['class']}\t{entry['root_net']}\t{sink}\n")
    return status


if __name__ == "__main__":
    try:
        code = main()
    except (Error, OSError) as error:
        print(f"NET SPANS ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"NET SPANS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(code)
