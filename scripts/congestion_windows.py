#!/usr/bin/env python3
"""Hottest window of four by four gcells inside a box of a congestion map written by
congestion_map.tcl."""
import argparse
import csv
import sys

WINDOW = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="heat map CSV: x0,y0,x1,y1,value (%%)")
    parser.add_argument("box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="box in um")
    args = parser.parse_args()

    # Gcells by their column and row
    gcells = {}
    with open(args.map, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 5:
            sys.exit(f"{args.map}: no heat map header")
        lines = [[float(field) for field in row] for row in rows]
    if not lines:
        sys.exit(f"{args.map}: no gcells")
    # The map gives corners to four digits, so a gcell is placed by the pitch of the first one
    width, height = lines[0][2] - lines[0][0], lines[0][3] - lines[0][1]
    for x0, y0, _, _, value in lines:
        gcells[(round(x0 / width), round(y0 / height))] = value

    # Windows that lie wholly inside the box, by their lower left gcell
    x1, y1, x2, y2 = args.box
    best = None
    for column, row in gcells:
        x, y = column * width, row * height
        if x < x1 - 1e-6 or y < y1 - 1e-6 or x + WINDOW * width > x2 + 1e-6 or y + WINDOW * height > y2 + 1e-6:
            continue
        values = [gcells.get((column + i, row + j)) for i in range(WINDOW) for j in range(WINDOW)]
        if None in values:
            continue
        mean = sum(values) / len(values)
        if best is None or mean > best[0]:
            best = (mean, x, y)
    if best is None:
        sys.exit(f"no window of {WINDOW} x {WINDOW} gcells fits in the box {args.box}")
    mean, x, y = best
    print(f"hottest window in ({x1:.1f}, {y1:.1f}) ({x2:.1f}, {y2:.1f}) um: ({x:.1f}, {y:.1f}) "
          f"({x + WINDOW * width:.1f}, {y + WINDOW * height:.1f}) um, {mean:.1f}%")


if __name__ == "__main__":
    main()
