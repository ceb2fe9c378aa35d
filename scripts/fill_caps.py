#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path


def totals(path):
    """Each net's total capacitance in pF, from a SPEF's *D_NET lines."""
    text = path.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
    nets = {names.get(net, net): float(value) for net, value in re.findall(r"^\*D_NET (\S+) (\S+)$", text, re.M)}
    if not nets:
        raise SystemExit(f"fill_caps: FAIL {path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Net capacitance of one level without fill, as extracted with it, and with it grounded")
    parser.add_argument("level")
    parser.add_argument("without", type=Path)
    parser.add_argument("spefs", type=Path, nargs="+", help="the same level with its fill, one way or another")
    args = parser.parse_args()

    bare = totals(args.without)
    print(f"fill_caps: {args.level} without fill: {len(bare)} nets, {sum(bare.values()):.2f} pF")
    for path in args.spefs:
        nets = totals(path)
        if set(nets) != set(bare):
            raise SystemExit(f"fill_caps: FAIL {path} and {args.without} hold different nets")
        rises = sorted(100 * (nets[net] / bare[net] - 1) for net in bare if bare[net] > 0)
        total = sum(nets.values())
        print(f"fill_caps: {args.level} {path.name}: {total:.2f} pF ({100 * (total / sum(bare.values()) - 1):+.1f}%), "
              f"rise by net median {statistics.median(rises):.1f}%, 90th percentile "
              f"{rises[int(0.9 * len(rises))]:.1f}%, largest {rises[-1]:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
