#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACRO_LIBS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# REGISTER KINDS
ASYNC_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
NO_RESET = {"$dff", "$dffe", "$ff", "$dlatch"}
SYNC_RESET = {"$sdff", "$sdffe", "$sdffce"}
REGISTERS = ASYNC_RESET | NO_RESET | SYNC_RESET
UNMAPPED = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

# PIN ROLES
CHECKED = {"ADDR": "address", "DIN": "data", "BM": "mask"}
CLOCKS = {"CLK"}


def role(pin):
    last = pin.rsplit("_", 1)[-1]
    if last in CLOCKS:
        return None
    return CHECKED.get(last, "enable" if last.endswith("EN") else "control")


class Failure(Exception):
    pass


# NETLIST
def synthesize(design, source, out):
    top = design["top"]
    files = [source / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure("missing source: " + " ".join(missing))
    macros = [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]
    if not macros:
        raise Failure("the design description names no memory macro")
    libs = [MACRO_LIBS / f"{name}_typ_1p20V_25C.lib" for name in macros] + [CELL_LIB]
    missing = [str(path) for path in libs if not path.is_file()]
    if missing:
        raise Failure("missing kit view: " + " ".join(missing))

    includes = " ".join(f"-I {source / folder}" for folder in design.get("inc", []))
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_verilog -sv {includes} " + " ".join(str(path) for path in files),
        f"hierarchy -check -top {top}",
        "proc",
        "setattr -set port_wire 1 x:*",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_expr",
        "opt_clean",
        f"write_json {out / 'netlist.json'}",
    ]
    (out / "netlist.ys").write_text("\n".join(script) + "\n")

    log = out / "yosys.log"
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(out / "netlist.ys")],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"yosys did not finish: {error}")
    if run.returncode != 0:
        sys.stdout.write(run.stdout + run.stderr)
        raise Failure(f"yosys exited with {run.returncode}, see {log}")

    netlist = json.loads((out / "netlist.json").read_text())
    if top not in netlist["modules"]:
        raise Failure(f"{top} is not in the netlist")
    missing = [name for name in macros if name not in netlist["modules"]]
    if missing:
        raise Failure("no port list for " + " ".join(missing))
    return netlist["modules"][top], {name: netlist["modules"][name]["ports"] for name in macros}


# DRIVERS
def source_file(item):
    return item.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, []).append(name)
    return names


# A register's output net carries the names of every port it reaches after flattening. The
# register's own name is the one from its source file that is not a port.
def net_bit(module, names, cell, bit):
    own = source_file(module["cells"][cell])

    def rank(name):
        net = module["netnames"][name]
        return (source_file(net) != own, "port_wire" in net.get("attributes", {}),
                name.count("$"), -name.count("."), len(name))

    candidates = sorted(names.get(bit, []), key=rank)
    if not candidates:
        return f"{cell}.Q", None
    net = module["netnames"][candidates[0]]
    if len(net["bits"]) == 1:
        return candidates[0], None
    position = net["bits"].index(bit)
    if net.get("upto"):
        position = len(net["bits"]) - 1 - position
    return candidates[0], net.get("offset", 0) + position


