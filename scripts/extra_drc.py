#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# DECKS
# Each deck: its file, its own switches, rules that its report must declare, and a line that its
# log must hold once it has run to its end.
DECKS = {
    "maximal": ("sg13g2_maximal.drc", {}, {"NW.a", "LU.a", "Slt.h4", "LBE.f"},
                r"KLayout DRC run for maximum ruleSet completed"),
    "density": ("density.drc", {"density_sanity": "true"}, set(),
                r"KLayout DRC run for density table completed"),
    "antenna": ("antenna.drc", {}, {"Ant.a", "Ant.b_TopMetal2", "Ant.g", "Ant.i"},
                r"Executing rule Ant\.i"),
    "antenna_strict": (None, {}, {"Ant.a", "Ant.b_TopMetal2", "Ant.g", "Ant.i"},
                       r"Executing rule Ant\.i"),
}

# The stricter antenna deck counts a diode only where the metal up to the layer in question
# reaches it, and holds every net to the limit without a diode. The kit's deck takes a diode
# anywhere on the net, so a gate whose diode only a higher metal joins passes there.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"(?m)^ *script_dir = .*$", f"  script_dir = '{KIT}'"),
]

GEOMETRY = {"polygon", "box", "edge", "edge-pair", "path", "point"}
DETAIL = {"text", "float", "int"}


class CannotRun(Exception):
    pass


def strict_antenna_deck(folder):
    text = (KIT / "antenna.drc").read_text()
    for pattern, replacement in STRICT_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CannotRun(f"the kit's antenna.drc has {count} places for /{pattern}/, where the strict copy expects one")
    deck = folder / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(name, gds, top, folder, mode, minutes, megabytes):
    file, switches, _, _ = DECKS[name]
    deck = strict_antenna_deck(folder) if file is None else KIT / file
    report, log = folder / f"{name}.lyrdb", folder / f"{name}.log"
    report.unlink(missing_ok=True)
    values = {"input": gds, "topcell": top, "report": report, "log": folder / f"{name}.deck.log",
              "threads": 1, "run_mode": mode} | switches
    # The extra rule set prints each rule's count, which Ruby holds back until the deck ends. A
    # macro run ahead of the deck unbuffers it, so the log shows how far a long run has come.
    unbuffer = folder / "unbuffered.rb"
    unbuffer.write_text("$stdout.sync = true\n")
    argv = ["klayout", "-b", "-rm", str(unbuffer), "-r", str(deck)]
    argv += [word for key, value in values.items() for word in ("-rd", f"{key}={value}")]
    (folder / f"{name}.cmd").write_text(" ".join(argv) + "\n")
    start, peak = time.monotonic(), 0
    with open(log, "w") as output:
        process = subprocess.Popen(argv, stdout=output, stderr=subprocess.STDOUT)
        while process.poll() is None:
            if time.monotonic() - start > minutes * 60:
                process.kill()
                process.wait()
                raise CannotRun(f"{name} did not end within {minutes} minutes; see {log}")
            peak = max(peak, resident_peak(process.pid))
            if peak > megabytes:
                process.kill()
                process.wait()
                raise CannotRun(f"{name} held over {megabytes} MB and was stopped; see {log}")
            time.sleep(2)
    return process.returncode, time.monotonic() - start, peak


def resident_peak(pid):
    """Peak resident memory of a running process in MB, 0 once it has gone."""
    try:
        status = Path(f"/proc/{pid}/status").read_text()
    except OSError:
        return 0
    found = re.search(r"VmHWM:\s+(\d+) kB", status)
    return int(found[1]) // 1024 if found else 0


def read_report(name, top, folder):
    """The markers of one deck's report: [(rule, cell, box, details)], box in um in the cell's own
    coordinates, details the marker's 'name : value' text lines."""
    _, _, declared, finished = DECKS[name]
    report, log = folder / f"{name}.lyrdb", folder / f"{name}.log"
    if not re.search(finished, log.read_text(errors="replace")):
        raise CannotRun(f"{name} stopped before its end; see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"{name} left no readable report: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise CannotRun(f"{report} is no report on {top}")
    rules = {category.findtext("name", "").strip("'\"") for category in root.iterfind(".//categories/category")}
    if missing := declared - rules:
        raise CannotRun(f"{name} did not run the rules {', '.join(sorted(missing))}; see {log}")

    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        cell = (item.findtext("cell") or top).split(":")[0]
        points, details = [], {}
        for value in item.iterfind("values/value"):
            kind, _, shape = (value.text or "").partition(":")
            if kind in GEOMETRY:
                found = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shape)
                if not found:
                    raise CannotRun(f"{name}: marker of {rule} with an unreadable {kind}: {shape[:80]}")
                points += [(float(x), float(y)) for x, y in found]
            elif kind == "text" and (line := re.match(r"\s*'?(\w+)\s*:\s*(.*?)'?\s*$", shape)):
                details[line[1]] = line[2]
            elif kind not in DETAIL:
                raise CannotRun(f"{name}: marker of {rule} with a value of unknown kind: {(value.text or '')[:80]}")
        if not rule or not points:
            raise CannotRun(f"{name}: a marker without rule or place in {report}")
        xs, ys = zip(*points)
        markers.append((rule, cell, (min(xs), min(ys), max(xs), max(ys)), details))
    return rules, markers


