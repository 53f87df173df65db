#!/usr/bin/env python3
"""Read fsp's hand-off views back as chip integration would, and hold them to the layout and flat timing."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

VIEWS = [
    "fsp.gds", "fsp.v", "fsp.lef",
    "fsp_ss.lib", "fsp_ff.lib", "fsp_ss_min.lib", "fsp_ff_min.lib", "fsp_ss.spef", "fsp_ff.spef",
    "constraints/fsp_func.sdc", "constraints/fsp_shift.sdc",
    "constraints/fsp_capture.sdc", "constraints/fsp_bist.sdc",
    "scan_chains.json", "scan_chains.def",
]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift", "capture", "bist"]

INTERFACES = [
    ("mask", re.compile(r"^mask_")),
    ("polygon stream", re.compile(r"^poly_")),
    ("APB", re.compile(r"^apb_p")),
    ("scan", re.compile(r"^(scan_|test_mode$)")),
    ("JTAG", re.compile(r"^(tms|tdi|tdo)$")),
    ("resets", re.compile(r"^(core_rst_n|apb_rst_n|trst_n)$")),
    ("clocks", re.compile(r"^(core_clk|apb_clk|tck)$")),
]


class CannotRun(Exception):
    pass


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.search(port):
            return name
    raise CannotRun(f"port {port} belongs to no interface")


def um(value):
    return f"{value:.3f}"


# LEF abstract

def read_lef(path):
    """SIZE, pins and obstructions of the one macro; every statement must be known."""
    size = None
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    layer = None
    section = None
    statements = re.compile(
        r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|DIRECTION|USE|SHAPE|SYMMETRY|ORIGIN)\b")
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line or statements.match(line) or line in ("UNITS", "END UNITS", "END LIBRARY", "PORT", "END"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                raise CannotRun(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5:
            box = tuple(float(word) for word in words[1:])
            if section == "pin":
                pins[pin].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise CannotRun(f"{path}:{number}: a rectangle outside any pin or obstruction")
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
                section = None
            elif words[1] == macro:
                section = None
            else:
                raise CannotRun(f"{path}:{number}: unexpected {line}")
        else:
            raise CannotRun(f"{path}:{number}: unparsed statement {line}")
    if macro != "fsp" or size is None:
        raise CannotRun(f"{path} holds no macro fsp with a size")
    return size, pins, obstructions


def lef_against_gds(views, platform):
    import klayout.db as kdb

    size, pins, obstructions = read_lef(views / "fsp.lef")

    # Layer numbers from the platform's layer map
    technology = (Path(platform) / "KLayout" / "asap7.lyt").read_text()
    layer_numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in
                     re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}
    metals = [f"M{index}" for index in range(1, 10)]
    for metal in metals:
        for suffix in ("", ".PIN", ".LABEL"):
            if metal + suffix not in layer_numbers:
                raise CannotRun(f"the platform's layer map has no {metal + suffix}")

    layout = kdb.Layout()
    layout.read(str(views / "fsp.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fsp"]:
        raise CannotRun(f"the GDS has top cells {tops}, not fsp alone")
    top = layout.top_cell()
    dbu = layout.dbu

    def index(name):
        return layout.find_layer(*layer_numbers[name])

    def microns(box):
        return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    results = []
    misses = []

    # Outline
    outline_layer = index("DIEAREA")
    outlines = list(top.shapes(outline_layer).each()) if outline_layer is not None else []
    if len(outlines) != 1:
        raise CannotRun(f"the GDS top cell has {len(outlines)} outlines on DIEAREA")
    die = microns(outlines[0].bbox())
    size_error = max(abs(die[0]), abs(die[1]), abs(die[2] - size[0]), abs(die[3] - size[1]))
    results.append(f"size: LEF {um(size[0])} x {um(size[1])} um, GDS outline {um(die[2] - die[0])} x "
                   f"{um(die[3] - die[1])} um from ({um(die[0])}, {um(die[1])}), largest edge difference "
                   f"{size_error * 1000:.1f} nm")
    if size_error > 0.0005:
        misses.append(f"the LEF's size differs from the GDS outline by {size_error * 1000:.1f} nm")
    die_box = kdb.Box(outlines[0].bbox())
    for name, (layer, datatype) in sorted(layer_numbers.items()):
        found = layout.find_layer(layer, datatype)
        if found is None or re.search(r"\.LABEL$|^DIEAREA$|^BOUNDARY$", name):
            continue
        box = top.bbox(found)
        if not box.empty() and not (die_box.contains(box.p1) and die_box.contains(box.p2)):
            misses.append(f"{name} shapes reach beyond the outline, to {microns(box)}")

    # Pins
    gds_pins = {}
    for metal in metals:
        pin_layer = index(metal + ".PIN")
        if pin_layer is None:
            continue
        for shape in top.shapes(pin_layer).each():
            name = shape.property(1)
            if name is None:
                misses.append(f"a {metal} pin shape at {microns(shape.bbox())} has no net name")
                continue
            gds_pins.setdefault(name, []).append((metal, microns(shape.bbox()), kdb.Box(shape.bbox())))
    labels = {}
    for metal in metals:
        label_layer = index(metal + ".LABEL")
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))
    worst_offset = 0.0
    matched = 0
    for name, shapes in sorted(pins.items()):
        if name not in gds_pins:
            misses.append(f"pin {name} is in the LEF and not in the GDS")
            continue
        found = gds_pins[name]
        if sorted(layer for layer, _ in shapes) != sorted(layer for layer, _, _ in found):
            misses.append(f"pin {name} is on {sorted(set(layer for layer, _ in shapes))} in the LEF and on "
                          f"{sorted(set(layer for layer, _, _ in found))} in the GDS")
            continue
        for layer, box in shapes:
            offsets = [max(abs(a - b) for a, b in zip(box, other)) for other_layer, other, _ in found
                       if other_layer == layer]
            offset = min(offsets)
            worst_offset = max(worst_offset, offset)
            if offset > 0.0005:
                misses.append(f"pin {name} on {layer} at {box} is {offset * 1000:.1f} nm from its GDS shape")
        if not any(item[0] == metal and item[2].contains(position)
                   for metal, position in labels.get(name, []) for item in found):
            misses.append(f"pin {name} has no label on its GDS shape")
        matched += 1
    for name in sorted(set(gds_pins) - set(pins)):
        misses.append(f"pin {name} is in the GDS and not in the LEF")
    layers_used = {}
    for name, shapes in pins.items():
        for layer, _ in shapes:
            layers_used[layer] = layers_used.get(layer, 0) + 1
    results.append(f"pins: {matched} of {len(pins)} LEF pins found in the GDS ({len(gds_pins)} there), shapes "
                   + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers_used.items()))
                   + f", largest position difference {worst_offset * 1000:.1f} nm")

    # Obstructions
    # Each metal's shapes, flattened, must lie inside the LEF's obstruction and pins on that layer.
    for metal in metals:
        drawn = kdb.Region(top.begin_shapes_rec(index(metal))) if index(metal) is not None else kdb.Region()
        if drawn.is_empty():
            results.append(f"obstruction {metal}: no shapes in the GDS")
            continue
        if metal not in obstructions:
            misses.append(f"{metal} holds shapes in the GDS and has no obstruction in the LEF")
            continue
        cover = kdb.Region()
        for box in obstructions[metal]:
            cover.insert(kdb.DBox(*box).to_itype(dbu))
        for layer, box in (item for shapes in pins.values() for item in shapes):
            if layer == metal:
                cover.insert(kdb.DBox(*box).to_itype(dbu))
        outside = drawn - cover
        area = outside.area() * dbu * dbu
        x0, y0, x1, y1 = microns(drawn.bbox())
        results.append(f"obstruction {metal}: GDS metal from ({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)}), "
                       f"{len(obstructions[metal])} LEF rectangles, {area:.4f} um2 of metal outside them")
        if area > 0:
            misses.append(f"{metal}: {area:.4f} um2 of GDS metal lies outside the LEF's obstruction and pins, "
                          f"first at {microns(next(outside.each()).bbox())}")
    others = sorted(set(obstructions) - set(metals))
    if others:
        results.append(f"obstruction layers not compared, having no GDS layer in the map: {', '.join(others)}")
    return results, misses


# Reports of the OpenSTA sessions

def read_report(path, patterns):
    """Lines of a session's report, each matched by one of the patterns; the report must end with 'end'."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing, so its session failed or did not run (log beside it)")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} does not end with its end line")
    found = []
    for number, line in enumerate(lines[:-1], 1):
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found.append((kind, match.groups()))
                break
        else:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    return found


