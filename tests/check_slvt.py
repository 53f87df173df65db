#!/usr/bin/env python3
"""Share of SLVT standard cells in a layout database.

Usage: tests/check_slvt.py DATABASE [--limit-pct 35]

We count every standard cell (logic, flops, buffers, clock tree, tie cells) and leave out
macros, well taps and spacer cells (fill and decap).
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import CannotRun, open_block, reopen_in_openroad, run  # noqa: E402

reopen_in_openroad()

# The specification's target
SLVT_PCT = 35.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEFT_OUT = {"BLOCK": "macros", "CORE_WELLTAP": "well taps", "CORE_SPACER": "fill and decap"}


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("--limit-pct", type=float, default=SLVT_PCT)
    options = parser.parse_args()
    block = open_block(options.database)

    counts = collections.Counter()
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if not match:
            raise CannotRun(f"{inst.getName()} is a {master.getName()} ({kind}) of no known flavour")
        counts[FLAVOURS[match.group(1)]] += 1

    cells = sum(counts.values())
    if not cells:
        raise CannotRun(f"{options.database} holds no standard cells")
    print(f"database {options.database}: {cells} standard cells")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5} {counts[flavour]:7} {100.0 * counts[flavour] / cells:5.1f}%")
    print("left out: " + ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())))
    share = 100.0 * counts["SLVT"] / cells
    return share <= options.limit_pct, f"SLVT {share:.1f}% of standard cells, at most {options.limit_pct:g}%"


if __name__ == "__main__":
    run("slvt", main)
