#!/usr/bin/env python3
"""Starting and final utilization, and the outline's aspect.

Usage: tests/check_utilization.py START_DATABASE FINAL_DATABASE [--settings FILE] [--tolerance FRACTION]

Utilization is cells, taps and macros over the core, without fill and decap, as sign-off counts it.
The starting database is the scan-replaced one (build/flow/scan.odb): the floorplan is sized for
scan flops, and no repair has run yet.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import CannotRun, open_block, reopen_in_openroad, run  # noqa: E402

reopen_in_openroad()

# The specification's targets
UTILIZATION = 0.53
ASPECT = 1.4


def setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"{path} does not set {name}")


def measure(path):
    block = open_block(path)
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() == 0 or core.dy() == 0:
        raise CannotRun(f"{path} has no core area")
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight()
    width, height = die.dx() / scale, die.dy() / scale
    return {"utilization": area / (core.dx() * core.dy()), "width": width, "height": height,
            "aspect": max(width, height) / min(width, height)}


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tolerance", type=float)
    options = parser.parse_args()
    tolerance = options.tolerance if options.tolerance is not None else setting(options.settings, "utilization_tolerance")

    start = measure(options.start)
    final = measure(options.final)
    print(f"start {options.start}: utilization {100 * start['utilization']:.2f}%, "
          f"die {start['width']:.3f} x {start['height']:.3f} um, aspect {start['aspect']:.3f}:1")
    print(f"final {options.final}: utilization {100 * final['utilization']:.2f}%, "
          f"die {final['width']:.3f} x {final['height']:.3f} um, aspect {final['aspect']:.3f}:1")

    misses = []
    if abs(start["utilization"] - UTILIZATION) > tolerance:
        misses.append(f"starting utilization {100 * start['utilization']:.2f}% is not {100 * UTILIZATION:g}% "
                      f"+- {100 * tolerance:g}%")
    for name, figures in (("starting", start), ("final", final)):
        if figures["aspect"] > ASPECT:
            misses.append(f"{name} aspect {figures['aspect']:.3f}:1 over {ASPECT}:1")
    if (start["width"], start["height"]) != (final["width"], final["height"]):
        misses.append("the final outline differs from the starting one")
    for miss in misses:
        print(f"  {miss}")
    return not misses, ("; ".join(misses) if misses else
                        f"starting utilization {100 * start['utilization']:.2f}% "
                        f"({100 * UTILIZATION:g}% +- {100 * tolerance:g}%), final {100 * final['utilization']:.2f}%, "
                        f"aspect {final['aspect']:.3f}:1 within {ASPECT}:1")


if __name__ == "__main__":
    run("utilization", main)
