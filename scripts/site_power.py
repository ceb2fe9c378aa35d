#!/usr/bin/env python3
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
REPAIR = re.compile(r"(rebuffer|fanout|hold|input|output|load_slew|max_cap)\d+$")
BIT = re.compile(r"\[\d+\]")
CALIBRATION = 0.03  # this method against sign-off's figure, on the same site copy
MIN_SHARE = 95.0
UNITS_SHOWN = 6
REGISTERS_SHOWN = 6


def fail(message):
    print(f"site_power: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with its header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not table:
        fail(f"{path} holds no instance")
    return table


def read_summary(path):
    summary = {}
    try:
        for line in Path(path).read_text().splitlines():
            key, _, value = line.partition(" ")
            summary[key] = value
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in ("pins", "annotated", "total_mw"):
        if key not in summary:
            fail(f"{path} has no {key}")
    return summary


def read_figure(path):
    try:
        return float(json.loads(Path(path).read_text())["figures"]["power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figure in {path}: {error}")


def read_goal(path):
    try:
        goals = tomllib.loads(Path(path).read_text()).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    found = [goal["max"] for goal in goals if goal.get("figure") == "power_mw"]
    if len(found) != 1:
        fail(f"{path} has {len(found)} power goals")
    return float(found[0])


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clk_core tree"
    if REPAIR.search(name):
        return "repair buffers, no prefix"
    return "other cells, no prefix"


def register_of(name, cell):
    if not SEQUENTIAL.match(cell):
        return None
    return BIT.sub("[*]", name.split("$")[0])


def sums(table, key):
    result = collections.Counter()
    for name, (cell, power) in table.items():
        group = key(name, cell)
        if group is not None:
            result[group] += power
    return result


def changes(table, reference, key, count):
    ours = sums(table, key)
    theirs = sums(reference, key)
    groups = sorted(set(ours) | set(theirs), key=lambda group: -abs(ours[group] - theirs[group]))
    return [(group, ours[group], ours[group] - theirs[group]) for group in groups[:count]]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: site_power.py WORK SITE_RUN TOP_RUN SITE...")
    work, site_run, top_run = (Path(argument) for argument in sys.argv[1:4])
    sites = sys.argv[4:]
    if "u_site0" not in sites:
        fail("u_site0, the copy of sign-off's run, must be among the sites")

    # INPUTS
    signoff = read_table(site_run / "power/instances.tsv")
    site_figure = read_figure(site_run / "report.json")
    top_figure = read_figure(top_run / "report.json")
    site_goal = read_goal("signoff/dss_site.toml")
    top_goal = read_goal("signoff/dss_top.toml")
    tables = {site: read_table(work / site / "instances.tsv") for site in sites}
    summaries = {site: read_summary(work / site / "summary.txt") for site in sites}
    for site in sites:
        missing = set(signoff) ^ set(tables[site])
        if missing:
            fail(f"{site} and sign-off's table differ in {len(missing)} instances, such as {sorted(missing)[0]}")
    power = {site: sum(value for _, value in tables[site].values()) for site in sites}
    own_share = top_figure - 4 * site_figure
    failures = []

    # BY SITE COPY
    print(f"sign-off: site {site_figure:.3f} mW, top {top_figure:.3f} mW, top's own share {own_share:.3f} mW")
    print(f"{'copy':8s} {'mW':>8s} {'to sign-off':>12s} {'to u_site0':>11s} {'calibrated':>11s} {'pins':>7s} {'annotated':>10s}")
    for site in sites:
        summary = summaries[site]
        share = 100.0 * int(summary["annotated"]) / int(summary["pins"])
        calibrated = site_figure + power[site] - power["u_site0"]
        print(f"{site:8s} {power[site]:8.3f} {power[site] - site_figure:+12.3f} {power[site] - power['u_site0']:+11.3f} "
              f"{calibrated:11.3f} {summary['pins']:>7s} {share:9.2f}%")
        if abs(power[site] - float(summary["total_mw"])) > 0.001:
            failures.append(f"{site}: its table gives {power[site]:.4f} mW, its summary {summary['total_mw']}")
        if share < MIN_SHARE:
            failures.append(f"{site} annotates {share:.2f}% of the pins, under {MIN_SHARE:.0f}%")

    # CALIBRATION
    error = (power["u_site0"] - site_figure) / site_figure
    print(f"calibration: u_site0 {power['u_site0']:.3f} mW against sign-off's {site_figure:.3f} mW, {100 * error:+.2f}%")
    if abs(error) > CALIBRATION:
        failures.append(f"u_site0 misses sign-off's figure by {100 * error:+.2f}%, over {100 * CALIBRATION:.0f}%")

    # UNITS AND REGISTERS
    base = tables["u_site0"]
    for site in sites:
        print(f"\n{site}: units, mW, to sign-off, to u_site0")
        to_base = dict((group, change) for group, _, change in changes(tables[site], base, lambda n, c: unit_of(n), 10**6))
        for group, value, change in changes(tables[site], signoff, lambda n, c: unit_of(n), UNITS_SHOWN):
            print(f"  {group:30s} {value:8.3f} {change:+8.3f} {to_base.get(group, 0.0):+8.3f}")
        print(f"{site}: registers, mW, to sign-off, to u_site0")
        to_base = dict((group, change) for group, _, change in changes(tables[site], base, register_of, 10**6))
        for group, value, change in changes(tables[site], signoff, register_of, REGISTERS_SHOWN):
            print(f"  {group:40s} {value:8.3f} {change:+8.3f} {to_base.get(group, 0.0):+8.3f}")

    # TOP AND GOALS
    # The top is figured twice, from this run's figures as they are and from sign-off's figure
    # moved by each copy's difference to u_site0
    if set(sites) == {"u_site0", "u_site1", "u_site2", "u_site3"}:
        top_raw = own_share + sum(power.values())
        top_calibrated = top_figure + sum(power[site] - power["u_site0"] for site in sites)
        print(f"\ntop with each copy at its own activity: {top_raw:.3f} mW as measured, "
              f"{top_calibrated:.3f} mW calibrated, goal at most {top_goal} mW")
        if max(top_raw, top_calibrated) > top_goal:
            failures.append(f"the top by site copy reaches {max(top_raw, top_calibrated):.3f} mW, over {top_goal} mW")
    else:
        print("\ntop: not figured, since not all four copies ran")
    busiest = max(sites, key=lambda site: power[site])
    busiest_calibrated = site_figure + power[busiest] - power["u_site0"]
    print(f"busiest copy {busiest}: {power[busiest]:.3f} mW as measured, {busiest_calibrated:.3f} mW calibrated, "
          f"goal at most {site_goal} mW")
    if max(power[busiest], busiest_calibrated) > site_goal:
        failures.append(f"{busiest} reaches {max(power[busiest], busiest_calibrated):.3f} mW, over {site_goal} mW")

    for message in failures:
        print(f"site_power: FAIL {message}")
    if failures:
        sys.exit(1)
    print("site_power: pass")


if __name__ == "__main__":
    main()
