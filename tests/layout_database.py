"""Database access, netlist tracing and verdicts shared by the layout checks.

Run as a script, it extracts a routed database's parasitics for the timing checks:
tests/layout_database.py DATABASE SPEF
"""

import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"first_stage|meta")


class CannotRun(Exception):
    pass


def reopen_in_openroad():
    """Run the calling script again under OpenROAD's Python, which has odb."""
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "2",
                               sys.argv[0], *sys.argv[1:]])


def open_block(path):
    import odb
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise CannotRun(f"{path} holds no design")
    return block


def run(name, main):
    """Print main's one verdict line and exit 0 on a pass, 1 on a miss and 2 when the check can't run."""
    try:
        passed, summary = main()
    except CannotRun as error:
        print(f"FAIL {name}: cannot run: {error}")
        code = 2
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL {name}: cannot run: {error!r}")
        code = 2
    else:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
        code = 0 if passed else 1
    sys.stdout.flush()
    # OpenROAD's Python may turn an exit code into 0, so we leave at once.
    os._exit(code)


def master(inst):
    return inst.getMaster().getName()


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(net):
    """The clock port behind a clock net, through buffers, inverters and clock gates.

    An odd number of inversions on the way gives a domain of its own, named PORT_inverted.
    """
    inverted = False
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() + ("_inverted" if inverted else "")
        source = driver(net)
        if source is None:
            raise CannotRun(f"clock net {net.getName()} has no driver")
        inst = source.getInst()
        name = master(inst)
        if CLOCK_GATE.match(name):
            pin = "CLK"
        elif BUFFER.match(name):
            pin = "A"
        elif INVERTER.match(name):
            pin = "A"
            inverted = not inverted
        else:
            raise CannotRun(f"clock net {net.getName()} is driven by {inst.getName()} ({name})")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise CannotRun(f"{inst.getName()}/{pin} is open on a clock path")
        net = iterm.getNet()
    raise CannotRun(f"clock path of {net.getName()} is too deep")


first_seen = {}


def openroad_session(script, environment, log):
    """Run one OpenROAD session on two threads and return its output lines."""
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    database = environment["CHECK_ODB"]
    written = first_seen.setdefault(database, os.path.getmtime(database))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0 or "session done" not in lines:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise CannotRun(f"{script} failed ({status}), see {log}: {' '.join(errors[-2:])}")
    # The flow may write the database again while a check of several sessions runs.
    if os.path.getmtime(database) != written:
        raise CannotRun(f"{database} was written again while the check ran")
    return lines


def parasitics(database, spef, log):
    """Extract a routed database once into spef, and return its name, or "" before routing.

    An empty spef stands for a database without routing, whose parasitics each session estimates.
    """
    if not spef:
        return ""
    if not (os.path.isfile(spef) and os.path.getmtime(spef) > os.path.getmtime(database)):
        lines = openroad_session("tests/timing_session.tcl",
                                 {"CHECK_ODB": database, "CHECK_WRITE_SPEF": spef, "CHECK_CORNER": "SS"}, log)
        if "parasitics extracted" not in lines:
            open(spef, "w").close()
    return spef if os.path.getsize(spef) else ""


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"{sys.argv[1]} is missing")
    try:
        found = parasitics(sys.argv[1], sys.argv[2], os.path.splitext(sys.argv[2])[0] + ".log")
    except CannotRun as error:
        sys.exit(f"cannot extract: {error}")
    print(f"parasitics of {sys.argv[1]}: {found or 'none, the database is not routed'}")