def drivers(module):
    driven = {}

    def add(bit, driver):
        if isinstance(bit, str):
            return
        if bit in driven:
            raise Failure(f"net bit {bit} has two drivers")
        driven[bit] = driver

    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                add(bit, ("port", name))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise Failure(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    add(bit, ("cell", name, port))
    return driven


# FAN-IN CONES
# Each bit is followed back through every input of every combinational cell, select lines
# included, and stops at a register output, a constant, a memory output or a level input.
def cone_walker(module, driven, macros):
    cells = module["cells"]
    memo = {}

    def key(bit):
        return ("value", bit) if isinstance(bit, str) else bit

    def leaf(bit):
        if isinstance(bit, str):
            return ("const", bit) if bit in "01" else ("untraced", f"value {bit}")
        driver = driven.get(bit)
        if driver is None:
            return ("untraced", "undriven")
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, port = driver
        kind = cells[name]["type"]
        if kind in REGISTERS and port == "Q":
            return ("register", name, kind, bit)
        if kind in macros:
            return ("macro", name, port)
        if kind in UNMAPPED or not kind.startswith("$") or kind.startswith("$_"):
            return ("untraced", f"{kind} {name}.{port}")
        return None

    def inputs(bit):
        cell = cells[driven[bit][1]]
        directions = cell["port_directions"]
        return [other for port, bits in cell["connections"].items() if directions.get(port) == "input"
                for other in bits]

    def walk(start):
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                memo[key(bit)] = frozenset().union(*(memo[key(other)] for other in inputs(bit)))
                continue
            if key(bit) in memo:
                continue
            found = leaf(bit)
            if found is not None:
                memo[key(bit)] = frozenset([found])
                continue
            memo[key(bit)] = None
            stack.append((bit, True))
            for other in inputs(bit):
                if key(other) not in memo:
                    stack.append((other, False))
                elif memo[key(other)] is None:
                    raise Failure(f"combinational loop through {driven[bit][1]}")
        return memo[key(start)]

    def sources(bits):
        return frozenset().union(*(walk(bit) for bit in bits))

    return sources


# REPORT
def ranges(indices):
    indices = sorted(set(indices), reverse=True)
    parts = []
    high = low = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == low - 1:
            low = index
            continue
        parts.append(f"{high}:{low}" if high != low else f"{high}")
        if index is not None:
            high = low = index
    return ",".join(parts)


def reset_kind(kind):
    if kind in ASYNC_RESET:
        return "async reset"
    if kind in SYNC_RESET:
        return "sync reset"
    return "no reset"


def describe(module, sources, names):
    registers = {}
    others = set()
    for source in sources:
        if source[0] == "register":
            name, index = net_bit(module, names, source[1], source[3])
            registers.setdefault((name, reset_kind(source[2])), []).append(index)
        elif source[0] == "const":
            others.add(f"constant {source[1]}")
        elif source[0] == "port":
            others.add(f"input {source[1]}")
        elif source[0] == "macro":
            others.add(f"{source[1]}.{source[2]}")
        else:
            others.add(f"untraced ({source[1]})")
    text = [f"{name}[{ranges(indices)}] {kind}" if None not in indices else f"{name} {kind}"
            for (name, kind), indices in sorted(registers.items())]
    return ", ".join(text + sorted(others))


def verdict(pin_role, sources):
    kinds = {source[0] for source in sources}
    if "untraced" in kinds:
        return "FAIL"
    if pin_role not in CHECKED.values():
        return "INFO"
    if any(source[0] == "register" and source[2] in ASYNC_RESET for source in sources):
        return "FAIL"
    # A level's input is driven by logic outside it, which this run does not see
    if "port" in kinds:
        return "FAIL"
    return "PASS"


def main():
    parser = argparse.ArgumentParser(description="Memory address, data and mask pins driven by asynchronously reset registers")
    parser.add_argument("design", type=Path, help="design description (designs/*.json)")
    parser.add_argument("out", type=Path, help="work folder")
    parser.add_argument("--source", type=Path, default=ROOT, help="folder that holds the listed files (rtl/...)")
    parser.add_argument("--macros", type=int, help="number of memory macros the level must hold")
    arguments = parser.parse_args()

    failed = False
    try:
        design = json.loads(arguments.design.read_text())
        arguments.out.mkdir(parents=True, exist_ok=True)
        module, macros = synthesize(design, arguments.source.resolve(), arguments.out)
        found = sorted(name for name, cell in module["cells"].items() if cell["type"] in macros)
        if not found:
            raise Failure("no memory macro in the netlist")
        if arguments.macros is not None and len(found) != arguments.macros:
            raise Failure(f"{len(found)} memory macros in the netlist, {arguments.macros} expected")
        left = sorted(name for name, cell in module["cells"].items() if cell["type"] in UNMAPPED)
        if left:
            raise Failure("memories left unmapped: " + " ".join(left))

        names = bit_names(module)
        sources_of = cone_walker(module, drivers(module), macros)
        print(f"mem_inputs: {design['top']} from {arguments.source}, {len(found)} memory macros")
        counts = {"PASS": 0, "FAIL": 0, "INFO": 0}
        for instance in found:
            cell = module["cells"][instance]
            for pin, port in sorted(macros[cell["type"]].items()):
                pin_role = role(pin)
                if port["direction"] != "input" or pin_role is None:
                    continue
                bits = cell["connections"].get(pin, [])
                sources = sources_of(bits)
                if len(bits) != len(port["bits"]) or not sources:
                    sources = sources | {("untraced", "unconnected")}
                result = verdict(pin_role, sources)
                counts[result] += 1
                print(f"{result:<4}  {instance}  {pin}  {pin_role}  {describe(module, sources, names)}")
        print(f"mem_inputs: {counts['PASS']} pin groups pass, {counts['FAIL']} fail, {counts['INFO']} enables and controls listed")
        failed = counts["FAIL"] > 0
    except Failure as error:
        print(f"mem_inputs: {error}")
        failed = True
    except Exception as error:
        print(f"mem_inputs: could not run: {error!r}")
        failed = True

    print("MEM INPUTS FAIL" if failed else "MEM INPUTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
