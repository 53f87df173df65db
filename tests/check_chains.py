#!/usr/bin/env python3
"""Scan chains as wired in a layout database, against their balance, lockup and definition rules.

Usage: tests/check_chains.py DATABASE [--definition build/flow/scan_chains.json] [--chains 16] [--spread 2]

Each chain is traced from its scan_in port through buffers to a scan input (SI of a scan flop,
D of a lockup latch), from that cell's output to the next, and so on to a scan_out port.
"""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_database import (BUFFER, FIRST_STAGE, FLOP, LATCH, SCAN_FLOP, CannotRun, clock_domain,  # noqa: E402
                             master, open_block, output_net, reopen_in_openroad, run)

reopen_in_openroad()

# The specification's targets
CHAINS = 16
SPREAD = 2


def scan_loads(net):
    """Scan inputs that a net reaches through buffers, each with the buffers on its way."""
    loads = []
    nets = [(net, 0)]
    while nets:
        net, depth = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            name = master(inst)
            if SCAN_FLOP.match(name) and pin == "SI":
                loads.append((inst, depth))
            elif LATCH.match(name) and pin == "D":
                loads.append((inst, depth))
            elif BUFFER.match(name):
                following = output_net(inst)
                if following is not None:
                    nets.append((following, depth + 1))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                loads.append((bterm, depth))
    return loads


def trace(block, index):
    """The cells of one chain in shift order, the buffers on it, and its scan_out port."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        raise CannotRun(f"scan_in[{index}] is missing or open")
    net = port.getNet()
    cells = []
    seen = set()
    buffers = 0
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            names = [load.getName() for load, _ in loads]
            return cells, buffers, None, f"net {net.getName()} reaches {len(loads)} scan inputs {names[:3]}"
        load, depth = loads[0]
        buffers += depth
        if not hasattr(load, "getMaster"):
            return cells, buffers, load.getName(), None
        if load.getName() in seen:
            return cells, buffers, None, f"loops back to {load.getName()}"
        seen.add(load.getName())
        cells.append(load)
        net = output_net(load)
        if net is None:
            return cells, buffers, None, f"{load.getName()} drives no net"


def domain_of(inst, domains):
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        raise CannotRun(f"{inst.getName()} has no clock net")
    net = clock.getNet().getName()
    if net not in domains:
        domains[net] = clock_domain(clock.getNet())
    return domains[net]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("--definition", default="build/flow/scan_chains.json")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--spread", type=int, default=SPREAD)
    options = parser.parse_args()
    block = open_block(options.database)
    if not os.path.isfile(options.definition):
        raise CannotRun(f"{options.definition} is missing")
    with open(options.definition) as handle:
        try:
            definition = {chain["index"]: chain for chain in json.load(handle)["chains"]}
        except (ValueError, KeyError, TypeError) as error:
            raise CannotRun(f"cannot read {options.definition}: {error}")

    faults = []
    domains = {}
    lengths = []
    on_chains = set()
    lockup_total = 0
    print(f"database {options.database}, definition {options.definition}")
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'buffers':>7}  domains in shift order")
    for index in range(options.chains):
        cells, buffers, end, broken = trace(block, index)
        flops = [cell for cell in cells if FLOP.match(master(cell))]
        lockups = [cell for cell in cells if LATCH.match(master(cell))]
        lengths.append(len(flops))
        lockup_total += len(lockups)
        on_chains.update(cell.getName() for cell in flops)

        # Domains and lockups
        order = []
        pending = []
        previous = None
        for cell in cells:
            if LATCH.match(master(cell)):
                pending.append(cell)
                continue
            domain = domain_of(cell, domains)
            if not order or order[-1] != domain:
                order.append(domain)
            if previous is None:
                if pending:
                    faults.append(f"chain {index} starts with a lockup {pending[0].getName()}")
            else:
                launching = domain_of(previous, domains)
                if domain == launching and pending:
                    faults.append(f"chain {index} has a lockup {pending[0].getName()} inside {domain}")
                elif domain != launching and len(pending) != 1:
                    faults.append(f"chain {index} crosses {launching} to {domain} at {cell.getName()} "
                                  f"through {len(pending)} lockups")
                elif domain != launching and domain_of(pending[0], domains) != launching:
                    faults.append(f"chain {index} lockup {pending[0].getName()} is clocked by "
                                  f"{domain_of(pending[0], domains)}, not the launching {launching}")
            pending = []
            previous = cell
        if pending:
            faults.append(f"chain {index} ends with a lockup {pending[0].getName()}")
        print(f"{index:5} {len(flops):6} {len(lockups):7} {buffers:7}  {' '.join(order)}")

        # Ends
        if broken:
            faults.append(f"chain {index} breaks after {len(cells)} cells: {broken}")
        elif end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end}")
        if flops and FIRST_STAGE.search(flops[-1].getName()):
            faults.append(f"chain {index} ends on the synchronizer stage {flops[-1].getName()}")

        # Definition
        written = definition.get(index)
        if written is None:
            faults.append(f"chain {index} is not in the definition")
            continue
        expected = [(cell["instance"], cell["kind"], cell["clock"]) for cell in written["cells"]]
        found = [(cell.getName(), "lockup" if LATCH.match(master(cell)) else "flop", domain_of(cell, domains))
                 for cell in cells]
        if written["scan_in"] != f"scan_in[{index}]" or written["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} has ports {written['scan_in']} and {written['scan_out']} in the definition")
        if written["length"] != len(flops):
            faults.append(f"chain {index} has {len(flops)} flops, the definition {written['length']}")
        if expected != found:
            first = next((position for position, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]),
                         min(len(expected), len(found)))
            faults.append(f"chain {index} differs from the definition at cell {first}: "
                          f"{expected[first] if first < len(expected) else 'end'} against "
                          f"{found[first] if first < len(found) else 'end'}")
    extra = sorted(set(definition) - set(range(options.chains)))
    if extra:
        faults.append(f"the definition has chains {extra} beyond {options.chains}")

    # Every scan flop on a chain
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(master(inst))]
    plain_flops = collections.Counter(master(inst) for inst in block.getInsts()
                                      if FLOP.match(master(inst)) and not SCAN_FLOP.match(master(inst)))
    missed = [inst.getName() for inst in scan_flops if inst.getName() not in on_chains]
    if missed:
        faults.append(f"{len(missed)} scan flops are on no chain, {missed[:3]}")
    first_stages = sorted(inst.getName() for inst in scan_flops if FIRST_STAGE.search(inst.getName()))

    spread = max(lengths) - min(lengths)
    print(f"{sum(lengths)} flops on chains of {min(lengths)} to {max(lengths)}, {lockup_total} lockups; "
          f"{len(scan_flops)} scan flops in the design; not scanned: "
          + (", ".join(f"{count} {name}" for name, count in sorted(plain_flops.items())) or "none"))
    print(f"{len(first_stages)} synchronizer first stages among the scan flops, {first_stages[:2]}")
    if spread > options.spread:
        faults.append(f"chain lengths differ by {spread} flops")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    return not faults, (f"{len(faults)} faults" if faults else
                        f"{options.chains} chains of {min(lengths)} to {max(lengths)} flops, {lockup_total} lockups "
                        f"where the domain changes, as defined")


if __name__ == "__main__":
    run("chains", main)
