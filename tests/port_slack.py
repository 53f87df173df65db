#!/usr/bin/env python3
"""Worst setup and hold slack of each port interface at SS and FF in every mode.

Usage: tests/port_slack.py [--odb FILE] [--parasitics DIR] [--signoff DIR] [--logs DIR] [--jobs 4]
                           [--modes func,shift,capture,bist] [--cross-check MODES]

DIR of --parasitics holds SS.spef and FF.spef. --signoff names sign-off's timing folder, whose
worst slacks and output-port slacks must match each session of the modes in --cross-check to
0.1 ps. A mode whose SDC has changed since that sign-off run must be left out of --cross-check.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import CannotRun, run  # noqa: E402

CORNERS = ["SS", "FF"]
MODES = ["func", "shift", "capture", "bist"]
SIDES = ["setup", "hold"]
TOLERANCE_PS = 0.1
SESSION_SECONDS = 3600

INTERFACES = [
    ("mask inputs", r"mask_(labels|camera)\[\d+\]|mask_(sof|eor|valid)"),
    ("mask_ready", r"mask_ready"),
    ("poly outputs", r"poly_tdata\[\d+\]|poly_t(valid|last)"),
    ("poly_tready", r"poly_tready"),
    ("APB inputs", r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|pstrb\[\d+\]|pprot\[\d+\])"),
    ("APB outputs", r"apb_(prdata\[\d+\]|pready|pslverr)"),
    ("scan_en", r"scan_en"),
    ("test_mode", r"test_mode"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("tms, tdi", r"tms|tdi"),
    ("tdo", r"tdo"),
    ("trst_n", r"trst_n"),
    ("core_rst_n", r"core_rst_n"),
    ("apb_rst_n", r"apb_rst_n"),
]
OUTPUTS = {"mask_ready", "poly outputs", "APB outputs", "scan_out", "tdo"}
CLOCKS = r"core_clk|apb_clk|tck"
# The resets are asynchronous inputs, whose hold checks the SDC sets false.
HOLD_FALSE = {"trst_n", "core_rst_n", "apb_rst_n"}


def interface_of(port):
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return label
    return None


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def number(text):
    """A slack in ps, or None where nothing is timed."""
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e9 else value


def parse(lines):
    session = {"ports": {}, "paths": {}, "clocks": {}, "worst": None, "tree": None, "spef": None}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("worst", "clock", "port", "path", "clock_tree_cells", "parasitics",
                                           "session"):
            continue
        try:
            if fields[0] == "worst":
                if fields[1] != "setup" or fields[3] != "hold" or len(fields) != 5:
                    raise ValueError
                session["worst"] = {"setup": float(fields[2]), "hold": float(fields[4])}
            elif fields[0] == "clock":
                if len(fields) != 3:
                    raise ValueError
                session["clocks"][fields[1]] = float(fields[2])
            elif fields[0] == "clock_tree_cells":
                session["tree"] = int(fields[1])
            elif fields[0] == "parasitics":
                if fields[1:3] != ["read", "from"]:
                    raise CannotRun(f"the session did not read the SPEF: '{line}'")
                session["spef"] = fields[3]
            elif fields[0] == "session":
                if fields[1:] != ["done"]:
                    raise ValueError
            elif fields[0] == "port":
                name, direction, status = fields[1:4]
                if direction not in ("input", "output"):
                    raise ValueError
                if status == "data" and len(fields) == 6:
                    session["ports"][name] = (direction, status, number(fields[4]), number(fields[5]))
                elif status == "constant" and len(fields) == 5 and fields[4] in ("0", "1"):
                    session["ports"][name] = (direction, status, None, None)
                elif status in ("clock", "open") and len(fields) == 4:
                    session["ports"][name] = (direction, status, None, None)
                else:
                    raise ValueError
            elif fields[0] == "path":
                bus, side = fields[1:3]
                if side not in SIDES:
                    raise ValueError
                if fields[3:] == ["none"]:
                    session["paths"][bus, side] = None
                elif len(fields) == 9:
                    slack, role, start, end, launch, capture = fields[3:]
                    session["paths"][bus, side] = {"slack": float(slack), "role": role, "start": start, "end": end,
                                                   "launch": launch, "capture": capture}
                else:
                    raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"cannot read '{line}'")
    if session["worst"] is None or session["tree"] is None or session["spef"] is None or not session["clocks"]:
        raise CannotRun("the session printed no worst slack, clock, clock tree count or parasitics line")
    if session["tree"] == 0:
        raise CannotRun("the database has no clock tree, so its clocks are ideal")
    return session


def run_session(options, corner, mode):
    spef = os.path.join(options.parasitics, f"{corner}.spef")
    environment = {**os.environ, "CHECK_ODB": options.odb, "CHECK_SPEF": spef, "CHECK_CORNER": corner,
                   "CHECK_MODE": mode}
    log = os.path.join(options.logs, f"{corner}_{mode.replace('/', '_')}.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "tests/port_slack.tcl"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{corner} {mode} timed out after {SESSION_SECONDS} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0 or "session done" not in lines:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise CannotRun(f"{corner} {mode} failed ({status}), see {log}: {' '.join(errors[-2:])}")
    return parse(lines)


def signoff_figures(folder, corner, mode):
    """Sign-off's clock periods, worst slacks, its slack at each output port and, for each input
    port, the worst slack of the endpoints whose worst path starts there, in ps."""
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    clocks = {}
    worst = {}
    outputs = {"setup": {}, "hold": {}}
    inputs = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1e3
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2]) * 1e3
            elif fields[0] == "slack":
                side = "setup" if fields[1] == "max" else "hold"
                found = outputs if fields[3] == "1" else inputs
                name = fields[5] if fields[3] == "1" else fields[6]
                found[side][name] = min(float(fields[4]) * 1e3, found[side].get(name, math.inf))
    if set(worst) != set(SIDES) or not outputs["setup"] or not clocks:
        raise CannotRun(f"{path} has no clock, worst or output slack lines")
    return clocks, worst, outputs, inputs


def cross_check(session, figures, corner, mode):
    """Differences from sign-off beyond the tolerance, and the largest difference seen."""
    clocks, worst, outputs, inputs = figures
    if clocks != session["clocks"]:
        return [f"{corner} {mode} sign-off timed other clocks ({clocks}, here {session['clocks']}), "
                f"so its reports are not of this mode's constraints"], 0.0
    faults = []
    largest = 0.0
    for side in SIDES:
        difference = abs(session["worst"][side] - worst[side])
        largest = max(largest, difference)
        if difference > TOLERANCE_PS:
            faults.append(f"{corner} {mode} worst {side} {session['worst'][side]:+.2f} ps, sign-off "
                          f"{worst[side]:+.2f} ps")
        for port, theirs in outputs[side].items():
            if port not in session["ports"]:
                faults.append(f"{corner} {mode} sign-off times output {port}, which the session does not list")
                continue
            ours = session["ports"][port][2 if side == "setup" else 3]
            if ours is None or abs(ours - theirs) > TOLERANCE_PS:
                faults.append(f"{corner} {mode} {port} {side} {ours} ps, sign-off {theirs:+.2f} ps")
            else:
                largest = max(largest, abs(ours - theirs))
        # An input's own worst path need not be the worst at its endpoint, so its slack can only be lower.
        for port, theirs in inputs[side].items():
            if port not in session["ports"] or session["ports"][port][:2] != ("input", "data"):
                continue
            ours = session["ports"][port][2 if side == "setup" else 3]
            if ours is None or ours > theirs + TOLERANCE_PS:
                faults.append(f"{corner} {mode} {port} {side} {ours} ps, above sign-off's {theirs:+.2f} ps "
                              f"at an endpoint reached from it")
    return faults, largest


def summarize(session, corner, mode):
    """{(interface, side): figure} with figure a path, 'constant', 'false path' or None; and the faults."""
    faults = []
    members = {label: [] for label, _ in INTERFACES}
    for port, (direction, status, _, _) in session["ports"].items():
        label = interface_of(port)
        if label is None:
            if status != "clock" or not re.fullmatch(CLOCKS, port):
                faults.append(f"{corner} {mode} port {port} belongs to no interface")
            continue
        members[label].append(port)
    table = {}
    untimed = {}
    for label, ports in members.items():
        if not ports:
            faults.append(f"{corner} {mode} interface {label} has no port in the database")
            continue
        data = [port for port in ports if session["ports"][port][1] == "data"]
        held = [port for port in ports if session["ports"][port][1] == "constant"]
        opened = [port for port in ports if session["ports"][port][1] == "open"]
        if opened:
            untimed[label, "open"] = opened
        for index, side in enumerate(SIDES):
            if not data and held:
                table[label, side] = "constant"
                continue
            unreached = [port for port in data if session["ports"][port][2 + index] is None]
            if unreached and not (side == "hold" and label in HOLD_FALSE):
                untimed[label, side] = unreached
            paths = [session["paths"].get((bus, side)) for bus in sorted({bus_of(port) for port in data})]
            paths = [path for path in paths if path is not None]
            if len(unreached) == len(data):
                # An interface whose ports are all open lands here too.
                if paths:
                    faults.append(f"{corner} {mode} {label} {side}: no pin slack, but a path of "
                                  f"{paths[0]['slack']} ps")
                if side == "hold" and label in HOLD_FALSE:
                    table[label, side] = "false path"
                else:
                    table[label, side] = None
                    faults.append(f"{corner} {mode} {label} is not timed for {side}")
                continue
            if not paths:
                faults.append(f"{corner} {mode} {label} {side}: pin slack without a path")
                table[label, side] = None
                continue
            worst = min(paths, key=lambda path: path["slack"])
            pin_worst = min(session["ports"][port][2 + index] for port in data if port not in unreached)
            if abs(pin_worst - worst["slack"]) > TOLERANCE_PS:
                faults.append(f"{corner} {mode} {label} {side}: pin slack {pin_worst} ps, the path's "
                              f"{worst['slack']} ps")
            table[label, side] = worst
    return table, untimed, faults


def cell(figure, direction):
    if figure is None:
        return "not timed"
    if isinstance(figure, str):
        return figure
    pin = figure["start"] if direction == "input" else figure["end"]
    return f"{figure['slack']:+9.1f} {pin}"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--parasitics", default="build/signoff/full7/parasitics")
    parser.add_argument("--signoff", default="build/signoff/full7/timing")
    parser.add_argument("--logs", default="build/checks/port_slack")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--cross-check", default=",".join(MODES),
                        help="modes whose sign-off reports were made with the present constraints")
    options = parser.parse_args()
    modes = options.modes.split(",")
    checked = options.cross_check.split(",") if options.cross_check else []
    if not os.path.isfile(options.odb):
        raise CannotRun(f"{options.odb} is missing")
    if not 1 <= options.jobs <= 4:
        raise CannotRun("run one to four sessions at a time")
    os.makedirs(options.logs, exist_ok=True)
    print(f"database {options.odb}, parasitics {options.parasitics}, cross-check {options.signoff}")

    keys = [(corner, mode) for mode in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {key: pool.submit(run_session, options, *key) for key in keys}
        failures = []
        sessions = {}
        for key, future in futures.items():
            try:
                sessions[key] = future.result()
            except CannotRun as error:
                failures.append(str(error))
    if failures:
        raise CannotRun("; ".join(failures))

    faults = []
    largest = 0.0
    tables = {}
    untimed = {}
    for corner, mode in keys:
        session = sessions[corner, mode]
        if mode in checked:
            check, difference = cross_check(session, signoff_figures(options.signoff, corner, mode), corner, mode)
            faults += check
            largest = max(largest, difference)
        tables[corner, mode], untimed[corner, mode], found = summarize(session, corner, mode)
        faults += found
        print(f"{corner} {mode}: worst setup {session['worst']['setup']:+.2f} ps, hold "
              f"{session['worst']['hold']:+.2f} ps over all endpoints")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        raise CannotRun(f"{len(faults)} faults in the sessions or against sign-off")
    compared = ", ".join(mode for mode in modes if mode in checked) or "no mode"
    skipped = ", ".join(mode for mode in modes if mode not in checked) or "none"
    print(f"sign-off's worst slacks and output-port slacks agree within {largest:.3f} ps in {compared}; "
          f"not compared: {skipped}")

    directions = {label: "output" if label in OUTPUTS else "input" for label, _ in INTERFACES}
    columns = [("SS", "setup"), ("FF", "setup"), ("SS", "hold"), ("FF", "hold")]
    print(f"{'interface':13} {'mode':8} " + " ".join(f"{side + ' ' + corner + ' ps':30}" for corner, side in columns))
    negative = []
    for label, _ in INTERFACES:
        for mode in modes:
            figures = [tables[corner, mode].get((label, side)) for corner, side in columns]
            print(f"{label:13} {mode:8} " + " ".join(f"{cell(figure, directions[label]):30}" for figure in figures))
            for (corner, side), figure in zip(columns, figures):
                if isinstance(figure, dict) and figure["slack"] < 0:
                    negative.append(f"{label} {mode} {side} {corner} {figure['slack']:+.1f} ps")
    print("ports left open or with no timed path, and the sessions where they are:")
    notes = {}
    for key, found in untimed.items():
        for (label, side), ports in found.items():
            notes.setdefault((label, side, " ".join(ports)), []).append(" ".join(key))
    for (label, side, ports), where in notes.items():
        kind = "open" if side == "open" else f"no {side} path"
        print(f"  {label}, {kind}: {ports} ({len(where)} of {len(keys)} sessions)")
    for miss in negative:
        print(f"  {miss}")
    counted = f"{len(modes)} mode{'s' if len(modes) > 1 else ''}"
    return not negative, (f"{len(negative)} negative port slacks" if negative else
                          f"every interface timed and met in {counted} at SS and FF")


if __name__ == "__main__":
    run("port slack", main)
