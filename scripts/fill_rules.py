#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LOWER_METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# KIT LIMITS
# Metal1 to Metal5 fill: width 1 to 5 um, 0.42 um from other fill and from metal (MFil.a1, MFil.a2,
# MFil.b, MFil.c)
FILL_WIDTH = (1.0, 5.0)
FILL_SPACE = 0.42


def main():
    parser = argparse.ArgumentParser(description="Fill rules of a level, written from the platform's fill.json")
    parser.add_argument("platform", type=Path, help="the platform's fill.json")
    parser.add_argument("out", type=Path)
    parser.add_argument("--sizes", default="5,3,1.5,1", help="square fill sizes on Metal1 to Metal5, um, largest first")
    parser.add_argument("--space", type=float, default=0.6, help="Metal1 to Metal5 fill spacing to fill and to metal, um")
    parser.add_argument("--layer-space", action="append", default=[], metavar="LAYER=UM",
                        help="another spacing for one of Metal1 to Metal5")
    parser.add_argument("--drop", action="append", default=[], help="layer to leave unfilled")
    args = parser.parse_args()

    try:
        rules = json.loads(args.platform.read_text())
        layers = rules["layers"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"fill_rules: cannot read {args.platform}: {error}")
    sizes = [float(size) for size in args.sizes.split(",")]
    if sizes != sorted(sizes, reverse=True) or not all(FILL_WIDTH[0] <= size <= FILL_WIDTH[1] for size in sizes):
        sys.exit(f"fill_rules: sizes {args.sizes} must fall from {FILL_WIDTH[1]} to {FILL_WIDTH[0]} um")
    spaces = dict.fromkeys(LOWER_METALS, args.space)
    for setting in args.layer_space:
        name, _, value = setting.partition("=")
        if name not in spaces:
            sys.exit(f"fill_rules: --layer-space {setting} names none of {', '.join(LOWER_METALS)}")
        spaces[name] = float(value)
    if min(spaces.values()) < FILL_SPACE:
        sys.exit(f"fill_rules: a spacing of {min(spaces.values())} um is under the kit's {FILL_SPACE} um")

    # DROPPED LAYERS
    for name in args.drop:
        if name not in layers:
            sys.exit(f"fill_rules: no layer {name} in {args.platform}")
        del layers[name]

    # SQUARES ON THE LOWER METALS
    for name in LOWER_METALS:
        if name in args.drop:
            continue
        shapes = layers[name].get("non-opc")
        if shapes is None:
            sys.exit(f"fill_rules: {name} has no non-opc rules in {args.platform}")
        shapes["width"] = list(sizes)
        shapes["height"] = list(sizes)
        shapes["space_to_fill"] = spaces[name]
        shapes["space_to_non_fill"] = spaces[name]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(rules, indent=2) + "\n")
    spacing = ", ".join(f"{name} {space}" for name, space in spaces.items() if name in layers)
    print(f"fill_rules: {args.out}, {', '.join(layers)} filled; squares of {args.sizes} um, spaced (um) {spacing}")


if __name__ == "__main__":
    main()
