#!/usr/bin/env python3
"""Share of routed wirelength that carries scan data.

Usage: tests/check_scan_wiring.py DATABASE [--limit-pct 8] [--bound]

A net carries only scan when its loads are scan inputs (SI of a scan flop, D of a lockup latch),
scan_out ports, or buffers that lead only to those. Most scan inputs hang on a flop's functional
output net, so for such a shared net we also measure its scan branch: the routed wire that is left
once the tree spanning the driver and the functional loads is taken away. The verdict counts
scan-only nets and scan branches; with --bound it counts shared nets whole, an upper bound. The
total is every routed signal and clock net.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import (BUFFER, CLOCK_GATE, LATCH, SCAN_FLOP, CannotRun, master, open_block,  # noqa: E402
                             output_net, reopen_in_openroad, run)

reopen_in_openroad()
import odb  # noqa: E402

# The specification's target
SCAN_WIRING_PCT = 8.0


def classify(net, is_wanted, memo):
    """Whether a net reaches wanted loads and other loads, through buffers."""
    key = net.getId()
    if key in memo:
        return memo[key]
    memo[key] = (False, False)
    wanted = other = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(master(inst)) and output_net(inst) is not None:
            below = classify(output_net(inst), is_wanted, memo)
            wanted |= below[0]
            other |= below[1]
        elif is_wanted(master(inst), iterm.getMTerm().getName()):
            wanted = True
        else:
            other = True
    for bterm in net.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            continue
        if is_wanted(None, bterm.getName()):
            wanted = True
        else:
            other = True
    memo[key] = (wanted, other)
    return memo[key]


def is_scan_load(master_name, pin):
    if master_name is None:
        return pin.startswith("scan_out")
    return (SCAN_FLOP.match(master_name) and pin == "SI") or (LATCH.match(master_name) and pin == "D")


def is_enable_load(master_name, pin):
    return master_name is not None and bool(SCAN_FLOP.match(master_name) or CLOCK_GATE.match(master_name)) and pin == "SE"


def wire_graph(wire):
    """Nodes (x, y, layer) and edges {node: {neighbour: length}} of a routed wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    edges = {}
    points = {}
    current = None
    layer = None

    def connect(first, second, length):
        edges.setdefault(first, {})[second] = length
        edges.setdefault(second, {})[first] = length

    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            current = None
        elif operation in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            current = points.get(decoder.getJunctionValue())
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            node = (x, y, layer)
            edges.setdefault(node, {})
            if current is not None and current != node:
                connect(current, node, abs(x - current[0]) + abs(y - current[1]))
            current = node
            points[decoder.getJunctionId()] = node
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            if current is None or current[2] not in layers or len(layers) != 2:
                raise CannotRun(f"net {wire.getNet().getName()} has a via that no path leads to")
            layer = (layers - {current[2]}).pop()
            node = (current[0], current[1], layer)
            connect(current, node, 0)
            current = node
            points[decoder.getJunctionId()] = node

    # A branch may start in the middle of a segment, so segments are split at every node on them.
    on_column = {}
    on_row = {}
    for node in edges:
        on_column.setdefault((node[2], node[0]), []).append(node)
        on_row.setdefault((node[2], node[1]), []).append(node)
    segments = [(first, second) for first in edges for second in edges[first]
                if first < second and first[2] == second[2]]
    for first, second in segments:
        if first[0] == second[0]:
            low, high = sorted((first[1], second[1]))
            inner = [node for node in on_column[(first[2], first[0])] if low < node[1] < high]
        elif first[1] == second[1]:
            low, high = sorted((first[0], second[0]))
            inner = [node for node in on_row[(first[2], first[1])] if low < node[0] < high]
        else:
            inner = []
        if not inner:
            continue
        del edges[first][second]
        del edges[second][first]
        chain = [first] + sorted(inner, key=lambda node: abs(node[0] - first[0]) + abs(node[1] - first[1])) + [second]
        for start, end in zip(chain, chain[1:]):
            connect(start, end, abs(end[0] - start[0]) + abs(end[1] - start[1]))
    return edges


def components(edges):
    seen = set()
    count = 0
    for start in edges:
        if start in seen:
            continue
        count += 1
        stack = [start]
        while stack:
            node = stack.pop()
            if node not in seen:
                seen.add(node)
                stack.extend(edges[node])
    return count


