#!/usr/bin/env python3
"""Place the supply bumps over the power grid and write their feed points for the drop check.

Usage: flow/power_sources.py DATABASE OUTPUT [--check]
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", __file__, *sys.argv[1:]])

# Bumps
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FEED_LAYER = "M9"
FEED_STEP = 2.0
NETS = ("VDD", "VSS")


def fail(message):
    print(f"power_sources: {message}", flush=True)
    os._exit(1)


def straps(block, net_name, layer_name):
    """Boxes in um of the net's special wires on one layer."""
    scale = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        fail(f"the design has no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            found.append(tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not found:
        fail(f"{net_name} has no straps on {layer_name}")
    return found


def centres(boxes, across):
    """Centre lines of straps that run along the other axis, across = 0 for x and 1 for y."""
    return sorted({round((box[across] + box[across + 2]) / 2, 4) for box in boxes})


def bump_lines(power, ground, across, low, high):
    """Bump rows or columns, each midway between a VDD and a VSS strap so that its pad reaches both.

    Of the phases of the bump grid that keep every line between a pair, we take the one with the
    most lines inside the core and, among those, the one centred best on it.
    """
    width = max(box[across + 2] - box[across] for box in power[1] + ground[1])
    pairs = [round((a + b) / 2, 4) for a in power[0] for b in ground[0] if abs(a - b) - width < PAD_SIZE]
    if not pairs:
        fail(f"no VDD and VSS straps lie close enough together to share a {PAD_SIZE:g} um pad")
    best = None
    for first in sorted({low + (pair - low) % BUMP_PITCH for pair in pairs}):
        lines = []
        position = first
        while position <= high:
            lines.append(position)
            position = round(position + BUMP_PITCH, 4)
        if not lines or any(min(abs(line - pair) for pair in pairs) > 1e-3 for line in lines):
            continue
        offset = abs((lines[0] + lines[-1]) / 2 - (low + high) / 2)
        score = (-len(lines), offset)
        if best is None or score < best[0]:
            best = (score, lines)
    if best is None:
        fail(f"no phase of the {BUMP_PITCH:g} um bump grid keeps every bump between a VDD and a VSS strap")
    return best[1]


def centred_lines(low, high):
    """As many bump lines as fit between low and high, centred between them."""
    count = int((high - low) / BUMP_PITCH) + 1
    first = (low + high - (count - 1) * BUMP_PITCH) / 2
    return [round(first + index * BUMP_PITCH, 4) for index in range(count)]


def feed_points(boxes, x, y):
    """Points along the straps under the pad at (x, y), FEED_STEP apart, midway across the part under the pad."""
    half = PAD_SIZE / 2
    pad = (x - half, y - half, x + half, y + half)
    points = []
    for box in boxes:
        left, low, right, high = max(box[0], pad[0]), max(box[1], pad[1]), min(box[2], pad[2]), min(box[3], pad[3])
        if left >= right or low >= high:
            continue
        vertical = box[3] - box[1] > box[2] - box[0]
        width = box[2] - box[0] if vertical else box[3] - box[1]
        start, end = (low, high) if vertical else (left, right)
        start, end = start + width / 2, end - width / 2
        count = max(1, int((end - start) / FEED_STEP + 1e-6) + 1)
        spread = (end - start - (count - 1) * FEED_STEP) / 2
        for index in range(count):
            along = round(start + spread + index * FEED_STEP, 3)
            centre = round((left + right) / 2 if vertical else (low + high) / 2, 3)
            points.append((centre, along) if vertical else (along, centre))
    return points


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--check"):
        fail("usage: flow/power_sources.py DATABASE OUTPUT [--check]")
    database, output = sys.argv[1], sys.argv[2]
    checking = len(sys.argv) == 4
    if not os.path.isfile(database):
        fail(f"{database} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    if tech.findLayer(FEED_LAYER) is None:
        fail(f"the technology has no layer {FEED_LAYER}")
    feed_vertical = tech.findLayer(FEED_LAYER).getDirection() == "VERTICAL"
    across_feed = 0 if feed_vertical else 1

    feed = {net: straps(block, net, FEED_LAYER) for net in NETS}
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core = (core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale)

    # Bump grid
    # Across the feed straps, each line of bumps lies midway between a VDD and a VSS strap, since
    # the checkerboard puts bumps of both nets on every line. Along the straps it is only centred.
    along_feed = [(centres(feed[net], across_feed), feed[net]) for net in NETS]
    first = bump_lines(*along_feed, across_feed, core[across_feed], core[across_feed + 2])
    second = centred_lines(core[1 - across_feed], core[3 - across_feed])
    columns, rows = (first, second) if feed_vertical else (second, first)

    # Checkerboard of VDD and VSS, each bump fed under its pad
    sources = {net: [] for net in NETS}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = NETS[(column + row) % 2]
            points = feed_points(feed[net], x, y)
            if not points:
                fail(f"the {net} bump at ({x:g}, {y:g}) has no {net} strap on {FEED_LAYER} under its pad")
            sources[net].append(((x, y), points))

    # TOML
    counts = {net: len(bumps) for net, bumps in sources.items()}
    lines = [
        f"# Generated by flow/power_sources.py from the power grid of {database}",
        f"# {len(columns)} by {len(rows)} bumps at a {BUMP_PITCH:g} um pitch ({counts['VDD']} VDD, {counts['VSS']} VSS),"
        f" each fed at points {FEED_STEP:g} um apart on the {FEED_LAYER} straps of its net under its {PAD_SIZE:g} um pad",
        "",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for (x, y), points in sources[net]:
            lines.append(f"  # bump at ({x:.3f}, {y:.3f})")
            lines.extend(f'  ["{FEED_LAYER}", {px:.3f}, {py:.3f}],' for px, py in points)
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if checking:
        if not os.path.isfile(output):
            fail(f"{output} is missing")
        # The first line names the database, which may be any stage's after the grid.
        with open(output) as handle:
            if handle.read().partition("\n")[2] != text.partition("\n")[2]:
                fail(f"{output} is not current for {database}: run flow/power_sources.py {database} {output}")
        print(f"power_sources: {output} is current for {database}", flush=True)
        return
    with open(output, "w") as handle:
        handle.write(text)
    print(f"power_sources: {sum(counts.values())} bumps, "
          f"{sum(len(points) for bumps in sources.values() for _, points in bumps)} feed points in {output}", flush=True)


if __name__ == "__main__":
    # OpenROAD's Python exits with 0 after an uncaught exception, so a crash is turned into a failure here.
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(f"power_sources: {stop.code}", flush=True)
            os._exit(1)
    except Exception as error:
        print(f"power_sources: cannot run: {error!r}", flush=True)
        os._exit(1)
