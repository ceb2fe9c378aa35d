#!/usr/bin/env python3
"""Router violations, global-route overflow and final slack of each level's flow, held against
signoff/pending."""
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = {"dss_site": "build/site", "dss_top": "build/top"}

# ITEMS
# Each item reads one figure of the flow's own metrics; a figure that is missing fails.
ITEMS = {
    "router-drc": ("5_2_route.json", "detailedroute__route__drc_errors", lambda value: value == 0),
    "setup": ("6_report.json", "finish__timing__setup__ws", lambda value: value >= 0),
    "hold": ("6_report.json", "finish__timing__hold__ws", lambda value: value >= 0),
}


# Global-route overflow: gcell edges over capacity after the last global route of the stage. The
# final congestion report gives the first route's count. An incremental route after the repairs
# that leaves overflow reroutes it (GRT-0752) and at once reports the edges still over (GRT-9010);
# a reroute that reports none, or that stored no congestion markers (GRT-1279), left none.
REPORT = re.compile(r"GRT-0096\] Final congestion report")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
REROUTE = re.compile(r"GRT-0752\] Incremental routing")
STILL_OVER = re.compile(r"GRT-9010\] (\d+) gcell edges exceed")
NONE_LEFT = re.compile(r"GRT-1279\] This global route stored no congestion markers")


def overflow_edges(path):
    lines = path.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if REPORT.search(line)]
    if not starts:
        raise ValueError("no final congestion report")
    edges, rerouting = None, False
    for line in lines[starts[-1]:]:
        total = TOTAL.match(line)
        still_over = STILL_OVER.search(line)
        if total and edges is None:
            edges = int(total.group(3))
        elif REROUTE.search(line):
            edges, rerouting = 0, True
        elif still_over:
            edges, rerouting = int(still_over.group(1)), False
        elif NONE_LEFT.search(line) and rerouting:
            edges, rerouting = 0, False
    if edges is None:
        raise ValueError("no Total line in the final congestion report")
    return 0 if rerouting else edges


def pending_keys(path):
    """Keys of the project's own rows: the first word of each line, for keys without a colon."""
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    listed = pending_keys(ROOT / "signoff" / "pending")
    failures = 0
    for level, work in LEVELS.items():
        logs = ROOT / work / "logs" / "ihp-sg13g2" / level / "base"
        for item, (report, figure, good) in ITEMS.items():
            key = f"flow-{level}-{item}"
            path = logs / report
            try:
                value = json.loads(path.read_text())[figure]
            except (OSError, ValueError, KeyError) as error:
                print(f"FAIL {key}: cannot read {figure} from {path.relative_to(ROOT)} ({error.__class__.__name__})")
                failures += 1
                continue
            passed = good(value)
            if passed and key in listed:
                print(f"FAIL {key}: {figure} = {value} passes, so its row in signoff/pending must go")
                failures += 1
            elif passed:
                print(f"pass {key}: {figure} = {value}")
            elif key in listed:
                print(f"open {key}: {figure} = {value}, listed in signoff/pending")
            else:
                print(f"FAIL {key}: {figure} = {value}, not listed in signoff/pending")
                failures += 1
        key = f"flow-{level}-overflow"
        path = logs / "5_1_grt.log"
        try:
            value = overflow_edges(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: cannot read the global-route overflow from {path.relative_to(ROOT)} ({error})")
            failures += 1
            continue
        if value == 0 and key in listed:
            print(f"FAIL {key}: no overflow, so its row in signoff/pending must go")
            failures += 1
        elif value == 0:
            print(f"pass {key}: global route over capacity on 0 gcell edges")
        elif key in listed:
            print(f"open {key}: global route over capacity on {value} gcell edges, listed in signoff/pending")
        else:
            print(f"FAIL {key}: global route over capacity on {value} gcell edges, not listed in signoff/pending")
            failures += 1
    print(f"flow gate: {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
