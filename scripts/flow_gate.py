#!/usr/bin/env python3
"""Router violations, global-route overflow, the hottest gcell and final slack of each level's flow,
held against tb/pending."""
import json
import pathlib
import sys

ROOT_FOR_TOOLS = pathlib.Path(__file__).resolve().parent.parent / "tools"
sys.path.insert(0, str(ROOT_FOR_TOOLS))
from route_log import hottest_gcell, overflow_edges  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = {"dss_site": "build/site", "dss_top": "build/top"}

# ITEMS
# Each item reads one figure of the flow's own metrics; a figure that is missing fails.
ITEMS = {
    "router-drc": ("5_2_route.json", "detailedroute__route__drc_errors", lambda value: value == 0),
    "setup": ("6_report.json", "finish__timing__setup__ws", lambda value: value >= 0),
    "hold": ("6_report.json", "finish__timing__hold__ws", lambda value: value >= 0),
}
HOTTEST_GCELL_MAX = 100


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


# A passing item must not stand in tb/pending, and a failing one must; returns 1 on a failure
def judge(key, passed, text, listed):
    if passed and key in listed:
        print(f"FAIL {key}: {text} passes, so its row in tb/pending must go")
        return 1
    if passed:
        print(f"pass {key}: {text}")
        return 0
    if key in listed:
        print(f"open {key}: {text}, listed in tb/pending")
        return 0
    print(f"FAIL {key}: {text}, not listed in tb/pending")
    return 1


def main():
    listed = pending_keys(ROOT / "tb" / "pending")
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
            failures += judge(key, good(value), f"{figure} = {value}", listed)
        key = f"flow-{level}-overflow"
        path = logs / "5_1_grt.log"
        try:
            value = overflow_edges(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: cannot read the global-route overflow from {path.relative_to(ROOT)} ({error})")
            failures += 1
            continue
        failures += judge(key, value == 0, f"global route over capacity on {value} gcell edges", listed)
        key = f"flow-{level}-hottest-gcell"
        try:
            use, box, share = hottest_gcell(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: cannot read the hottest gcell from {path.relative_to(ROOT)} ({error})")
            failures += 1
            continue
        text = f"hottest gcell at {use}% of detailed routing's capacity, {box} um, {share}% of the die over 100%"
        failures += judge(key, use <= HOTTEST_GCELL_MAX, text, listed)
    print(f"flow gate: {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
