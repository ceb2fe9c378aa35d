#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import PASS, Design, read_netlist, unit_of  # noqa: E402
from spares import ANTENNA, PHYSICAL, TIE, read_def as read_def_nets, states  # noqa: E402

GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clk_core_|hclk_)")
HOLD = re.compile(r"hold\d+$")
PORT = re.compile(r"(input|output)\d+$")
REBUILT = re.compile(r"remap\d+$")
REPAIR = re.compile(r"(rebuffer|split|clone)\d+$")
FANOUT = re.compile(r"(fanout|load_slew|max_cap|wire|max_length)\d+$")
SCAN = re.compile(r"scan_(in|out)_")

# Order of the kinds in the tables; the last two are not function cells
KINDS = [
    "synthesized logic",
    "logic rebuilt by timing repair",
    "clock gates",
    "clock tree",
    "fanout and slew buffers",
    "timing repair buffers",
    "hold buffers",
    "port buffers",
    "scan port cells",
    "spares in use",
    "ties",
    "antenna diodes",
]
NOT_FUNCTION = ["spares", "ties of spares"]
SYNTH_KINDS = ["synthesized logic", "synthesis buffers", "clock gates", "ties"]


def fail(message):
    sys.exit(f"cell_table: {message}")


# CLASSIFICATION
# A spare that drives a net with a load is in use and counts as a function cell; a tie counts with
# the spares when every load of it is a free spare.
def classify_final(design, placed):
    components, pins, nets = read_def_nets(placed)
    state = states(components, pins, nets)
    kinds, macros = {}, 0
    for name, cell in components.items():
        if PHYSICAL.match(cell):
            continue
        if not cell.startswith("sg13g2_"):
            macros += 1
            continue
        if state.get(name) == "free":
            kinds[name] = "spares"
            continue
        if state.get(name) == "tie":
            kinds[name] = "ties of spares"
            continue
        if name.startswith("spare_"):
            kinds[name] = "spares in use"
            continue
        if ANTENNA.match(cell):
            kinds[name] = "antenna diodes"
            continue
        if name not in design.cells:
            fail(f"{name} ({cell}) is placed but not in the netlist")
        if TIE.match(cell):
            kind = "ties"
        elif GATE.match(cell):
            kind = "clock gates"
        elif name in design.clock_buffers or CLOCK_NAME.match(name):
            kind = "clock tree"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif PORT.match(name):
            kind = "port buffers"
        elif REBUILT.match(name):
            kind = "logic rebuilt by timing repair"
        elif REPAIR.match(name):
            kind = "timing repair buffers"
        elif FANOUT.match(name):
            kind = "fanout and slew buffers"
        elif SCAN.match(name):
            kind = "scan port cells"
        else:
            kind = "synthesized logic"
        kinds[name] = kind
    missing = set(design.cells) - set(components)
    if missing:
        fail(f"{len(missing)} netlist instances are not placed, {sorted(missing)[0]} first")
    return kinds, macros


def classify_synth(design):
    kinds = {}
    for name, cell in design.cells.items():
        if not cell.startswith("sg13g2_"):
            continue
        if TIE.match(cell):
            kinds[name] = "ties"
        elif GATE.match(cell):
            kinds[name] = "clock gates"
        elif re.match(r"sg13g2_buf_", cell):
            kinds[name] = "synthesis buffers"
        else:
            kinds[name] = "synthesized logic"
    return kinds


# UNITS
def units_of(design, kinds, level_units):
    units = {}
    for name in kinds:
        if name not in design.cells:
            units[name] = "(physical)"
            continue
        if "." in name:
            unit = unit_of(name)
        elif name.startswith("spare_"):
            unit = "(spares in use)" if kinds[name] == "spares in use" else "(spares)"
        else:
            unit = design.reach(name, True)
            if unit in (None, PASS):
                unit = design.reach(name, False) or unit
            if unit == PASS or unit is None:
                unit = "(ports and macros)"
        units[name] = unit if unit in level_units or unit.startswith("(") else "(ports and macros)"
    return units


