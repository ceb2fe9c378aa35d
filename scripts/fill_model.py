#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent

# THE CASE
# One Metal3 wire, 100 um long and 0.2 um wide, between two block pins. The fill squares are the
# site's largest (5 um), 0.6 um from the wire and from each other, as the fill rules place them.
WIRE_Y = 15.0
WIRE_HALF = 0.1
SQUARE = 5.0
GAP = 0.6
COLUMNS = [5.0 + index * (SQUARE + GAP) for index in range(17)]
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def beside(x):
    upper = WIRE_Y + WIRE_HALF + GAP
    lower = WIRE_Y - WIRE_HALF - GAP
    return [("Metal3", x, upper, x + SQUARE, upper + SQUARE), ("Metal3", x, lower - SQUARE, x + SQUARE, lower)]


def over(layer):
    return lambda x: [(layer, x, WIRE_Y - SQUARE / 2, x + SQUARE, WIRE_Y + SQUARE / 2)]


PLACES = {
    "beside": [beside],
    "above": [over("Metal4")],
    "below": [over("Metal2")],
    "beside_above": [beside, over("Metal4")],
}

# Each place is extracted four ways: the squares as fill, no squares, the squares as ground
# wires, and each square as a net of its own with a pin, whose couplings give the floating model.
# That model needs the couplings between layers too, which some extractors list only on request
# (--options).
VARIANTS = ("none", "fill", "ground", "floating")


class CannotRun(Exception):
    pass


def squares(place):
    return [square for x in COLUMNS for shape in PLACES[place] for square in shape(x)]


def dbu(value):
    return int(round(value * 1000))


def write_def(path, shapes, variant):
    pins = ["- victim_in + NET victim + DIRECTION INPUT + USE SIGNAL\n"
            "  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 5000 15000 ) N ;\n",
            "- victim_out + NET victim + DIRECTION OUTPUT + USE SIGNAL\n"
            "  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 105000 15000 ) N ;\n"]
    nets = ["- victim ( PIN victim_in ) ( PIN victim_out ) + USE SIGNAL\n"
            "  + ROUTED Metal3 ( 5000 15000 ) ( 105000 15000 ) ;\n"]
    boxes = [(layer, f"( {dbu(x1)} {dbu(y1)} ) ( {dbu(x2)} {dbu(y2)} )") for layer, x1, y1, x2, y2 in shapes]
    special = rules = fills = ""
    if variant == "fill":
        fills = f"FILLS {len(boxes)} ;\n" + "".join(f"- LAYER {layer} RECT {box} ;\n" for layer, box in boxes) + "END FILLS\n"
    elif variant == "ground":
        special = ("SPECIALNETS 1 ;\n- VSS" + "".join(f"\n  + RECT {layer} {box}" for layer, box in boxes)
                   + "\n  + USE GROUND ;\nEND SPECIALNETS\n")
    elif variant == "floating":
        # A square is drawn as a wire as wide as it is long, with no end extension, since a net
        # that holds a bare rectangle crashes the other extractor.
        rules = ("NONDEFAULTRULES 1 ;\n- SQUARE" + "".join(f"\n  + LAYER {name} WIDTH {dbu(SQUARE)}" for name in ROUTING_LAYERS)
                 + " ;\nEND NONDEFAULTRULES\n")
        for index, (layer, x1, y1, x2, y2) in enumerate(shapes):
            middle = dbu((y1 + y2) / 2)
            pins.append(f"- float_{index}_p + NET float_{index} + DIRECTION INPUT + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} ( 0 0 ) ( {dbu(x2 - x1)} {dbu(y2 - y1)} ) + FIXED ( {dbu(x1)} {dbu(y1)} ) N ;\n")
            nets.append(f"- float_{index} ( PIN float_{index}_p ) + USE SIGNAL + NONDEFAULTRULE SQUARE\n"
                        f"  + ROUTED {layer} ( {dbu(x1)} {middle} 0 ) ( {dbu(x2)} {middle} 0 ) ;\n")
    path.write_text(
        'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN fill_case ;\n'
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 110000 30000 ) ;\n" + rules
        + f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n" + special
        + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + fills + "END DESIGN\n")


def extract(exe, case, args):
    spef = case.with_suffix(".spef")
    spef.unlink(missing_ok=True)
    environment = os.environ | {"FILL_MODEL_TECH": str(args.tech), "FILL_MODEL_DEF": str(case),
                                "FILL_MODEL_RULES": str(args.rules), "FILL_MODEL_SPEF": str(spef),
                                "FILL_MODEL_OPTIONS": args.options}
    argv = [exe, "-threads", "1", "-exit", str(HERE / "fill_model.tcl")]
    with open(case.with_suffix(".log"), "w") as log:
        try:
            code = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=300).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{case.name}: no extraction within 300 s")
    text = case.with_suffix(".log").read_text(errors="replace")
    read = re.search(r"^fill_model: (\d+) fill shapes, (\d+) nets$", text, re.M)
    if code != 0 or not read or not spef.is_file():
        raise CannotRun(f"{case.name}: the extraction failed (exit {code}); see {case.with_suffix('.log')}")
    return int(read[1]), int(read[2]), spef


