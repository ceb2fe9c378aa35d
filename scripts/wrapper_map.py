#!/usr/bin/env python3
"""Pair every memory and clock-gate wrapper instance of the IHP and sky130 netlists of dss_top."""
import argparse
import csv
import os
import re
import sys

WRAPPERS = ("mem_2p_512x32", "mem_1p_512x64", "dss_cg")
KIT_PREFIXES = {"ihp": ("RM_IHPSG13_", "sg13g2_"), "sky130": ("sky130_",)}
# Memories and clock gates of each kit, wherever they stand in a netlist
KIT_BLOCKS = {"ihp": re.compile(r"RM_IHPSG13_|sg13g2_\w*lgcp"),
              "sky130": re.compile(r"sky130_sram_|sky130_fd_sc_hd__\w*dlclkp")}
# Names that synthesis makes up for glue cells, such as _12_
MADE_UP = re.compile(r"_\d+_$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "specify", "integer", "genvar"}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>"[^"]*"|[0-9][0-9_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            yield match.group()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a structural netlist, each as a list of (cell type, instance name)."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = plain(words[index + 1])
        instances = []
        index = words.index(";", index) + 1
        while words[index] != "endmodule":
            start = words[index]
            if start in KEYWORDS or not re.match(r"\\|[A-Za-z_]", start):
                index = words.index(";", index) + 1
                continue
            # Cell type, optional parameters, instance name, pin list
            cell = plain(start)
            index += 1
            if words[index] == "#":
                index = skip_group(words, index + 1)
            instances.append((cell, plain(words[index])))
            index = skip_group(words, index + 1)
            index = words.index(";", index) + 1
        modules[name] = instances
        index += 1
    return modules


def skip_group(words, index):
    """Index after the parenthesis group that starts at index."""
    depth = 0
    while True:
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def leaf_cells(modules, module, prefix=""):
    cells = []
    for cell, name in modules.get(module, []):
        if cell in modules:
            cells += leaf_cells(modules, cell, prefix + name + "/")
        else:
            cells.append((prefix + name, cell))
    return cells


def wrapper_instances(modules, module, prefix=""):
    """{hierarchical path: (wrapper, [(cell path, cell type)])} below module."""
    found = {}
    for cell, name in modules[module]:
        path = prefix + name
        if cell in WRAPPERS:
            found[path] = (cell, leaf_cells(modules, cell))
        elif cell in modules:
            found.update(wrapper_instances(modules, cell, path + "/"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="dss_top")
    parser.add_argument("--ihp", required=True)
    parser.add_argument("--sky130", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    kits = {}
    errors = []
    for kit, path in (("ihp", args.ihp), ("sky130", args.sky130)):
        modules = read_netlist(path)
        if args.top not in modules:
            sys.exit(f"FAIL: {path} has no module {args.top}")
        kits[kit] = wrapper_instances(modules, args.top)
        counts = {w: sum(1 for cell, _ in kits[kit].values() if cell == w) for w in WRAPPERS}
        print(f"{kit}: {len(kits[kit])} wrapper instances in {os.path.basename(path)}: "
              + ", ".join(f"{w} {counts[w]}" for w in WRAPPERS))

        # Every wrapper holds cells of its own kit, and only those
        for where, (wrapper, cells) in sorted(kits[kit].items()):
            if not cells:
                errors.append(f"{kit}: {where} ({wrapper}) holds no cell")
            for cell_path, cell in cells:
                if not cell.startswith(KIT_PREFIXES[kit]):
                    errors.append(f"{kit}: {where}/{cell_path} is {cell}, not a cell of the kit")

        # Every memory and clock gate of the netlist lies in a wrapper
        blocks = [(where, cell) for where, cell in leaf_cells(modules, args.top) if KIT_BLOCKS[kit].match(cell)]
        wrapped = sum(1 for _, cells in kits[kit].values() for _, cell in cells if KIT_BLOCKS[kit].match(cell))
        print(f"{kit}: {len(blocks)} memories and clock gates in the netlist, {wrapped} of them in wrappers")
        for where, cell in blocks:
            if not any(where.startswith(instance + "/") for instance in kits[kit]):
                errors.append(f"{kit}: {where} ({cell}) lies in no wrapper")
        if wrapped != len(blocks):
            errors.append(f"{kit}: {len(blocks)} memories and clock gates, {wrapped} in wrappers")

    # PAIRING
    ihp, sky130 = kits["ihp"], kits["sky130"]
    if not ihp or not sky130:
        errors.append("a netlist holds no wrapper instance")
    for where in sorted(set(ihp) - set(sky130)):
        errors.append(f"ihp: {where} ({ihp[where][0]}) has no partner in the sky130 netlist")
    for where in sorted(set(sky130) - set(ihp)):
        errors.append(f"sky130: {where} ({sky130[where][0]}) has no partner in the IHP netlist")
    for where in sorted(set(ihp) & set(sky130)):
        if ihp[where][0] != sky130[where][0]:
            errors.append(f"{where} is {ihp[where][0]} in the IHP netlist and {sky130[where][0]} in the sky130 one")

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(f"FAIL: {len(errors)} faults, {args.out} not written")

    # TABLE
    # Written only when every instance is paired, so that a failed run leaves the last good map
    def cell_list(cells):
        return " ".join(f"{path}:{cell}" for path, cell in cells if not MADE_UP.match(path))

    def relative(path):
        return os.path.relpath(os.path.abspath(path), root)

    counts = ", ".join(f"{w} {sum(1 for cell, _ in ihp.values() if cell == w)}" for w in WRAPPERS)
    temporary = args.out + ".tmp"
    with open(temporary, "w", newline="") as handle:
        handle.write("# Generated by scripts/wrapper_map.py (make reference-map); do not edit by hand.\n"
                     f"# Netlists: {relative(args.ihp)} and {relative(args.sky130)}, {args.top}\n"
                     "# synthesized with the IHP and with the sky130 wrappers.\n"
                     f"# One row for each memory and clock-gate wrapper instance ({len(ihp)}: {counts}).\n"
                     "# Glue cells that synthesis makes inside a wrapper are left out.\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["instance", "wrapper", "ihp_cells", "sky130_cells"])
        for where in sorted(ihp):
            table.writerow([where, ihp[where][0], cell_list(ihp[where][1]), cell_list(sky130[where][1])])
    os.replace(temporary, args.out)
    print(f"PASS: all {len(ihp)} wrapper instances paired; {relative(args.out)} written")


if __name__ == "__main__":
    main()