def scan_branch(net, edges, scan_terms):
    """Routed length that only scan terminals use, or None when a functional terminal finds no wire.

    Wire that touches no functional terminal's tree, such as a piece joined to the rest by shape
    overlap alone, counts as scan, so the figure errs high.
    """
    anchors = set()
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getId() in scan_terms:
            continue
        shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]
        touched = [node for node in edges for layer, rect in shapes
                   if node[2] == layer and rect.xMin() <= node[0] <= rect.xMax() and rect.yMin() <= node[1] <= rect.yMax()]
        if not touched:
            return None
        anchors.update(touched)
    for bterm in net.getBTerms():
        if ("bterm", bterm.getId()) in scan_terms:
            continue
        touched = [node for node in edges for pin in bterm.getBPins() for box in pin.getBoxes()
                   if node[2] == box.getTechLayer().getName()
                   and box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()]
        if not touched:
            return None
        anchors.update(touched)

    # Pruning every leaf that is no functional terminal leaves the tree that function needs.
    total = sum(length for node in edges for length in edges[node].values()) / 2
    remaining = {node: dict(neighbours) for node, neighbours in edges.items()}
    leaves = [node for node, neighbours in remaining.items() if len(neighbours) <= 1 and node not in anchors]
    while leaves:
        node = leaves.pop()
        if node not in remaining:
            continue
        for neighbour in remaining.pop(node):
            del remaining[neighbour][node]
            if len(remaining[neighbour]) <= 1 and neighbour not in anchors:
                leaves.append(neighbour)
    kept = sum(length for node in remaining for length in remaining[node].values()) / 2
    return total - kept


def scan_terms_of(net, memo):
    """Ids of the net's loads that lead only to scan."""
    found = set()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(master(inst)) and output_net(inst) is not None:
            if classify(output_net(inst), is_scan_load, memo) == (True, False):
                found.add(iterm.getId())
        elif is_scan_load(master(inst), iterm.getMTerm().getName()):
            found.add(iterm.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and is_scan_load(None, bterm.getName()):
            found.add(("bterm", bterm.getId()))
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("--limit-pct", type=float, default=SCAN_WIRING_PCT)
    parser.add_argument("--bound", action="store_true")
    options = parser.parse_args()
    block = open_block(options.database)
    scale = block.getDbUnitsPerMicron()

    total = scan_only = shared = branches = enable = 0.0
    counts = {"routed": 0, "unrouted": 0, "scan_only": 0, "shared": 0, "enable": 0, "unresolved": 0, "pieces": 0}
    scan_memo = {}
    enable_memo = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                counts["unrouted"] += 1
            continue
        length = wire.getLength() / scale
        counts["routed"] += 1
        total += length
        scan, function = classify(net, is_scan_load, scan_memo)
        if scan and not function:
            scan_only += length
            counts["scan_only"] += 1
        elif scan:
            shared += length
            counts["shared"] += 1
            graph = wire_graph(wire)
            if components(graph) > 1:
                counts["pieces"] += 1
            branch = scan_branch(net, graph, scan_terms_of(net, scan_memo))
            if branch is None:
                counts["unresolved"] += 1
                branches += length
            else:
                branches += branch / scale
        wanted, other = classify(net, is_enable_load, enable_memo)
        if wanted and not other:
            enable += length
            counts["enable"] += 1

    if not total:
        raise CannotRun(f"{options.database} has no routed signal wires")
    bound = 100.0 * (scan_only + shared) / total
    measured = 100.0 * (scan_only + branches) / total
    share = bound if options.bound else measured
    print(f"database {options.database}: {counts['routed']} routed nets, {total:.0f} um; "
          f"{counts['unrouted']} nets of two or more pins without a wire")
    print(f"  scan only     {scan_only:12.0f} um {100.0 * scan_only / total:6.2f}%  {counts['scan_only']} nets")
    print(f"  shared        {shared:12.0f} um {100.0 * shared / total:6.2f}%  {counts['shared']} nets, counted whole")
    print(f"  scan branches {branches:12.0f} um {100.0 * branches / total:6.2f}%  of the shared nets, "
          f"{counts['unresolved']} nets counted whole where a functional pin found no wire, "
          f"{counts['pieces']} in pieces joined by overlap")
    print(f"  scan enable   {enable:12.0f} um {100.0 * enable / total:6.2f}%  {counts['enable']} nets, not counted")
    print(f"scan-only nets and scan branches {measured:.2f}%, upper bound with shared nets whole {bound:.2f}%")
    judged = "upper bound" if options.bound else "scan-only nets and scan branches"
    return share < options.limit_pct, f"{judged} {share:.2f}% of routed wirelength, limit under {options.limit_pct:g}%"


if __name__ == "__main__":
    run("scan wiring", main)