def under(layout, cell_name, box):
    """What lies under a marker: the leaf cells placed there, and 'own' where the marker's cell has
    shapes of its own there too (wires, grid, pins). A leaf cell speaks for itself, and a window of
    density has no one cause."""
    cell = layout.cell(cell_name)
    if cell is None:
        return "cell not in the GDS"
    if cell.child_instances() == 0:
        return ""
    area = db.DBox(*box).enlarged(0.005, 0.005)
    if area.width() * area.height() > 2500:
        return "window"
    area = area.to_itype(layout.dbu)
    names = set()
    instances = db.RecursiveInstanceIterator(layout, cell, area)
    instances.overlapping = True
    while not instances.at_end():
        name = instances.inst_cell().name
        if not name.startswith("VIA_") and instances.inst_cell().child_instances() == 0:
            names.add(name)
        instances.next()
    own = any(not cell.shapes(layer).is_empty() and
                next(iter(cell.shapes(layer).each_overlapping(area)), None) is not None
                for layer in layout.layer_indexes())
    found = sorted(names)[:4] + ["..."] * (len(names) > 4) + ["own"] * own
    return " ".join(found)


def density_figure(details):
    """Coverage in percent from a density marker's lines, or None where it has none. The layer's
    area over the outline's or window's area keeps the digits that ratio_percent rounds away, so a
    ceiling of 0 sees a single shape."""
    area = details.get("chip_area_um2", details.get("window_area_um2"))
    if area is None and "ratio_percent" not in details:
        return None
    try:
        figure = 100 * float(details["layer_area_um2"]) / float(area)
        printed = float(details["ratio_percent"])
    except (KeyError, TypeError, ValueError, ZeroDivisionError):
        return None
    return figure if abs(figure - printed) < 0.001 else None


def bound(row, key, path, number):
    text = (row.get(key) or "").strip()
    if not text:
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}:{number}: {key} '{text}' is no number")


def read_accepted(path, top):
    """Rows of the accepted list for this level; each needs a rule, a cell, a box and a reason. A
    row of a marker that carries a figure also holds it to a floor or a ceiling in percent."""
    rows = []
    with open(path, newline="") as file:
        for number, row in enumerate(csv.DictReader(file), start=2):
            if row.get("level") != top:
                continue
            try:
                box = tuple(float(row[key]) for key in ("left", "bottom", "right", "top"))
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: no box in um")
            if not all(row.get(key, "").strip() for key in ("deck", "rule", "cell", "reason")):
                raise CannotRun(f"{path}:{number}: deck, rule, cell and reason are all needed")
            limits = (bound(row, "floor_pct", path, number), bound(row, "ceiling_pct", path, number))
            rows.append((number, row["deck"], row["rule"], row["cell"], box, row["reason"], limits))
    return rows


def held_to_bounds(row, figure, path):
    """Why an accepted row does not cover its marker's figure, or '' where it does."""
    number, floor, ceiling = row[0], *row[6]
    name = f"{path}:{number} ({row[2]} in {row[3]})"
    if figure is None:
        if floor is None and ceiling is None:
            return ""
        return f"{name} bounds a figure, and its marker gives none that can be read"
    if floor is None and ceiling is None:
        return f"{name} accepts a figure of {figure:.4f}% with neither floor_pct nor ceiling_pct"
    if floor is not None and figure < floor:
        return f"{name}: {figure:.4f}% is under its floor of {floor:g}%"
    if ceiling is not None and figure > ceiling:
        return f"{name}: {figure:.4f}% is over its ceiling of {ceiling:g}%"
    return ""


def shown_bounds(limits):
    shown = [f"{name} {value:g}%" for name, value in zip(("floor", "ceiling"), limits) if value is not None]
    return f" ({', '.join(shown)})"


def inside(box, area):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


