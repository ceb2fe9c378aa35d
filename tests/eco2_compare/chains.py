#!/usr/bin/env python3
"""Traces the scan chains of site-48's routed netlist and of the ECO's, and finds the flops that
the ECO put into each chain. The last line holds the bench's plusargs.

usage: chains.py OLD.v NEW.v
"""
import re
import sys

CHAINS = 4
# Cells that pass a chain on, as the scan flush's trace takes them
PASSES = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    raise SystemExit(f"chains: FAIL {message}")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    cells = {}
    loads = {}
    for master, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"{path}: no cells read")
    return cells, loads


def next_stop(cells, loads, net, chain):
    """The next scan flop or the chain's out gate after a net, through cells that pass it on."""
    found = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SCD":
                found.append(("flop", name, inversions))
            elif name == f"scan_out_gate_{chain}" and pin == "A":
                found.append(("end", name, inversions))
            elif PASSES.match(master) and pin == "A":
                step = 1 if master.startswith("sg13g2_inv_") else 0
                for output in ("X", "Y"):
                    if output in connections:
                        front.append((connections[output], inversions + step))
    if len(found) != 1:
        fail(f"chain {chain}: {len(found)} scan inputs or ends after net {net}: {found}")
    kind, name, inversions = found[0]
    if inversions % 2:
        fail(f"chain {chain} inverts before {name}")
    return kind, name


def trace(path):
    cells, loads = read_netlist(path)
    chains = []
    for chain in range(CHAINS):
        gate = cells.get(f"scan_in_gate_{chain}")
        if gate is None or "X" not in gate[1]:
            fail(f"{path}: no scan_in_gate_{chain}")
        net = gate[1]["X"]
        flops = []
        while True:
            kind, name = next_stop(cells, loads, net, chain)
            if kind == "end":
                break
            if name in flops:
                fail(f"{path}: chain {chain} loops at {name}")
            flops.append(name)
            net = cells[name][1].get("Q")
            if not net:
                fail(f"{path}: chain {chain} ends at {name}, whose Q is open")
        chains.append(flops)
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: chains.py OLD.v NEW.v")
    old_chains = trace(sys.argv[1])
    new_chains = trace(sys.argv[2])
    plusargs = []

    # Positions count from the chain's end, which scan_out shows first. Taking the added flops
    # out of the ECO's chain must leave site-48's chain in its order.
    for chain, (old, new) in enumerate(zip(old_chains, new_chains)):
        known = set(old)
        added = [position for position, name in enumerate(reversed(new)) if name not in known]
        kept = [name for name in new if name in known]
        if kept != old:
            fail(f"chain {chain}: the ECO's chain, without its added flops, is not site-48's")
        names = [list(reversed(new))[position] for position in added]
        print(f"chains: chain {chain}: {len(old)} flops in site-48, {len(new)} in the ECO; added "
              + (", ".join(f"{name} at {position}" for name, position in zip(names, added)) or "none"))
        plusargs.append(f"+chain_{chain}_length={len(new)}")
        plusargs.append(f"+chain_{chain}_added={len(added)}")
        plusargs += [f"+chain_{chain}_added_{index}={position}" for index, position in enumerate(added)]
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
