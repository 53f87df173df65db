#!/usr/bin/env python3
"""Skew within the core_clk domain, the mask-port flops' offset from the mean and the SRAM clock hooks.

Usage: tests/check_clocks.py DATABASE [--spef FILE] [--logs DIR] [--skew-ps 80] [--port-ps 30]
                             [--hook-ps -40] [--hook-tolerance-ps 20]
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import CannotRun, openroad_session, parasitics, run  # noqa: E402

CORNERS = ["SS", "FF"]
MODES = ["func", "shift", "capture", "bist"]

# The specification's targets
SKEW_PS = 80.0
PORT_OFFSET_PS = 30.0

# The plan's hook, set at SS where the tree is built: each macro clock pin 40 ps ahead of the mean
# of its pin flops, within 20 ps
HOOK_PS = -40.0
HOOK_TOLERANCE_PS = 20.0
HOOK_CORNER = "SS"


def read_session(lines):
    scale = None
    tree_cells = None
    arrivals = {"flop": {}, "macro": {}, "latch": {}, "other": {}}
    port_flops = {}
    macro_cells = []
    pin_flops = {}
    group = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "time_unit_s":
                scale = float(fields[1]) / 1e-12
            elif fields[0] == "clock_tree_cells":
                tree_cells = int(fields[1])
            elif fields[0] == "arrival":
                kind, early, late, inst, pin = fields[1:]
                if kind not in arrivals:
                    raise ValueError(kind)
                arrivals[kind][f"{inst}/{pin}"] = (float(early), float(late))
            elif fields[0] == "port_flop":
                port_flops[fields[1]] = fields[2]
            elif fields[0] == "port_group":
                group = int(fields[1])
            elif fields[0] == "macro_cell":
                macro_cells.append(fields[1])
            elif fields[0] == "pin_flop":
                pin_flops.setdefault(fields[1], []).append(fields[2])
        except (ValueError, IndexError):
            raise CannotRun(f"cannot read '{line}'")
    if scale is None or tree_cells is None or group is None:
        raise CannotRun("the session printed no time unit, tree count or port group")
    if not arrivals["flop"]:
        raise CannotRun("core_clk reaches no flop")
    unreached = sorted(pin for kind in arrivals.values() for pin, times in kind.items()
                       if any(abs(time) == float("inf") for time in times))
    skipped = set(unreached)
    midpoints = {kind: {pin: (early + late) / 2 * scale for pin, (early, late) in pins.items() if pin not in skipped}
                 for kind, pins in arrivals.items()}
    return tree_cells, midpoints, port_flops, group, unreached, macro_cells, pin_flops


def hook_offsets(arrivals, unreached, macro_cells, pin_flops):
    """Each macro clock pin's arrival and the mean arrival of its pin flops, None where unclocked."""
    if not macro_cells:
        raise CannotRun("no SRAM macro found")
    flops = arrivals["flop"]
    unclocked = set(unreached)
    hooks = {}
    for cell in macro_cells:
        pins = sorted(pin for pin in [*arrivals["macro"], *unreached] if pin.rsplit("/", 1)[0] == cell)
        if not pins:
            raise CannotRun(f"{cell} has no clock pin")
        members = pin_flops.get(cell, [])
        if not members:
            raise CannotRun(f"no pin flops found for {cell}")
        missing = [name for name in members if f"{name}/CLK" not in flops and f"{name}/CLK" not in unclocked]
        if missing:
            raise CannotRun(f"{len(missing)} pin flops of {cell} are not on core_clk, {missing[:3]}")
        times = [flops[f"{name}/CLK"] for name in members if f"{name}/CLK" in flops]
        mean = statistics.fmean(times) if times else None
        for pin in pins:
            hooks[pin] = (arrivals["macro"].get(pin), mean, len(members))
    return hooks