NUMBER = r"(-?\d+(?:\.\d+)?|none)"
PORT_LINES = {
    "input": rf"input (\S+) setup_slack {NUMBER} hold_slack {NUMBER}",
    "output": rf"output (\S+) late_arrival {NUMBER} early_arrival {NUMBER}",
    "ports": r"ports (\d+)",
    "annotation": r"unannotated (\d+) loaded (\d+) partial (\d+)",
    "derate": r"derate (early|late) (\S+) (\d+(?:\.\d+)?)",
    "library": r"library (max|min) (\S+)",
}

# The resets are asynchronous inputs that the top must synchronize or treat as such. The block bounds
# them with set_max_delay -ignore_clock_latency, and the model's only arc from each is a setup check
# that has the block's clock insertion delay folded in, so the top can hold neither the bound nor
# the release against it. Their figures are listed and not judged.
UNJUDGED = {"resets"}


def read_ports(path):
    ports = {}
    count = None
    annotation = None
    derates = {}
    libraries = {}
    for kind, groups in read_report(path, PORT_LINES):
        if kind in ("input", "output"):
            name, first, second = groups
            ports[name] = (kind, None if first == "none" else float(first),
                           None if second == "none" else float(second))
        elif kind == "ports":
            count = int(groups[0])
        elif kind == "derate":
            derates[groups[0]] = (groups[1], float(groups[2]))
        elif kind == "library":
            libraries[groups[0]] = groups[1]
        else:
            annotation = tuple(int(value) for value in groups)
    if count is None or count != len(ports):
        raise CannotRun(f"{path} lists {len(ports)} ports and counts {count}")
    return ports, annotation, derates, libraries


