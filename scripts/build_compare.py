#!/usr/bin/env python3
"""Compares the layouts of two build folders: final DEFs, netlists and parasitics byte for byte,
GDS with the date fields of their library and cell records set aside."""
import hashlib
import struct
import sys
from pathlib import Path

LAYOUTS = {
    "site": "site/results/ihp-sg13g2/dss_site/base",
    "top": "top/results/ihp-sg13g2/dss_top/base",
}
EXACT = ["6_final.def", "6_final.v", "6_final.spef"]
DATES = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {position}")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        if record in DATES:
            body = b"\0" * len(body)
        digest.update(struct.pack(">HH", length, record))
        digest.update(body)
        position += length
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: build_compare.py OLD_BUILD NEW_BUILD")
    old, new = Path(sys.argv[1]), Path(sys.argv[2])
    differ = 0
    for layout, folder in LAYOUTS.items():
        for name in EXACT + ["6_final.gds"]:
            first, second = old / folder / name, new / folder / name
            if not first.is_file() or not second.is_file():
                print(f"build_compare: {layout} {name}: missing in {first if not first.is_file() else second}")
                differ += 1
                continue
            try:
                same = (gds_digest(first) == gds_digest(second)) if name.endswith(".gds") else \
                    (file_digest(first) == file_digest(second))
            except ValueError as error:
                print(f"build_compare: {layout} {name}: {error}")
                differ += 1
                continue
            how = "equal but for dates" if name.endswith(".gds") else "byte for byte"
            print(f"build_compare: {layout} {name}: {how if same else 'DIFFERS'}")
            differ += not same
    if differ:
        print(f"build_compare: FAIL, {differ} files differ or are missing")
        return 1
    print(f"build_compare: PASS, {len(LAYOUTS) * (len(EXACT) + 1)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