def readable(pin):
    return pin.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("--spef", default="")
    parser.add_argument("--logs", default="build/checks/clocks")
    parser.add_argument("--skew-ps", type=float, default=SKEW_PS)
    parser.add_argument("--port-ps", type=float, default=PORT_OFFSET_PS)
    parser.add_argument("--hook-ps", type=float, default=HOOK_PS)
    parser.add_argument("--hook-tolerance-ps", type=float, default=HOOK_TOLERANCE_PS)
    options = parser.parse_args()
    if not os.path.isfile(options.database):
        raise CannotRun(f"{options.database} is missing")

    spef = parasitics(options.database, options.spef, os.path.join(options.logs, "parasitics.log"))
    print(f"database {options.database}, parasitics {spef or 'estimated or extracted in each session'}")
    print(f"{'corner':6} {'mode':8} {'flops':>6} {'skew ps':>8} {'mean ps':>8} {'port ps':>8} "
          f"{'macro ps':>17} {'latch ps':>8} {'hook ps':>17}")

    hook_low = options.hook_ps - options.hook_tolerance_ps
    hook_high = options.hook_ps + options.hook_tolerance_ps
    hook_tables = {}
    misses = []
    for corner in CORNERS:
        for mode in MODES:
            log = os.path.join(options.logs, f"{corner}_{mode}.log")
            environment = {"CHECK_ODB": options.database, "CHECK_CORNER": corner, "CHECK_MODE": mode,
                           "CHECK_SPEF": spef}
            tree_cells, arrivals, port_flops, group, unreached, macro_cells, pin_flops = read_session(
                openroad_session("tests/clock_arrivals.tcl", environment, log))
            flops = arrivals["flop"]

            # Hooks against their own pin flops
            hooks = hook_offsets(arrivals, unreached, macro_cells, pin_flops)
            hook_tables[corner, mode] = hooks
            differences = {pin: arrival - mean for pin, (arrival, mean, _) in hooks.items()
                           if arrival is not None and mean is not None}
            hook_text = (f"{min(differences.values()):+.1f} to {max(differences.values()):+.1f}"
                         if differences else "none")
            if corner == HOOK_CORNER:
                outside = {pin: difference for pin, difference in differences.items()
                           if not hook_low <= difference <= hook_high}
                if outside:
                    worst = max(outside, key=lambda pin: abs(outside[pin] - options.hook_ps))
                    misses.append(f"{corner} {mode} {len(outside)} of {len(hooks)} SRAM clock hooks outside "
                                  f"{hook_low:+g} to {hook_high:+g} ps, {readable(worst)} at "
                                  f"{outside[worst]:+.1f} ps")
                unmeasured = sorted(set(hooks) - set(differences))
                if unmeasured:
                    misses.append(f"{corner} {mode} {len(unmeasured)} SRAM clock hooks cannot be measured "
                                  f"(no arrival at the pin or its pin flops), {readable(unmeasured[0])}")
            if unreached:
                misses.append(f"{corner} {mode} {len(unreached)} core_clk clock pins get no clock arrival, "
                              f"{unreached[0]}")
            if not flops:
                print(f"{corner:6} {mode:8} no flop has a clock arrival")
                continue
            skew = max(flops.values()) - min(flops.values())
            if tree_cells == 0 or skew == 0:
                print(f"{corner:6} {mode:8} {len(flops):6} every arrival is ideal, {tree_cells} clock tree cells")
                return False, "no clock tree"

            mean = statistics.fmean(flops.values())
            if not port_flops:
                raise CannotRun("no flop found on the mask ports")
            unclocked = set(unreached)
            missing = [name for name in port_flops if f"{name}/CLK" not in flops and f"{name}/CLK" not in unclocked]
            if missing:
                raise CannotRun(f"{len(missing)} mask-port flops are not on core_clk, {missing[:3]}")
            offsets = {name: flops[f"{name}/CLK"] - mean for name in port_flops if f"{name}/CLK" in flops}
            if not offsets:
                print(f"{corner:6} {mode:8} no mask-port flop has a clock arrival")
                continue
            worst_port = max(offsets, key=lambda name: abs(offsets[name]))
            macros = [time - mean for time in arrivals["macro"].values()]
            latches = [time - mean for time in arrivals["latch"].values()]
            macro_text = f"{min(macros):+.1f} to {max(macros):+.1f}" if macros else "none"
            latch_text = f"{statistics.fmean(latches):+.1f}" if latches else "none"
            print(f"{corner:6} {mode:8} {len(flops):6} {skew:8.1f} {mean:8.1f} {offsets[worst_port]:+8.1f} "
                  f"{macro_text:>17} {latch_text:>8} {hook_text:>17}")
            if corner == CORNERS[0] and mode == MODES[0]:
                print(f"  {len(port_flops)} mask-port flops traced, {group} in the placement group; "
                      f"{len(arrivals['macro'])} macro clock pins, {len(arrivals['latch'])} latches, "
                      f"{len(arrivals['other'])} other registers, {tree_cells} clock tree cells")
            if skew >= options.skew_ps:
                late = max(flops, key=flops.get)
                early = min(flops, key=flops.get)
                misses.append(f"{corner} {mode} skew {skew:.1f} ps ({early} to {late})")
            if abs(offsets[worst_port]) > options.port_ps:
                beyond = sum(1 for offset in offsets.values() if abs(offset) > options.port_ps)
                misses.append(f"{corner} {mode} {beyond} port flops beyond {options.port_ps:g} ps, "
                              f"{worst_port} at {offsets[worst_port]:+.1f} ps")

    print("columns: skew is the latest less the earliest flop, port the mask-port flop farthest from the flops' "
          "mean, macro the range of the SRAM clock pins and latch the lockups' mean, both from that mean, "
          "hook the range of each SRAM clock pin less the mean of its own pin flops")

    # Hooks in the functional mode
    other = [corner for corner in CORNERS if corner != HOOK_CORNER][0]
    first = hook_tables[HOOK_CORNER, MODES[0]]
    second = hook_tables.get((other, MODES[0]), {})
    print(f"SRAM clock hooks in {MODES[0]} mode, target {options.hook_ps:+g} ps within "
          f"{options.hook_tolerance_ps:g} ps at {HOOK_CORNER}; {other} for information")
    print(f"{'macro clock pin':48} {'pin flops':>9} {'hook ps':>8} {'flops ps':>8} {'diff ps':>8} "
          f"{'from target':>11} {other + ' diff':>8}")
    for pin, (arrival, mean, count) in first.items():
        figures = [f"{arrival:8.1f}" if arrival is not None else f"{'none':>8}",
                   f"{mean:8.1f}" if mean is not None else f"{'none':>8}"]
        if arrival is not None and mean is not None:
            figures += [f"{arrival - mean:+8.1f}", f"{arrival - mean - options.hook_ps:+11.1f}"]
        else:
            figures += [f"{'none':>8}", f"{'none':>11}"]
        arrival, mean, _ = second.get(pin, (None, None, 0))
        figures.append(f"{arrival - mean:+8.1f}" if arrival is not None and mean is not None else f"{'none':>8}")
        print(f"{readable(pin):48} {count:9} {' '.join(figures)}")
    print("columns: hook and flops are the arrivals at the clock pin and the mean of its wrapper's scan flops, "
          "diff the first less the second")

    for miss in misses:
        print(f"  {miss}")
    return not misses, (f"{len(misses)} misses of skew under {options.skew_ps:g} ps, port flops within "
                        f"{options.port_ps:g} ps and SRAM hooks within {hook_low:+g} to {hook_high:+g} ps"
                        if misses else
                        f"skew under {options.skew_ps:g} ps and port flops within {options.port_ps:g} ps of the mean "
                        f"at {' and '.join(CORNERS)} in {len(MODES)} modes, SRAM hooks within "
                        f"{hook_low:+g} to {hook_high:+g} ps of their pin flops at {HOOK_CORNER}")


if __name__ == "__main__":
    run("clocks", main)
