#!/usr/bin/env python3
"""Lists the nets whose wiring differs between a released DEF and the DEF of a change made on it.

usage: rerouted.py START.def CHANGED.def TOUCHED.txt OUT.txt

TOUCHED.txt is the change's own record, with a line 'net NAME' for each net that an edit touched.
Every other net whose wires or vias moved is listed as moved by the router, with its use (signal,
clock). Special nets (supply) are compared too. The summary also says whether the metal fill
(the FILLS section) differs, which sign-off's nets_rerouted counts as one more.
"""
import re
import sys


def net_wiring(path):
    """Routing statements of each net of the NETS and SPECIALNETS sections, by name."""
    text = open(path).read()
    wiring = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"rerouted: no {section} section in {path}")
        for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
            name = entry.split()[0]
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            routes = re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER)|\bNEW)\s+([^+;]*?)(?=\s+NEW\b|\s*\+|\s*;)", entry, re.S)
            shapes = sorted(" ".join(route.split()) for route in routes)
            wiring[(section, name)] = (use.group(1) if use else "SIGNAL", shapes)
    return wiring


def fill_shapes(path):
    """The FILLS section's shapes, in order, or None without one."""
    match = re.search(r"^FILLS\s+(\d+)\s*;(.*?)^END FILLS", open(path).read(), re.M | re.S)
    return None if not match else " ".join(match.group(2).split())


def main(argv):
    if len(argv) != 5:
        raise SystemExit(__doc__)
    start, changed = net_wiring(argv[1]), net_wiring(argv[2])
    touched = set()
    for line in open(argv[3]):
        words = line.split()
        if len(words) == 2 and words[0] == "net":
            touched.add(words[1])
    moved = []
    for key in sorted(set(start) | set(changed)):
        section, name = key
        before = start.get(key, ("SIGNAL", []))
        after = changed.get(key, ("SIGNAL", []))
        if before[1] == after[1]:
            continue
        if section == "NETS" and name in touched:
            continue
        use = (after[0] if key in changed else before[0]).lower()
        moved.append(f"{section.lower()} {name} {use} {len(before[1])} -> {len(after[1])} segments")
    with open(argv[4], "w") as out:
        for line in moved:
            out.write(line + "\n")
    clocks = sum(1 for line in moved if " clock " in line)
    supplies = sum(1 for line in moved if line.startswith("specialnets"))
    before, after = fill_shapes(argv[1]), fill_shapes(argv[2])
    fill = "no fill" if before is None and after is None else "fill unchanged" if before == after else "fill redrawn"
    print(f"rerouted: {len(touched)} nets touched by the change; {len(moved)} other nets moved "
          f"({clocks} clock, {supplies} supply); {fill}; list in {argv[4]}")


if __name__ == "__main__":
    main(sys.argv)
