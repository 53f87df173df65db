#!/usr/bin/env python3
"""Hold a placed fsp database and the flow's settings to the floorplan and scan targets.

Usage: tests/check_floorplan.py DATABASE [SETTINGS]
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_64x28"]

# The specification's targets
UTILIZATION = 0.53
ASPECT = 1.4
TOP_SIGNAL_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
MACRO_BLOCKED_LAYERS = {"M1", "M2", "M3", "M4"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"unknown layer {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    database = sys.argv[1]
    settings = read_settings(sys.argv[2] if len(sys.argv) == 3 else "flow/settings.tcl")
    if not os.path.isfile(database):
        sys.exit(f"{database} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"{database} holds no design")
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    def um(value):
        return value / scale

    def box(shape):
        return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def centre(inst):
        outline = inst.getBBox()
        return ((outline.xMin() + outline.xMax()) / 2, (outline.yMin() + outline.yMax()) / 2)

    # Settings against the specification
    utilization = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check("settings utilization", abs(utilization - UTILIZATION) < 1e-9, f"{utilization} for {UTILIZATION}")
    check("settings aspect", float(settings["aspect_limit"]) <= ASPECT, f"{settings['aspect_limit']}, at most {ASPECT}")
    signal_top = layer_number(settings["signal_layers"][1])
    clock_top = layer_number(settings["clock_layers"][1])
    check("settings routing layers", max(signal_top, clock_top) <= TOP_SIGNAL_LAYER,
          f"signals {'-'.join(settings['signal_layers'])}, clocks {'-'.join(settings['clock_layers'])}")
    check("settings power layers", set(settings["power_only_layers"]) == POWER_ONLY_LAYERS,
          " ".join(settings["power_only_layers"]))
    check("settings macro blockage", settings["macro_blocked_layers"] == ["M1", "M4"],
          "-".join(settings["macro_blocked_layers"]))

    # Outline
    width, height = um(die.dx()), um(die.dy())
    aspect = max(width / height, height / width)
    check("outline aspect", aspect <= float(settings["aspect_limit"]), f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1")

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in instances
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    achieved = area / (um(core.dx()) * um(core.dy()))
    check("utilization", abs(achieved - utilization) <= tolerance,
          f"{achieved:.4f} of the core, {utilization} +- {tolerance}")
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} of {len(instances)} instances unplaced {unplaced[:3]}")

    # Macros
    lanes = {}
    for inst in macros:
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            check("macro lane", False, f"{inst.getName()} belongs to no lane")
            continue
        lanes.setdefault(int(match.group(1)), {})[inst.getMaster().getName()] = inst
    complete = bool(lanes) and all(sorted(kinds) == sorted(MACROS) for kinds in lanes.values())
    check("macro count", complete, f"{len(macros)} macros in {len(lanes)} lanes")
    if not complete:
        return
    point, ends, stack = MACROS
    faults = []
    previous_right = None
    for lane in sorted(lanes):
        kinds = lanes[lane]
        for name, inst in kinds.items():
            wanted = settings["point_orientation"] if name == point else settings["side_orientation"]
            if inst.getOrient() != wanted:
                faults.append(f"lane {lane} {name} in {inst.getOrient()}, not {wanted}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"lane {lane} {name} is not fixed")
            outline = box(inst.getBBox())
            if outline[0] < core.xMin() or outline[1] < core.yMin() or outline[2] > core.xMax() or outline[3] > core.yMax():
                faults.append(f"lane {lane} {name} leaves the core")
        point_box = box(kinds[point].getBBox())
        if core.yMax() - point_box[3] > 0.05 * scale:
            faults.append(f"lane {lane} point macro {um(core.yMax() - point_box[3]):.3f} um below the north edge")
        for side in (ends, stack):
            side_box = box(kinds[side].getBBox())
            if side_box[2] > point_box[0]:
                faults.append(f"lane {lane} {side} is not west of its point macro")
            if previous_right is not None and side_box[0] < previous_right:
                faults.append(f"lane {lane} {side} is not east of lane {lane - 1}")
        previous_right = point_box[2]
    for first in macros:
        for second in macros:
            if first.getName() < second.getName() and overlaps(box(first.getBBox()), box(second.getBBox())):
                faults.append(f"{first.getName()} overlaps {second.getName()}")
    check("macro placement", not faults, "; ".join(faults) or f"{len(lanes)} lane columns west to east, point macros flush north")

    blocked = set()
    for master in {inst.getMaster() for inst in macros}:
        for shape in master.getObstructions():
            blocked.add(shape.getTechLayer().getName())
    upper_blockages = [shape.getBBox().getTechLayer().getName() for shape in block.getObstructions()
                       if shape.getBBox().getTechLayer() is not None
                       and layer_number(shape.getBBox().getTechLayer().getName()) > 4]
    check("macro blocked layers", blocked <= MACRO_BLOCKED_LAYERS and not upper_blockages,
          f"macros block {' '.join(sorted(blocked))}, {len(upper_blockages)} routing blockages above M4")

    # Keep-outs
    halo = float(settings["macro_halo"]) * scale
    keepouts = [(inst.getName(), (inst.getBBox().xMin() - halo + 1, inst.getBBox().yMin() - halo + 1,
                                  inst.getBBox().xMax() + halo - 1, inst.getBBox().yMax() + halo - 1)) for inst in macros]
    # Rows are cut around every halo and a blockage covers it. Cells are judged only once legalized,
    # since global placement lets them overlap a blockage.
    rows = [box(row.getBBox()) for row in block.getRows()]
    cut = sum(1 for _, zone in keepouts if not any(overlaps(row, zone) for row in rows))
    blocked = sum(1 for _, zone in keepouts if any(
        box(blockage.getBBox()) == (zone[0] - 1, zone[1] - 1, zone[2] + 1, zone[3] + 1) for blockage in block.getBlockages()))
    row_bottoms = {row[1] for row in rows}
    legal = all(inst.getBBox().yMin() in row_bottoms for inst in cells if inst.isPlaced())
    intruders = []
    for inst in cells:
        if inst.isPlaced():
            outline = box(inst.getBBox())
            intruders += [f"{inst.getName()} by {name}" for name, zone in keepouts if overlaps(outline, zone)]
    judged = f"{len(intruders)} cells inside a halo {intruders[:3]}" if legal else "cells not legalized yet"
    check("macro keep-outs", cut == len(keepouts) and blocked == len(keepouts) and (not legal or not intruders),
          f"{settings['macro_halo']} um halos: {cut} of {len(keepouts)} free of rows, {blocked} under a blockage, {judged}")

    # Lane columns and the egress strip, as the global placer left them
    lane_floor = core.yMin() + float(settings["lane_region_floor"]) * scale
    strays = []
    for lane in sorted(lanes):
        left = min(inst.getBBox().xMin() for inst in lanes[lane].values())
        right = max(inst.getBBox().xMax() for inst in lanes[lane].values())
        pattern = re.compile(rf"^g_lane\\?\[{lane}\\?\]")
        members = [inst for inst in cells if pattern.match(inst.getName())]
        outside = [inst.getName() for inst in members if not (left <= centre(inst)[0] <= right and lane_floor <= centre(inst)[1])]
        if not members or outside:
            strays.append(f"lane {lane}: {len(outside)} of {len(members)} cells outside {outside[:2]}")
    check("lane columns", not strays, "; ".join(strays) or
          f"every lane's cells in its column, at least {settings['lane_region_floor']} um above the core's south edge")

    strip_left = core.xMax() - float(settings["egress_width"]) * scale
    egress = [inst for inst in cells if inst.getName().startswith("u_egress/")]
    for bterm in block.getBTerms():
        if bterm.getName().startswith("poly_") and bterm.getNet() is not None:
            egress += [iterm.getInst() for iterm in bterm.getNet().getITerms()
                       if iterm.getInst().getMaster().getName().startswith("BUF")]
    outside = [inst.getName() for inst in egress if centre(inst)[0] < strip_left]
    check("egress strip", bool(egress) and not outside,
          f"{len(egress)} egress cells and port buffers, {len(outside)} west of the "
          f"{settings['egress_width']} um strip {outside[:3]}")

    region = block.findRegion("mask_port_flops")
    members = [inst for group in (region.getGroups() if region else []) for inst in group.getInsts()]
    reach = die.xMin() + float(settings["port_flop_reach"]) * scale
    distant = [inst.getName() for inst in members if inst.getBBox().xMax() > reach]
    check("mask-port flops", bool(members) and not distant,
          f"{len(members)} in the region, {len(distant)} beyond {settings['port_flop_reach']} um of the west edge {distant[:3]}")

    # Pins
    misplaced = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = "west" if name.startswith("mask_") else "east" if name.startswith("poly_") else "south"
        pins = list(bterm.getBPins())
        if not pins:
            misplaced.append(f"{name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                layers.add(layer)
                edges = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                         "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}
                if not edges[wanted]:
                    misplaced.append(f"{name} not on the {wanted} edge")
                if layer != settings[f"{wanted}_pin_layer"]:
                    misplaced.append(f"{name} on {layer}")
    check("pin sides", not misplaced, "; ".join(misplaced[:5]) or
          f"{len(list(block.getBTerms()))} ports on their edges, layers {' '.join(sorted(layers))}")

    # Routing layers
    high_signal = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if shape.getTechLayer() is not None and layer_number(shape.getTechLayer().getName()) > signal_top:
                    high_signal.add(net.getName())
    check("signal layers", not high_signal, f"{len(high_signal)} signal nets above {settings['signal_layers'][1]}")
    straps = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                straps.setdefault(layer, set()).add(net.getName())
                if layer in POWER_ONLY_LAYERS and net.getSigType() not in ("POWER", "GROUND"):
                    high_signal.add(net.getName())
    meshed = all(straps.get(layer) == {"VDD", "VSS"} for layer in POWER_ONLY_LAYERS | {"M1", "M2", "M5", "M6", "M7"})
    check("power layers", meshed and not high_signal,
          ", ".join(f"{layer} {' '.join(sorted(nets))}" for layer, nets in sorted(straps.items())))

    # Scan
    plain = [inst.getName() for inst in cells if re.match(r"DFF[HL]QN", inst.getMaster().getName())]
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    enables = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
    inputs = [inst.getName() for inst in scan if inst.findITerm("SI").getNet() is None]
    check("scan flops", bool(scan) and not plain and not enables and not inputs,
          f"{len(scan)} scan flops, {len(plain)} plain flops left {plain[:3]}, "
          f"{len(enables)} open enables, {len(inputs)} open scan inputs")


if __name__ == "__main__":
    # OpenROAD's Python exits with 0 after an uncaught exception, so a crash is turned into a failure here.
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(f"check_floorplan: {stop.code}")
            os._exit(2)
    except Exception as error:
        print(f"check_floorplan: cannot run: {error!r}")
        os._exit(2)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
