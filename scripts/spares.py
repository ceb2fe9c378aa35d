#!/usr/bin/env python3
"""Function cells, used spares, free spares and ties of spares of a level, from its final DEF and,
if given, its final netlist, which must agree on the state of every spare."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import OUTPUT_PINS, read_netlist  # noqa: E402

PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap)")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
ANTENNA = re.compile(r"sg13g2_antenna")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"spares: FAIL {message}")


# STATE OF THE SPARES
# A spare is taken by a change when it drives a net with a load: it is then a function cell. A
# spare without outputs (a diode) is taken when a cell other than a tie drives its net. A tie
# belongs to the spares when every load of it is a free spare; a tie that also drives a used spare
# or any other cell is a function cell.
def states(cells, pins, nets):
    result = {}
    for name, master in cells.items():
        if not name.startswith("spare_") or TIE.match(master):
            continue
        if not ANTENNA.match(master):
            outputs = [net for pin, named in pins[name].items() if pin in OUTPUT_PINS for net in named]
            others = [(inst, pin) for net in outputs for inst, pin in nets.get(net, []) if inst != name]
            result[name] = "used" if others else "free"
        else:
            drivers = [(inst, pin) for net in (n for named in pins[name].values() for n in named)
                       for inst, pin in nets.get(net, [])
                       if inst != name and (inst is None or pin in OUTPUT_PINS)]
            tied = drivers and all(inst is not None and TIE.match(cells[inst]) for inst, _ in drivers)
            result[name] = "free" if tied or not drivers else "used"
    for name, master in cells.items():
        if not TIE.match(master):
            continue
        loads = [inst for pin, named in pins[name].items() if pin in OUTPUT_PINS
                 for net in named for inst, _ in nets.get(net, []) if inst != name]
        if loads and all(inst is not None and result.get(inst) == "free" for inst in loads):
            result[name] = "tie"
        elif name.startswith("spare_"):
            result[name] = "used"
    return result


def counts(cells, state):
    function = sum(1 for name, master in cells.items()
                   if master.startswith("sg13g2_") and not PHYSICAL.match(master) and state.get(name) not in ("free", "tie"))
    tally = collections.Counter(state.values())
    return function, tally["used"], tally["free"], tally["tie"]


# READERS
def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    cells, pins, nets = {}, {}, collections.defaultdict(list)
    section, declared, net, header = None, {}, None, False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section, declared[words[0]] = words[0], int(words[1])
            continue
        if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
            continue
        if section == "COMPONENTS" and line.lstrip().startswith("-"):
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            cells[name], pins[name] = match.group(2), collections.defaultdict(list)
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net, header = words[1].replace("\\", ""), True
                nets[net]
                text = line.lstrip()[2 + len(words[1]):]
            elif header:
                text = line
            else:
                continue
            cut = min([i for i in (text.find("+"), text.find(";")) if i >= 0], default=len(text))
            for inst, pin in CONNECTION.findall(text[:cut]):
                inst = None if inst == "PIN" else inst.replace("\\", "")
                if inst is not None and inst not in cells:
                    fail(f"{path}:{number}: net {net} names {inst}, which is not a component")
                nets[net].append((inst, pin))
                if inst is not None:
                    pins[inst][pin].append(net)
            if cut < len(text):
                header = False
    if len(cells) != declared.get("COMPONENTS") or len(nets) != declared.get("NETS"):
        fail(f"{path}: {len(cells)} components and {len(nets)} nets read, "
             f"{declared.get('COMPONENTS')} and {declared.get('NETS')} declared")
    return cells, pins, nets


def netlist_nets(pins, driver, loads):
    nets = collections.defaultdict(list)
    for name, named in pins.items():
        for pin, wires in named.items():
            for wire in wires:
                nets[wire].append((name, pin))
    for wire in driver:
        if driver[wire] is None:
            nets[wire].append((None, "input"))
    for wire, items in loads.items():
        nets[wire].extend((None, "output") for inst, _ in items if inst is None)
    return nets


def read_verilog(path):
    cells, pins, driver, loads = read_netlist(path)
    return cells, pins, netlist_nets(pins, driver, loads)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("netlist", nargs="?")
    args = parser.parse_args()

    cells, pins, nets = read_def(args.def_file)
    state = states(cells, pins, nets)
    function, used, free, ties = counts(cells, state)
    print(f"spares: {args.level} DEF: {function} function cells ({used} of them spares in use), "
          f"{free} free spares, {ties} ties of spares")
    if args.netlist:
        net_cells, net_pins, net_nets = read_verilog(args.netlist)
        net_state = states(net_cells, net_pins, net_nets)
        # The netlist leaves out diodes, as cells without function
        missing = sorted(name for name in state if name not in net_cells and not ANTENNA.match(cells[name]))
        if missing:
            fail(f"{args.level}: {len(missing)} spares of the DEF are not in the netlist, {missing[0]} first")
        differ = sorted(name for name in set(state) | set(net_state)
                        if (name in net_cells or not ANTENNA.match(cells.get(name, "")))
                        and state.get(name, "function") != net_state.get(name, "function"))
        for name in differ[:10]:
            print(f"spares: {name}: {state.get(name, 'function')} in the DEF, "
                  f"{net_state.get(name, 'function')} in the netlist")
        if differ:
            fail(f"{args.level}: the DEF and the netlist disagree on {len(differ)} spares")
        print(f"spares: {args.level} netlist: the same state for every spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
