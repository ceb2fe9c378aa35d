#!/usr/bin/env python3
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE = re.compile(r"sg13g2_s?lgcp")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
REPAIR = re.compile(r"(rebuffer|fanout|hold|input|output|load_slew|max_cap)\d+$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
PASS = "between ports and hard blocks"
TOLERANCE = 0.005
SLOW = 0.01  # data toggles in fewer than 1 of 100 clock cycles


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# INPUTS
def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header of the per-instance table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (1e3 * float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: cannot parse '{line}'")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path}: no instances")
    return power


# The file ends in the Tcl that applies the values; every line that sets one must parse
def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = {name: float(report["figures"][name]) for name in FIGURES}
        notes = report["checks"]["power"]["notes"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check or figure {error}")
    blocks = {}
    for note in notes:
        match = BLOCK_NOTE.search(note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return figures, blocks


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    cells, pins, driver, loads = {}, {}, {}, collections.defaultdict(list)
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip().removeprefix("endmodule").strip()
        if not statement or statement.startswith(("module ", "wire ")):
            continue
        port = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", statement)
        if port:
            direction, first, last, name = port.groups()
            bits = [name] if first is None else [f"{name}[{bit}]" for bit in
                                                 range(min(int(first), int(last)), max(int(first), int(last)) + 1)]
            for net in bits:
                if direction == "input":
                    driver[net] = None
                else:
                    loads[net].append((None, None))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance or CONNECTION.sub("", instance.group(3)).replace(",", "").strip():
            fail(f"{path}: cannot parse statement {number + 1} '{statement[:80]}'")
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        cells[name], pins[name] = cell, {}
        for pin, expression in CONNECTION.findall(body):
            nets = [net.strip().lstrip("\\") for net in expression.strip("{}").split(",")]
            pins[name][pin] = [net for net in nets if net and "'" not in net]
            for net in pins[name][pin]:
                if pin in OUTPUT_PINS and cell.startswith("sg13g2_"):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no instances")
    return cells, pins, driver, loads


# NETLIST
class Design:
    def __init__(self, cells, pins, driver, loads, blocks):
        self.cells, self.pins, self.driver, self.loads = cells, pins, driver, loads
        self.clock_buffers, self.trunk, self.sources = set(), set(), {}
        for name in cells:
            for pin, nets in pins[name].items():
                if self.is_clock_pin(name, pin):
                    for net in nets:
                        tree = self.mark_clock(net)
                        if cells[name] in blocks:
                            self.trunk.update(tree)

    def kind(self, name):
        cell = self.cells[name]
        if not cell.startswith("sg13g2_"):
            return "macro"
        if GATE.match(cell):
            return "gate"
        if SEQUENTIAL.match(cell):
            return "sequential"
        return "combinational"

    def is_clock_pin(self, name, pin):
        kind = self.kind(name)
        if kind == "macro":
            return "clk" in pin.lower()
        return pin == "CLK" or kind == "sequential" and pin in ("GATE", "GATE_N")

    def is_buffer(self, name):
        return set(self.pins[name]) in ({"A", "X"}, {"A", "Y"})

    def outputs(self, name):
        return [net for pin, nets in self.pins[name].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS for net in nets]

    # Buffers between a clock pin and its port or clock gate make the tree
    def mark_clock(self, net):
        name, tree = self.driver.get(net), []
        while name and self.is_buffer(name):
            tree.append(name)
            name = self.driver.get(self.pins[name]["A"][0])
        self.clock_buffers.update(tree)
        return tree

    def clock_source(self, net):
        if net not in self.sources:
            name = self.driver.get(net, "undriven")
            if name is None:
                self.sources[net] = net
            elif name in self.clock_buffers:
                self.sources[net] = self.clock_source(self.pins[name]["A"][0])
            elif name in self.cells and self.kind(name) == "gate":
                self.sources[net] = gate_of(name)
            else:
                self.sources[net] = name
        return self.sources[net]

    def tree(self, name):
        if name in self.clock_buffers:
            return self.clock_source(self.pins[name]["A"][0])
        clock = [nets for pin, nets in self.pins[name].items() if self.is_clock_pin(name, pin)]
        return self.clock_source(clock[0][0]) if clock and clock[0] else "unclocked"

    # Unit that most registers and macros reached through logic belong to, the first reached on a tie.
    # Ports and hard blocks have no unit of this level.
    def reach(self, name, forward):
        seen, found, boundary = {name}, {}, False
        queue = collections.deque(self.outputs(name) if forward else self.inputs(name))
        while queue:
            net = queue.popleft()
            for other, _ in self.loads.get(net, []) if forward else [(self.driver.get(net), None)]:
                if other in seen:
                    continue
                seen.add(other)
                if other is None or "." not in other and self.kind(other) != "combinational":
                    boundary = True
                elif self.kind(other) == "combinational" and other not in self.clock_buffers:
                    queue.extend(self.outputs(other) if forward else self.inputs(other))
                elif "." in other:
                    found[unit_of(other)] = found.get(unit_of(other), 0) + 1
        return max(found, key=found.get) if found else PASS if boundary else None


def unit_of(name):
    return name.split(".")[0]


def gate_of(name):
    return name.removesuffix(".u_cell")


def register_of(name, in_use=()):
    if name.startswith("spare_") and name not in in_use:
        return "spare flops"
    return re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)


# A spare that drives a net with a load is in use, and goes with the logic it serves
def spares_in_use(design):
    from spares import netlist_nets, states
    state = states(design.cells, design.pins, netlist_nets(design.pins, design.driver, design.loads))
    return {name for name, value in state.items() if value == "used"}


def mw(value, places=3):
    return f"{round(value, places) + 0.0:.{places}f}"


# ATTRIBUTION
# units: every cell to a unit of the level, items: the same with trees, repair buffers and macros apart
def attribute(design, power, blocks):
    missing = set(design.cells) - set(power)
    if missing:
        fail(f"{len(missing)} netlist instances are not in the power table, {sorted(missing)[0]} first")
    units, items = {}, {}
    in_use = spares_in_use(design)
    for name, (cell, *_) in power.items():
        if name not in design.cells:
            if not PHYSICAL.match(cell):
                fail(f"{name} ({cell}) is in the power table but not in the netlist")
            units[name] = items[name] = "physical cells (fill, decap, antenna)"
            continue
        kind = design.kind(name)
        if cell in blocks:
            units[name] = items[name] = name
        elif name in design.clock_buffers or kind == "gate":
            tree = design.tree(name) if kind != "gate" else gate_of(name)
            units[name] = unit_of(tree) if "." in tree else f"{tree} tree"
            items[name] = f"{tree} tree to the hard blocks" if name in design.trunk else f"{tree} tree"
        elif name.startswith("spare_") and name not in in_use:
            units[name] = items[name] = "spare cells"
        elif "." in name:
            units[name] = unit_of(name)
            items[name] = name if kind == "macro" else f"{unit_of(name)} logic"
        else:
            unit = design.reach(name, True)
            if unit in (None, PASS):
                unit = design.reach(name, False) or unit
            repair = REPAIR.match(name)
            units[name] = unit or "unattributed"
            if repair:
                items[name] = f"{repair.group(1)} buffers"
            else:
                items[name] = f"{unit} logic" if unit and unit != PASS else units[name]
    return units, items


# TABLES
def table(title, headers, rows, caption):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    print("\n".join([title, "~" * len(title), "", rule, line(headers), rule] + [line(row) for row in rows] +
                    [rule, "", caption, ""]))


def sums(names, power, blocks):
    internal = sum(power[name][1] for name in names)
    switching = sum(power[name][2] for name in names)
    leakage = sum(power[name][3] for name in names)
    total = sum(blocks.get(power[name][0], power[name][4]) for name in names)
    return internal, switching, leakage, total


def group_rows(groups, power, blocks, level_mw, repair=False):
    rows = []
    every = [name for names in groups.values() for name in names]
    for group, names in sorted(groups.items(), key=lambda item: (-sums(item[1], power, blocks)[3], item[0])) + \
            [("total", every)]:
        internal, switching, leakage, total = sums(names, power, blocks)
        first, _, rest = group.partition(" ")
        row = [f"``{first}`` {rest}".rstrip() if group.startswith("u_") else group,
               mw(internal), mw(switching), mw(leakage, 4), mw(total), f"{100 * total / level_mw:.1f}", len(names)]
        hard = group != "total" and any(power[name][0] in blocks for name in names)
        if hard:
            row[1:4] = ["--"] * 3
        if repair:
            row.insert(5, "--" if hard else mw(sum(power[name][4] for name in names if REPAIR.match(name))))
        rows.append(row)
    return rows, total


# COMPARISON OF RUNS
# Units and kinds of several runs of one level side by side, each run checked as in the full tables
def summary(run, netlist):
    power = read_power(run / "power" / "instances.tsv")
    figures, blocks = read_report(run / "report.json")
    design = Design(*read_netlist(netlist), blocks)
    units, _ = attribute(design, power, blocks)
    totals = collections.defaultdict(float)
    for name, unit in units.items():
        totals[unit] += sums([name], power, blocks)[3]
    kinds = collections.defaultdict(float)
    for name in power:
        kind = design.kind(name) if name in design.cells else "combinational"
        kind = "clock network" if name in design.clock_buffers or kind == "gate" else kind
        kinds[kind] += power[name][1] + power[name][2] + (blocks.get(power[name][0], 0.0) if kind == "macro" else 0)
        kinds["leakage, all cells"] += power[name][3]
    if abs(sum(kinds.values()) - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"{run}: the kinds add up to {sum(kinds.values()):.3f} mW, report.json gives {figures['power_mw']:.3f}")
    return totals, kinds, figures["power_mw"]


def compare(pairs):
    runs = []
    for pair in pairs:
        label, _, paths = pair.partition("=")
        run, _, netlist = paths.partition(":")
        if not label or not run or not netlist:
            fail(f"cannot parse '{pair}', expected LABEL=RUN_FOLDER:NETLIST")
        runs.append((label, *summary(Path(run), netlist)))
    caption = "Generated by ``scripts/power_breakdown.py --compare`` from " + \
        ", ".join(f"``{pair.partition('=')[2].partition(':')[0]}``" for pair in pairs) + "."
    labels = [label for label, *_ in runs]
    units = sorted({unit for _, totals, *_ in runs for unit in totals},
                   key=lambda unit: -max(totals.get(unit, 0.0) for _, totals, *_ in runs))
    rows = [[f"``{unit}``" if unit.startswith("u_") else unit] + [mw(totals.get(unit, 0.0)) for _, totals, *_ in runs]
            for unit in units]
    rows.append(["total"] + [mw(level) for *_, level in runs])
    table("Power by unit, mW", ["unit"] + labels, rows, caption)
    kinds = ["clock network", "sequential", "combinational", "macro", "leakage, all cells"]
    rows = [[kind] + [mw(run_kinds.get(kind, 0.0), 3) for _, _, run_kinds, _ in runs] for kind in kinds]
    rows.append(["total"] + [mw(level) for *_, level in runs])
    table("Power by kind, mW", ["kind"] + labels, rows, caption)


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--compare":
        compare(sys.argv[2:])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: power_breakdown.py SIGNOFF_RUN_FOLDER FINAL_NETLIST\n"
                 "       power_breakdown.py --compare LABEL=SIGNOFF_RUN_FOLDER:FINAL_NETLIST ...")
    run, netlist = Path(sys.argv[1]), sys.argv[2]
    power = read_power(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    figures, blocks = read_report(run / "report.json")
    design = Design(*read_netlist(netlist), blocks)
    units, items = attribute(design, power, blocks)
    level_mw = figures["power_mw"]
    caption = f"Generated by ``scripts/power_breakdown.py`` from ``{run}``."

    # HARD BLOCKS
    # The report's note rounds a block's figure to 10 uW; with one kind of block the exact figure is
    # what its macro power leaves after the level's own macros.
    placed = [cell for cell, *_ in power.values() if cell in blocks]
    if any(power[name][4] for name in power if power[name][0] in blocks):
        fail("a hard block has power of its own in the table and a figure of its own run")
    if len(blocks) == 1 and placed:
        macros = sum(total for cell, *_, total in power.values() if not cell.startswith("sg13g2_"))
        exact = (figures["macro_power_mw"] - macros) / len(placed)
        if abs(exact - blocks[placed[0]]) > 0.0051:
            fail(f"macro_power_mw gives {exact:.4f} mW for {placed[0]}, the note {blocks[placed[0]]}")
        blocks[placed[0]] = exact

    # KINDS
    kinds = collections.defaultdict(list)
    for name in power:
        kind = design.kind(name) if name in design.cells else "combinational"
        kinds["clock network" if name in design.clock_buffers or kind == "gate" else kind].append(name)
    kind_rows, total = [], 0.0
    for kind, figure in zip(("clock network", "sequential", "combinational", "macro"), FIGURES[1:]):
        internal, switching, leakage, block_total = sums(kinds[kind], power, blocks)
        dynamic = block_total - leakage
        total += dynamic
        kind_rows.append([kind, len(kinds[kind]), mw(dynamic), f"{100 * dynamic / level_mw:.1f}", mw(figures[figure])])
    leakage = sum(value[3] for value in power.values())
    total += leakage
    kind_rows.append(["leakage, all cells", len(power), mw(leakage, 4), f"{100 * leakage / level_mw:.2f}",
                      mw(figures["leakage_power_mw"], 4)])
    kind_rows.append(["total", len(power), mw(total), "100.0", mw(level_mw)])
    if abs(total - level_mw) > TOLERANCE * level_mw:
        fail(f"the kinds add up to {total:.3f} mW, report.json gives power_mw {level_mw:.3f}")

    # OWN SHARE
    own_groups = collections.defaultdict(list)
    for name, item in items.items():
        if power[name][0] not in blocks:
            own_groups[item].append(name)
    own = level_mw - sum(blocks[cell] for cell, *_ in power.values() if cell in blocks)
    own_rows, own_mw = group_rows(own_groups, power, blocks, own)
    if abs(own_mw - own) > TOLERANCE * own:
        fail(f"the items add up to {own_mw:.3f} mW, power_mw less the hard blocks is {own:.3f}")

    # UNITS
    groups = collections.defaultdict(list)
    for name, unit in units.items():
        groups[unit].append(name)
    headers = ["internal mW", "switching mW", "leakage mW", "total mW", "share %", "cells"]
    table("Power by unit", ["unit"] + headers[:4] + ["repair buffers mW"] + headers[4:],
          group_rows(groups, power, blocks, level_mw, repair=True)[0], caption)
    table("Power by kind", ["kind", "cells", "mW", "share %", "report mW"], kind_rows, caption)

    # FLOPS
    registers = collections.defaultdict(list)
    in_use = spares_in_use(design)
    for name in design.cells:
        if design.kind(name) == "sequential":
            registers[register_of(name, in_use)].append(name)
    flops = [bit for bits in registers.values() for bit in bits]
    rate = {}
    for bit in flops:
        try:
            rate[bit] = [activity[f"{bit}.{pin}"][0] for pin in ("CLK", "D", "Q")]
        except KeyError as error:
            fail(f"no activity for {error}")
    idle = {bit for bit in flops if rate[bit][0] > 0 and 0 in rate[bit][1:]}
    slow = {bit for bit in flops if rate[bit][0] > 0 and rate[bit][2] < SLOW * rate[bit][0] / 2}
    rows = []
    for register, bits in registers.items():
        register_mw = sum(power[bit][4] for bit in bits)
        rows.append([f"``{register}``" if register.startswith("u_") else register, len(bits), mw(register_mw, 4),
                     f"{1e3 * register_mw / len(bits):.2f}", ", ".join(sorted({design.tree(bit) for bit in bits})),
                     len(idle.intersection(bits)), len(slow.intersection(bits))])
    rows.sort(key=lambda row: (-float(row[2]), row[0]))
    table("Flops", ["register", "bits", "mW", "uW per bit", "clock", "idle bits", "under 1%"], rows, caption)
    rows = []
    for label, bits in (("all flops", flops),
                        ("data never toggles, clock running", idle),
                        ("of these, on the root clock", [bit for bit in idle if "." not in design.tree(bit)]),
                        ("data toggles in under 1% of cycles, clock running", slow)):
        bits_mw = sum(power[bit][4] for bit in bits)
        rows.append([label, len(bits), mw(bits_mw), f"{1e3 * bits_mw / len(bits):.2f}" if bits else "--"])
    table("Idle flops", ["flops", "count", "mW", "uW each"], rows, caption)

    # CLOCK GATES
    rows = []
    for name in sorted(name for name in design.cells if design.kind(name) == "gate"):
        if f"{name}.GATE" not in activity:
            fail(f"no activity for {name}.GATE")
        behind = [bit for bit in flops if design.tree(bit) == gate_of(name)]
        branch = [other for other in design.clock_buffers if design.tree(other) == gate_of(name)]
        rows.append([f"``{gate_of(name)}``", design.tree(name), f"{activity[f'{name}.GATE'][1]:.3f}", len(behind),
                     len(branch), mw(sum(power[other][4] for other in branch + [name])),
                     mw(sum(power[bit][4] for bit in behind))])
    table("Clock gates", ["gate", "fed from", "enable duty", "flops", "buffers", "branch mW", "flops mW"], rows,
          caption)
    table("Own share item by item", ["item"] + headers[:4] + ["share of own %", "cells"], own_rows, caption)


if __name__ == "__main__":
    main()