def compare_timing(views, corner, limit):
    results = []
    misses = []
    columns = [("input", 0, "setup"), ("input", 1, "hold"), ("output", 0, "late clock to output"),
               ("output", 1, "early clock to output")]
    flat, annotation, _, _ = read_ports(views / "check" / f"flat_{corner}.txt")
    model, _, derates, libraries = read_ports(views / "check" / f"model_{corner}.txt")
    if annotation is None:
        raise CannotRun(f"the flat {corner} report has no annotation line")
    if sorted(derates) != ["early", "late"]:
        raise CannotRun(f"the {corner} model report gives derates {sorted(derates)}, not early and late")
    results.append(f"model {corner}: cell delay derates on " +
                   " and ".join(f"{cell} {side} {value}" for side, (cell, value) in sorted(derates.items())))
    if sorted(libraries) != ["max", "min"]:
        raise CannotRun(f"the {corner} model report reads libraries {sorted(libraries)}, not max and min")
    results.append(f"model {corner}: late library {libraries['max']}, early library {libraries['min']}")
    # OpenSTA pairs the two by the cell's name alone, so a late model in the early one's place is
    # taken as the early model without a word.
    for side, expected in (("max", f"fsp_{corner.lower()}"), ("min", f"fsp_{corner.lower()}_min")):
        if libraries[side] != expected:
            misses.append(f"{corner}: the {side} library is {libraries[side]}, not {expected}")
    unannotated, loaded, partial = annotation
    results.append(f"parasitics {corner}: the SPEF leaves {unannotated} drivers of the netlist unannotated, "
                   f"{loaded} of them with a load, and {partial} partly annotated")
    if loaded or partial:
        misses.append(f"{corner}: the SPEF leaves {loaded} loaded nets of the netlist unannotated and "
                      f"{partial} partly annotated")
    if set(flat) != set(model):
        misses.append(f"{corner}: ports differ between the netlist and the Liberty wrapper: "
                      f"{sorted(set(flat) ^ set(model))[:5]}")
    worst = {}
    unjudged = []
    for name in sorted(set(flat) & set(model)):
        kind, *flat_figures = flat[name]
        _, *model_figures = model[name]
        interface = interface_of(name)
        for column_kind, index, label in columns:
            if kind != column_kind:
                continue
            flat_value = flat_figures[index]
            model_value = model_figures[index]
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                misses.append(f"{corner} {name}: {label} is "
                              f"{'missing' if flat_value is None else 'timed'} in the flat timing and "
                              f"{'missing' if model_value is None else 'timed'} in the Liberty")
                continue
            # A positive difference means that the Liberty is the more optimistic: more slack at an
            # input, or an earlier clock to output for setup and a later one for hold.
            difference = model_value - flat_value
            if label == "late clock to output":
                difference = -difference
            if interface in UNJUDGED:
                unjudged.append(f"{name} {label} {difference:+.1f}")
                continue
            key = (interface, label)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name)
    results.append(f"liberty {corner} against flat timing, largest difference in ps, positive where the "
                   f"Liberty is optimistic:")
    results.append(f"  {'interface':16} {'ports':>5} " + " ".join(f"{label:>22}" for _, _, label in columns))
    for interface, _ in INTERFACES:
        cells = []
        ports = sum(1 for name in flat if interface_of(name) == interface)
        for _, _, label in columns:
            if (interface, label) not in worst:
                cells.append(f"{'-':>22}")
                continue
            difference, name = worst[(interface, label)]
            cells.append(f"{difference:>+22.1f}")
            if abs(difference) > limit:
                misses.append(f"{corner} {interface}: the Liberty's {label} is {difference:+.1f} ps off the "
                              f"flat timing at {name}, beyond {limit} ps")
        if any(cell.strip() != "-" for cell in cells):
            results.append(f"  {interface:16} {ports:>5} " + " ".join(cells))
    if unjudged:
        results.append(f"not judged, asynchronous resets: {', '.join(unjudged)}")
    return results, misses


