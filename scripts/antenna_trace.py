#!/usr/bin/env python3
"""Instance pin, net and driver under every marker of a KLayout antenna report above a ratio."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET

SCRIPT = os.path.abspath(__file__)
TIMEOUT_S = 1800

# The deck's cumulative figure for each rule layer (Ant.b/e on metals, Ant.d/f on vias)
CUMULATIVE_TAG = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
METAL_TAGS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
              ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"), ("TopMetal2", "tm2_ratio")]
VIA_TAGS = [("Via1", "v1_ratio"), ("Via2", "v2_ratio"), ("Via3", "v3_ratio"), ("Via4", "v4_ratio"),
            ("TopVia1", "tv1_ratio"), ("TopVia2", "tv2_ratio")]
LAYER_ORDER = [name for name, _ in METAL_TAGS] + [name for name, _ in VIA_TAGS]

# Kit GDS layers of a standard cell
GATPOLY, ACTIV, CONT, METAL1 = (5, 0), (1, 0), (6, 0), (8, 0)

SHAPE_VALUE = re.compile(r"^(polygon|box):\s*\((.*)\)\s*$", re.S)
TAGGED_VALUE = re.compile(r"^\[#?([^\]]+)\]\s*float:\s*(\S+)\s*$")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"^\s*({NUMBER})\s*,\s*({NUMBER})\s*$")


class Error(Exception):
    pass


# Report

def parse_points(kind, text, where):
    hull = text.split("/")[0]
    points = []
    for part in hull.split(";"):
        match = POINT.match(part)
        if not match:
            raise Error(f"{where}: cannot read the {kind} '{text[:60]}'")
        points.append((float(match.group(1)), float(match.group(2))))
    if kind == "box":
        if len(points) != 2:
            raise Error(f"{where}: a box needs two corners, not '{text[:60]}'")
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 3:
        raise Error(f"{where}: a polygon of {len(points)} points")
    return points


def read_report(path):
    if not os.path.isfile(path):
        raise Error(f"no report at {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise Error(f"{path} does not parse: {error}")
    except OSError as error:
        raise Error(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise Error(f"{path} is not a KLayout report database (root element {root.tag})")
    items = root.find("items")
    if items is None:
        raise Error(f"{path} has no items section")

    markers = []
    for number, item in enumerate(items.findall("item"), 1):
        where = f"{path} item {number}"
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise Error(f"{where} has no category")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = SHAPE_VALUE.match(text)
            if match:
                if shape is not None:
                    raise Error(f"{where} holds more than one shape")
                shape = parse_points(match.group(1), match.group(2), where)
                continue
            match = TAGGED_VALUE.match(text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise Error(f"{where}: value {text[:60]} is not a number")
        if shape is None:
            raise Error(f"{where} ({category}) holds no polygon or box")

        rule, _, layer = category.partition("_")
        tag = CUMULATIVE_TAG.get(layer)
        if rule not in ("Ant.b", "Ant.e", "Ant.d", "Ant.f") or tag is None:
            raise Error(f"{where}: category {category} carries no ratio this script can read")
        if tag not in values:
            raise Error(f"{where}: category {category} but no [{tag}] value in the item")
        per_layer = METAL_TAGS if rule in ("Ant.b", "Ant.e") else VIA_TAGS
        shares = [(name, values[key]) for name, key in per_layer if values.get(key, 0.0) > 0.0]
        markers.append({"category": category, "layer": layer, "ratio": values[tag],
                        "shares": shares, "points": shape})
    top = (root.findtext("top-cell") or "").strip()
    return markers, top


# Database side, run inside OpenROAD's Python

def worker(request_path, result_path):
    try:
        with open(request_path) as handle:
            request = json.load(handle)
        result = trace_polygons(request)
    except Error as error:
        result = {"error": str(error)}
    except Exception as error:
        result = {"error": f"{type(error).__name__}: {error}"}
    with open(result_path, "w") as handle:
        json.dump(result, handle)
    return 1 if "error" in result else 0


def cell_gate_pins(layout, name, pin_regions, scale):
    """Gate region of a library cell and, per GatPoly polygon, the pins its Metal1 reaches."""
    import klayout.db as kdb
    cell = layout.cell(name)

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        return kdb.Region(cell.begin_shapes_rec(index)).transformed(kdb.ICplxTrans(scale)).merged()

    poly, activ, cont, metal1 = region(GATPOLY), region(ACTIV), region(CONT), region(METAL1)
    strips = []
    for polygon in poly.each():
        strip = kdb.Region(polygon)
        reached = metal1.interacting(cont.interacting(strip))
        pins = sorted(pin for pin, shapes in pin_regions.items() if not shapes.interacting(reached).is_empty())
        strips.append((strip, pins))
    return poly & activ, strips


def trace_polygons(request):
    import odb
    try:
        import klayout.db as kdb
    except ImportError:
        raise Error("the klayout module is not importable from OpenROAD's Python")

    db = odb.dbDatabase.create()
    if odb.read_db(db, request["odb"]) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Error(f"cannot read a block from {request['odb']}")
    block = db.getChip().getBlock()
    if request["top"] and block.getName() != request["top"]:
        raise Error(f"the report is for top cell {request['top']}, {request['odb']} holds {block.getName()}")
    units = block.getDefUnits()

    polygons = [[(round(x * units), round(y * units)) for x, y in points] for points in request["polygons"]]
    boxes = [(min(x for x, _ in p), min(y for _, y in p), max(x for x, _ in p), max(y for _, y in p))
             for p in polygons]

    # Instances over each polygon
    candidates = [[] for _ in polygons]
    for inst in block.getInsts():
        bbox = inst.getBBox()
        for index, (x1, y1, x2, y2) in enumerate(boxes):
            if bbox.xMin() <= x1 and bbox.yMin() <= y1 and bbox.xMax() >= x2 and bbox.yMax() >= y2:
                if any(iterm.getSigType() == "SIGNAL" for iterm in inst.getITerms()):
                    candidates[index].append(inst)

    library = None
    cells = {}
    traces = []
    nets = {}
    for index, points in enumerate(polygons):
        where = "marker polygon at ({:.3f}, {:.3f})".format(boxes[index][0] / units, boxes[index][1] / units)
        found = candidates[index]
        if len(found) != 1:
            names = ", ".join(inst.getName() for inst in found) or "none"
            raise Error(f"{where} lies in {len(found)} instances with signal pins ({names})")
        inst = found[0]
        master = inst.getMaster()

        # Marker polygon in the master's own coordinates
        inverse = inst.getTransform()
        inverse.invert()
        local = []
        for x, y in points:
            point = odb.Point(x, y)
            inverse.apply(point)
            local.append(kdb.Point(point.getX(), point.getY()))
        marker = kdb.Region(kdb.Polygon(local))

        # Every signal pin, outputs too: a register's output node also drives
        # gates inside the cell (its latch's keeper), and the stricter deck
        # judges those gates against the output net's metal where the cell's
        # own drain area is under the deck's diode size (release 1.3's
        # marker in u_mbist/fail_addr[12] reached no input pin)
        inputs = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() != "SIGNAL" or mterm.getIoType() not in ("INPUT", "INOUT", "OUTPUT"):
                continue
            shapes = kdb.Region()
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and (not master.isCore() or layer.getName() == "Metal1"):
                        shapes.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            inputs[mterm.getName()] = shapes.merged()

        if master.isCore():
            if library is None:
                path = request["cell_gds"]
                if not path or not os.path.isfile(path):
                    raise Error(f"no standard cell GDS at {path or '(PDK_ROOT is not set)'}")
                library = kdb.Layout()
                library.read(path)
            if not library.has_cell(master.getName()):
                raise Error(f"{where}: cell {master.getName()} of {inst.getName()} is not in {request['cell_gds']}")
            if master.getName() not in cells:
                scale = library.dbu * units
                cells[master.getName()] = cell_gate_pins(library, master.getName(), inputs, scale)
            gates, strips = cells[master.getName()]
            if not (marker - gates).is_empty():
                raise Error(f"{where} is not a gate of {master.getName()} in {inst.getName()}")
            pins = sorted({pin for strip, names in strips if not strip.interacting(marker).is_empty()
                           for pin in names})
            method = "cell layout"
        else:
            # Macros and pads: the pin whose own shapes lie over the gate
            pins = sorted(name for name, shapes in inputs.items() if not shapes.interacting(marker).is_empty())
            method = "pin shape"
        if len(pins) != 1:
            raise Error(f"{where} in {inst.getName()} ({master.getName()}) reaches {len(pins)} signal pins "
                        f"({', '.join(pins) or 'none'}) by {method}")

        iterm = inst.findITerm(pins[0])
        net = iterm.getNet() if iterm else None
        if net is None:
            raise Error(f"{where}: pin {inst.getName()}/{pins[0]} is not on a net")
        if net.getName() not in nets:
            nets[net.getName()] = describe_net(odb, net, units)
        traces.append({"inst": inst.getName(), "cell": master.getName(), "pin": pins[0],
                       "method": method, "net": net.getName()})
    return {"traces": traces, "nets": nets}


def describe_net(odb, net, units):
    drivers = []
    diodes = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.getType() == "CORE_ANTENNACELL":
            diodes.append(iterm.getInst().getName())
        elif iterm.getIoType() == "OUTPUT":
            drivers.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master.getName()})")
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            drivers.append(f"port {bterm.getName()}")

    # Routed length from consecutive points of each wire path
    lengths = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            previous = path.point
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    step = abs(shape.point.getX() - previous.getX()) + abs(shape.point.getY() - previous.getY())
                    name = shape.layer.getName()
                    lengths[name] = lengths.get(name, 0.0) + step / units
                previous = shape.point
    return {"drivers": drivers, "diodes": diodes, "lengths": lengths, "routed": wire is not None}


# Command line side

def run_worker(odb_path, top, polygons, cell_gds):
    with tempfile.TemporaryDirectory(prefix="antenna_trace.") as folder:
        request_path = os.path.join(folder, "request.json")
        result_path = os.path.join(folder, "result.json")
        with open(request_path, "w") as handle:
            json.dump({"odb": odb_path, "top": top, "polygons": polygons, "cell_gds": cell_gds}, handle)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-python", SCRIPT,
                   "--worker", request_path, result_path]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        except FileNotFoundError:
            raise Error("openroad not found")
        except subprocess.TimeoutExpired:
            raise Error(f"openroad ran past {TIMEOUT_S} s on {odb_path}")
        if not os.path.isfile(result_path) or os.path.getsize(result_path) == 0:
            # OpenROAD aborts on a file that is no database, before Python can catch it
            lines = [line.strip() for line in (done.stderr + done.stdout).splitlines() if line.strip()]
            reason = next((line.split("what():", 1)[1].strip() for line in lines if "what():" in line),
                          lines[-1] if lines else f"exit status {done.returncode}")
            raise Error(f"openroad could not read {odb_path}: {reason}")
        with open(result_path) as handle:
            result = json.load(handle)
    if "error" in result:
        raise Error(result["error"])
    return result


def layer_span(layers):
    ordered = sorted(set(layers), key=LAYER_ORDER.index)
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]}-{ordered[-1]}"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--worker":
        return worker(sys.argv[2], sys.argv[3])

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb", help="report of the antenna deck (scripts/antenna_strict.sh)")
    parser.add_argument("odb", help="routed database the GDS was streamed from")
    parser.add_argument("--min-ratio", type=float, default=200.0, help="trace markers above this ratio")
    parser.add_argument("--cell-gds", help="standard cell GDS (default: the kit's sg13g2_stdcell.gds)")
    args = parser.parse_args()

    markers, top = read_report(args.lyrdb)
    odb_path = os.path.abspath(args.odb)
    if not os.path.isfile(odb_path):
        raise Error(f"no database at {args.odb}")
    cell_gds = args.cell_gds
    if cell_gds is None and os.environ.get("PDK_ROOT"):
        cell_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

    over = [marker for marker in markers if marker["ratio"] > args.min_ratio]
    polygons = []
    for marker in over:
        if marker["points"] not in polygons:
            polygons.append(marker["points"])
    result = run_worker(odb_path, top, polygons, cell_gds)

    # Markers of one gate pin on several layers make one place
    places = {}
    for marker in over:
        trace = result["traces"][polygons.index(marker["points"])]
        key = (trace["inst"], trace["pin"])
        place = places.setdefault(key, {"trace": trace, "markers": [], "polygons": []})
        place["markers"].append(marker)
        if marker["points"] not in place["polygons"]:
            place["polygons"].append(marker["points"])

    print(f"antenna_trace: {len(markers)} markers in {args.lyrdb}, {len(over)} over ratio {args.min_ratio:g}, "
          f"{len(places)} place{'' if len(places) == 1 else 's'}")
    for place in sorted(places.values(), key=lambda item: -max(m["ratio"] for m in item["markers"])):
        trace = place["trace"]
        net = result["nets"][trace["net"]]
        xs = [x for points in place["polygons"] for x, _ in points]
        ys = [y for points in place["polygons"] for _, y in points]
        worst = max(place["markers"], key=lambda marker: marker["ratio"])
        rules = sorted({marker["category"].split("_")[0] for marker in place["markers"]})
        shares = ", ".join(f"{name} {value:.2f}" for name, value in worst["shares"])
        drivers = "; ".join(net["drivers"]) or "none"
        diodes = ", ".join(net["diodes"]) or "none"
        if not net["routed"]:
            routed = "not routed"
        else:
            routed = ", ".join(f"{name} {net['lengths'][name]:.1f}"
                               for name in sorted(net["lengths"], key=lambda n: LAYER_ORDER.index(n)
                                                  if n in LAYER_ORDER else len(LAYER_ORDER))) + " um"
        print(f"  ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) ratio {worst['ratio']:.2f} "
              f"{'/'.join(rules)} {layer_span(m['layer'] for m in place['markers'])} "
              f"(deck per layer: {shares}), gate polygons {len(place['polygons'])}: "
              f"{trace['inst']} {trace['cell']} pin {trace['pin']} (by {trace['method']}), net {trace['net']}, "
              f"driver {drivers}, diodes {diodes}, routed {routed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Error as error:
        sys.exit(f"antenna_trace: {error}")
