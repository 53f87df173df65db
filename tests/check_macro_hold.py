#!/usr/bin/env python3
"""Hold at the SRAM macros' inputs at the fast corner, and the hold buffers on their input paths.

Usage: tests/check_macro_hold.py DATABASE [--spef FILE] [--logs DIR] [--margin-ps 0]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import CannotRun, openroad_session, parasitics, run  # noqa: E402

CORNER = "FF"
MODES = ["func", "shift", "capture", "bist"]


def read_session(lines):
    scale = None
    slacks = {}
    buffers = set()
    total = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "time_unit_s":
                scale = float(fields[1]) / 1e-12
            elif fields[0] == "hold":
                slacks.setdefault(fields[2], {})[fields[3]] = float(fields[1])
            elif fields[0] == "hold_buffer":
                buffers.add(fields[1])
            elif fields[0] == "hold_buffers_total":
                total = int(fields[1])
        except (ValueError, IndexError):
            raise CannotRun(f"cannot read '{line}'")
    if scale is None or total is None:
        raise CannotRun("the session printed no time unit or hold buffer count")
    if not slacks:
        raise CannotRun("no macro input found")
    return {macro: {pin: slack * scale for pin, slack in pins.items()} for macro, pins in slacks.items()}, buffers, total


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("--spef", default="")
    parser.add_argument("--logs", default="build/checks/macro_hold")
    parser.add_argument("--margin-ps", type=float, default=0.0)
    options = parser.parse_args()
    if not os.path.isfile(options.database):
        raise CannotRun(f"{options.database} is missing")

    spef = parasitics(options.database, options.spef, os.path.join(options.logs, "parasitics.log"))
    print(f"database {options.database}, corner {CORNER}, parasitics {spef or 'estimated or extracted in each session'}")

    misses = []
    timed_modes = 0
    for mode in MODES:
        log = os.path.join(options.logs, f"{CORNER}_{mode}.log")
        environment = {"CHECK_ODB": options.database, "CHECK_CORNER": CORNER, "CHECK_MODE": mode, "CHECK_SPEF": spef}
        slacks, buffers, total = read_session(openroad_session("tests/macro_hold.tcl", environment, log))
        if mode == MODES[0]:
            pins = sum(len(macro) for macro in slacks.values())
            print(f"{len(slacks)} macros, {pins} inputs; {len(buffers)} hold buffers on macro input paths, "
                  f"{total} in the design")
        print(f"mode {mode}")
        constrained = 0
        for macro in sorted(slacks):
            timed = {pin: slack for pin, slack in slacks[macro].items() if abs(slack) != float("inf")}
            constrained += len(timed)
            if not timed:
                print(f"  {macro:50} no input timed")
                continue
            worst = min(timed, key=timed.get)
            failing = sum(1 for slack in timed.values() if slack < options.margin_ps)
            print(f"  {macro:50} {timed[worst]:+8.1f} ps at {worst}, {failing} of {len(timed)} inputs "
                  f"under {options.margin_ps:g} ps")
            if failing:
                misses.append(f"{mode} {macro} {timed[worst]:+.1f} ps at {worst}")
        if constrained:
            timed_modes += 1
        else:
            misses.append(f"{mode} no macro input is timed")
    if not timed_modes:
        raise CannotRun("no macro input is timed in any mode")

    if misses:
        return False, (f"{len(misses)} macro and mode pairs at {CORNER} with an input under {options.margin_ps:g} ps "
                       f"of hold slack or no input timed")
    return True, f"hold met at every macro input at {CORNER} in {len(MODES)} modes, {len(buffers)} hold buffers on them"


if __name__ == "__main__":
    run("macro hold", main)