CONSTRAINT_LINES = {
    "warning": r"sdc_warning (.*)",
    "warnings": r"sdc_warnings (\d+)",
    "endpoint": r"unconstrained (\S+)",
    "count": r"unconstrained_endpoints (\d+)",
}


def check_constraints(views):
    results = []
    misses = []
    for mode in MODES:
        lines = read_report(views / "check" / f"constraints_{mode}.txt", CONSTRAINT_LINES)
        warnings = [groups[0] for kind, groups in lines if kind == "warning"]
        endpoints = [groups[0] for kind, groups in lines if kind == "endpoint"]
        counts = [int(groups[0]) for kind, groups in lines if kind == "count"]
        totals = [int(groups[0]) for kind, groups in lines if kind == "warnings"]
        if len(counts) != 1 or len(totals) != 1:
            raise CannotRun(f"the {mode} report has no single count of endpoints or warnings")
        results.append(f"constraints {mode}: {totals[0]} warnings while the SDC was read, "
                       f"{counts[0]} unconstrained endpoints")
        if warnings:
            misses.append(f"{mode}: the SDC gives {len(warnings)} warnings on the netlist, first {warnings[0]}")
        if counts[0]:
            misses.append(f"{mode}: {counts[0]} unconstrained endpoints, first {endpoints[:3]}")
    return results, misses


# Scan chains

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_instances(path):
    """Instance names of the netlist, with Verilog's escapes removed."""
    names = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    return names


def check_chains(views):
    results = []
    misses = []
    definition = json.loads((views / "scan_chains.json").read_text())
    chains = definition.get("chains")
    if not chains:
        raise CannotRun("scan_chains.json holds no chains")
    text = (views / "scan_chains.def").read_text()
    declared = re.search(r"^SCANCHAINS (\d+) ;", text, re.M)
    def_chains = re.findall(r"^- (\S+)\n((?:\s+\+.*\n|\s+\S+ \( IN \S+ \) \( OUT \S+ \)\n)+)", text, re.M)
    if not declared or int(declared.group(1)) != len(def_chains):
        raise CannotRun("scan_chains.def does not hold as many chains as it declares")
    instances = netlist_instances(views / "fsp.v")
    missing = 0
    cells = 0
    for chain, (name, body) in zip(chains, def_chains):
        members = [unescape(line.split()[0]) for line in body.splitlines() if "( IN" in line]
        listed = [unescape(cell["instance"]) for cell in chain["cells"]]
        if members != listed:
            misses.append(f"chain {chain['index']}: the DEF's order differs from the JSON's")
        absent = [member for member in members if member not in instances]
        missing += len(absent)
        cells += len(members)
        if absent:
            misses.append(f"chain {chain['index']}: {len(absent)} cells absent from the netlist, first {absent[0]}")
    if len(chains) != len(def_chains):
        misses.append(f"the JSON holds {len(chains)} chains and the DEF {len(def_chains)}")
    lengths = [len(chain["cells"]) for chain in chains]
    results.append(f"scan chains: {len(chains)} in the JSON and {len(def_chains)} in the DEF, {min(lengths)} to "
                   f"{max(lengths)} cells, {cells - missing} of {cells} found in the netlist")
    return results, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    # Half the hold uncertainty: a model further off than this eats the margin that the top keeps.
    parser.add_argument("--limit-ps", type=float, default=5.0)
    args = parser.parse_args()

    print(f"handoff check of {args.views}")
    absent = [name for name in VIEWS if not (args.views / name).is_file() or (args.views / name).stat().st_size == 0]
    for name in VIEWS:
        path = args.views / name
        print(f"view {name}: {path.stat().st_size} bytes" if path.is_file() else f"view {name}: missing")
    misses = [f"view {name} is missing or empty" for name in absent]
    for line in misses:
        print(f"miss: {line}")
    failed = False
    steps = [(f"timing {corner}", lambda corner=corner: compare_timing(args.views, corner, args.limit_ps))
             for corner in CORNERS]
    steps += [("layout", lambda: lef_against_gds(args.views, args.platform)),
              ("constraints", lambda: check_constraints(args.views)),
              ("chains", lambda: check_chains(args.views))]
    for title, step in steps:
        try:
            results, found = step()
        except CannotRun as error:
            print(f"{title}: cannot run: {error}")
            failed = True
            continue
        except Exception as error:
            print(f"{title}: cannot run: {error!r}")
            failed = True
            continue
        for line in results:
            print(line)
        for line in found:
            print(f"miss: {line}")
        misses.extend(found)
    if failed:
        print(f"FAIL handoff: a part of the check could not run, and {len(misses)} misses")
        return 2
    if misses:
        print(f"FAIL handoff: {len(misses)} misses")
        return 1
    print("PASS handoff: every view present and within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
