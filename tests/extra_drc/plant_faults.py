#!/usr/bin/env python3
import argparse
import csv
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="A site GDS and an accepted list that the density bounds must refuse")
    parser.add_argument("gds", type=Path)
    parser.add_argument("accepted", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--raise-floor", type=float, default=0.1, help="points added to the site's Activ floor")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # ONE TOPMETAL2 SQUARE
    # 2 x 2 um in the middle of the site covers 0.0003% of it, which the deck prints as 0.000, so
    # only the reading from the layer's area can see it.
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell("dss_site")
    middle = top.dbbox().center()
    square = db.DBox(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1)
    top.shapes(layout.layer(*TOPMETAL2)).insert(square)
    layout.write(str(args.out / "dss_site.gds"))

    # ACTIV FLOOR ABOVE THE RELEASE FIGURE
    with open(args.accepted, newline="") as file:
        reader = csv.DictReader(file)
        rows = list(reader)
        fields = reader.fieldnames
    raised = []
    for row in rows:
        if (row["level"], row["rule"]) == ("dss_site", "AFil.g") and row["floor_pct"].strip():
            row["floor_pct"] = f"{float(row['floor_pct']) + args.raise_floor:.2f}"
            raised.append(row["floor_pct"])
    if len(raised) != 1:
        raise SystemExit(f"plant_faults: {args.accepted} has {len(raised)} site AFil.g rows with a floor, where one is expected")
    with open(args.out / "accepted.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"plant_faults: TopMetal2 square at {square}, site Activ floor {raised[0]}%")


if __name__ == "__main__":
    main()