def main():
    parser = argparse.ArgumentParser(description="The kit's DRC decks that sign-off leaves out, on one level's GDS")
    parser.add_argument("gds", type=Path)
    parser.add_argument("top")
    parser.add_argument("out", type=Path)
    parser.add_argument("--accepted", type=Path, required=True)
    parser.add_argument("--decks", default=",".join(DECKS))
    parser.add_argument("--mode", choices=("deep", "flat"), default="deep")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=int, default=300)
    parser.add_argument("--megabytes", type=int, default=14000, help="memory at which a deck is stopped")
    parser.add_argument("--report-only", action="store_true", help="read the reports of an earlier run again")
    args = parser.parse_args()
    names = args.decks.split(",")
    level = args.top

    try:
        if unknown := set(names) - set(DECKS):
            raise CannotRun(f"no deck named {', '.join(sorted(unknown))}")
        if not args.gds.is_file():
            raise CannotRun(f"{args.gds} does not exist")
        accepted = read_accepted(args.accepted, level)
    except CannotRun as error:
        print(f"extra_drc: FAIL {level}: {error}")
        return 1
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # RUNS
    # One thread a deck, at most --jobs decks at once
    lanes, results = threading.Semaphore(args.jobs), {}

    def one(name):
        if args.report_only:
            results[name] = (0, None, None)
            return
        with lanes:
            try:
                results[name] = run_deck(name, args.gds.resolve(), level, args.out, args.mode, args.minutes,
                                         args.megabytes)
            except (CannotRun, OSError) as error:
                results[name] = error

    workers = [threading.Thread(target=one, args=(name,)) for name in names]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    # REPORTS
    failures, markers, summary = [], [], []
    for name in names:
        result = results[name]
        if isinstance(result, Exception):
            failures.append(str(result))
            continue
        code, seconds, peak = result
        try:
            if code != 0:
                raise CannotRun(f"{name} exited with {code}; see {args.out / (name + '.log')}")
            rules, found = read_report(name, level, args.out)
        except CannotRun as error:
            failures.append(str(error))
            summary.append((name, seconds and round(seconds), peak, "", ""))
            continue
        summary.append((name, seconds and round(seconds), peak, len(rules), len(found)))
        markers += [(name, *marker) for marker in found]

    # ACCEPTED MARKERS
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        print(f"extra_drc: FAIL {level}: {args.gds} is not a readable layout: {str(error)[:200]}")
        return 1
    used, rows, figures = set(), [], []
    for deck, rule, cell, box, details in markers:
        reason = next((row for row in accepted if row[1:4] == (deck, rule, cell) and inside(box, row[4])), None)
        figure = density_figure(details)
        if reason:
            used.add(reason[0])
            held = held_to_bounds(reason, figure, args.accepted)
            if held:
                failures.append(held)
                reason = None
            elif figure is not None:
                figures.append(f"{deck} {rule} in {cell}: {figure:.4f}%{shown_bounds(reason[6])}")
        rows.append((level, deck, rule, cell, *(f"{value:.3f}" for value in box),
                     "" if figure is None else f"{figure:.4f}", under(layout, cell, box), reason[5] if reason else ""))
    failures += [f"{args.accepted}:{row[0]} matches no marker of {row[1]} {row[2]} in {row[3]}"
                 for row in accepted if row[0] not in used and row[1] in names]

    with open(args.out / "markers.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "deck", "rule", "cell", "left", "bottom", "right", "top", "figure_pct", "under",
                         "accepted"])
        writer.writerows(rows)
    # A second reading keeps the times of the run
    with open(args.out / ("summary_again.csv" if args.report_only else "summary.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["deck", "seconds", "peak_mb", "rules", "markers"])
        writer.writerows(summary)

    # VERDICT
    for name, seconds, peak, rules, count in summary:
        state = f"{rules} rules, {count} markers" if rules != "" else "no readable result"
        spent = f"{seconds} s, {peak} MB" if seconds is not None else "report read again"
        print(f"extra_drc: {level} {name}: {spent}, {state}")
    counts = {}
    for _, deck, rule, cell, *_, reason in rows:
        key = (deck, rule, cell, "accepted" if reason else "not accepted")
        counts[key] = counts.get(key, 0) + 1
    for (deck, rule, cell, state), count in sorted(counts.items()):
        print(f"extra_drc: {level} {deck} {rule} in {cell}: {count} ({state})")
    for line in figures:
        print(f"extra_drc: {level} {line}")
    open_markers = sum(1 for row in rows if not row[-1])
    if open_markers:
        failures.append(f"{open_markers} markers are not in {args.accepted}; see {args.out / 'markers.csv'}")
    for failure in failures:
        print(f"extra_drc: {level}: {failure}")
    print(f"extra_drc: {'FAIL' if failures else 'PASS'} {level}: {len(rows)} markers, {len(rows) - open_markers} accepted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