def read_spef(path):
    """{net: (total, ground, {other net: coupling})} in fF; pins and nodes are folded into their nets."""
    text = path.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET")[0], re.M))

    def net_of(node):
        node = names.get(node.split(":")[0], node.split(":")[0])
        return "victim" if node in ("victim_in", "victim_out") else re.sub(r"_p$", "", node)

    nets = {}
    for name, total, body in re.findall(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M):
        name = names.get(name, name)
        ground, couplings = 0.0, {}
        caps = body.split("*CAP", 1)[1].split("*RES", 1)[0] if "*CAP" in body else ""
        for line in caps.strip().splitlines():
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2]) * 1e3
            elif len(fields) == 4:
                other = net_of(fields[2]) if net_of(fields[1]) == name else net_of(fields[1])
                couplings[other] = couplings.get(other, 0.0) + float(fields[3]) * 1e3
            else:
                raise CannotRun(f"{path}: unreadable capacitance line '{line}'")
        nets[name] = (float(total) * 1e3, ground, couplings)
    if "victim" not in nets:
        raise CannotRun(f"{path} holds no net victim")
    return nets


def floating_total(nets, count):
    """The wire's capacitance with every square left floating: each square's charge is zero, so its
    potential follows from its couplings, and the wire, held at 1 V, sees what is left."""
    names = [f"float_{index}" for index in range(count)]
    if missing := [name for name in names if name not in nets]:
        raise CannotRun(f"the floating case lacks {len(missing)} square nets, {missing[0]} first")
    place = {name: index for index, name in enumerate(names)}
    matrix, drive = numpy.zeros((count, count)), numpy.zeros(count)
    for name in names:
        row = place[name]
        total, _, couplings = nets[name]
        matrix[row, row] = total
        for other, value in couplings.items():
            if other in place:
                matrix[row, place[other]] -= value
            elif other == "victim":
                drive[row] += value
    potential = numpy.linalg.solve(matrix, drive)
    _, ground, couplings = nets["victim"]
    return ground + sum(value * (1 - potential[place[other]] if other in place else 1) for other, value in couplings.items())


def judge(added, grounded, floating):
    if abs(added) < 0.01 * grounded:
        return "ignored"
    if abs(added - grounded) <= 0.05 * grounded:
        return "grounded"
    if abs(added - floating) <= 0.05 * floating:
        return "floating"
    return "neither"


def main():
    parser = argparse.ArgumentParser(description="How an extractor counts metal fill beside and over one wire")
    parser.add_argument("exe", help="the program that runs fill_model.tcl")
    parser.add_argument("out", type=Path)
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("--options", default="", help="more options of extract_parasitics")
    parser.add_argument("--expect", required=True, help="PLACE=VERDICT for every place, comma separated")
    args = parser.parse_args()
    expected = dict(item.partition("=")[::2] for item in args.expect.split(","))
    if set(expected) != set(PLACES) or not set(expected.values()) <= {"ignored", "grounded", "floating", "neither"}:
        parser.error(f"--expect needs one of ignored, grounded, floating or neither for each of {', '.join(PLACES)}")
    args.out.mkdir(parents=True, exist_ok=True)

    verdicts = {}
    try:
        for file in (args.tech, args.rules):
            if not file.is_file():
                raise CannotRun(f"no file {file}")
        for place in PLACES:
            shapes = squares(place)
            totals = {}
            for variant in VARIANTS:
                case = args.out / f"{place}_{variant}.def"
                write_def(case, shapes, variant)
                fills, count, spef = extract(args.exe, case, args)
                read = (len(shapes) * (variant == "fill"), 1 + (variant == "ground") + len(shapes) * (variant == "floating"))
                if (fills, count) != read:
                    raise CannotRun(f"{case.name} was read with {fills} fill shapes and {count} nets, not {read}")
                nets = read_spef(spef)
                totals[variant] = floating_total(nets, len(shapes)) if variant == "floating" else nets["victim"][0]
                if variant == "floating":
                    held = nets["victim"][0]
            bare = totals["none"]
            added = {variant: totals[variant] - bare for variant in VARIANTS}
            verdict = judge(added["fill"], added["ground"], added["floating"])
            verdicts[place] = verdict
            print(f"fill_model: {place}: {len(shapes)} squares, wire alone {bare:.3f} fF; added as fill "
                  f"{added['fill']:+.3f}, grounded {added['ground']:+.3f} (as nets at 0 V "
                  f"{held - bare:+.3f}), floating {added['floating']:+.3f} fF: {verdict}")
    except CannotRun as error:
        print(f"fill_model: FAIL {error}")
        return 1

    shown = ", ".join(f"{place} {verdict}" for place, verdict in verdicts.items())
    models = set(verdicts.values())
    print(f"fill_model: fill counted as {models.pop() if len(models) == 1 else 'a mix'} ({shown})")
    if verdicts != expected:
        wanted = ", ".join(f"{place} {verdict}" for place, verdict in expected.items())
        print(f"fill_model: FAIL the record expects {wanted}")
        return 1
    print("fill_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