def load(netlist, placed=None):
    cells, pins, driver, loads = read_netlist(netlist)
    blocks = {cell for cell in cells.values() if not cell.startswith("sg13g2_")}
    design = Design(cells, pins, driver, loads, blocks)
    if placed:
        kinds, macros = classify_final(design, placed)
    else:
        kinds, macros = classify_synth(design), sum(1 for cell in cells.values() if cell in blocks)
    level_units = {unit_of(name) for name in cells if "." in name}
    return kinds, units_of(design, kinds, level_units), macros


# TABLES
def rst_table(headers, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def function_count(kinds):
    return sum(1 for kind in kinds.values() if kind not in NOT_FUNCTION)


def delta(new, old):
    return f"{new - old:+d}" if new != old else "0"


def main():
    parser = argparse.ArgumentParser(description="Cells of two runs of one level, by kind and by unit")
    parser.add_argument("--old", nargs=4, metavar=("NAME", "SYNTH_V", "FINAL_V", "FINAL_DEF"), required=True)
    parser.add_argument("--new", nargs=4, metavar=("NAME", "SYNTH_V", "FINAL_V", "FINAL_DEF"), required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    runs = []
    for name, synth, final, placed in (arguments.old, arguments.new):
        synth_kinds, synth_units, _ = load(synth)
        final_kinds, final_units, macros = load(final, placed)
        runs.append((name, synth_kinds, synth_units, final_kinds, final_units, macros))
    (old, old_sk, old_su, old_fk, old_fu, old_macros), (new, new_sk, new_su, new_fk, new_fu, new_macros) = runs

    print(arguments.title)
    print("-" * len(arguments.title))
    print()
    counts = [collections.Counter(kinds.values()) for kinds in (old_sk, new_sk, old_fk, new_fk)]
    rows = []
    for kind in SYNTH_KINDS:
        rows.append([f"synthesis: {kind}", counts[0][kind], counts[1][kind], delta(counts[1][kind], counts[0][kind])])
    rows.append(["synthesis: all", len(old_sk), len(new_sk), delta(len(new_sk), len(old_sk))])
    for kind in KINDS:
        rows.append([f"placed: {kind}", counts[2][kind], counts[3][kind], delta(counts[3][kind], counts[2][kind])])
    old_function, new_function = function_count(old_fk), function_count(new_fk)
    rows.append(["placed: function cells", old_function, new_function, delta(new_function, old_function)])
    for kind in NOT_FUNCTION:
        rows.append([f"placed, not counted: {kind}", counts[2][kind], counts[3][kind],
                     delta(counts[3][kind], counts[2][kind])])
    rows.append(["macros", old_macros, new_macros, delta(new_macros, old_macros)])
    print(rst_table(["cells by kind", old, new, "change"], rows))
    print()

    # By unit: synthesized and placed function cells, and the kinds that grew most in the unit
    units = sorted(set(old_su.values()) | set(new_su.values()) | set(old_fu.values()) | set(new_fu.values()))
    rows = []
    for unit in units:
        if unit in ("(spares)", "(physical)"):
            continue
        synth = [sum(1 for name, u in su.items() if u == unit) for su in (old_su, new_su)]
        placed = [collections.Counter(fk[name] for name, u in fu.items() if u == unit and fk[name] not in NOT_FUNCTION)
                  for fk, fu in ((old_fk, old_fu), (new_fk, new_fu))]
        totals = [sum(counter.values()) for counter in placed]
        growth = sorted(((placed[1][kind] - placed[0][kind], kind) for kind in KINDS), reverse=True)
        grew = ", ".join(f"{kind} {change:+d}" for change, kind in growth[:3] if change >= 20) or "-"
        rows.append([unit, synth[0], synth[1], totals[0], totals[1], delta(totals[1], totals[0]), grew])
    rows.sort(key=lambda row: -(row[4] - row[3]))
    print(rst_table(["unit", f"synth {old}", f"synth {new}", f"placed {old}", f"placed {new}", "change",
                     "grew most"], rows))
    print()


if __name__ == "__main__":
    main()
