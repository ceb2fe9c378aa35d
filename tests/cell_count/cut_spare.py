#!/usr/bin/env python3
"""Writes a copy of a level's final netlist with the output of its first spare in use left open,
so that the netlist counts that spare as free while the DEF does not."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spares  # noqa: E402

def_file, netlist, out = sys.argv[1:4]
cells, pins, nets = spares.read_def(def_file)
used = sorted(name for name, state in spares.states(cells, pins, nets).items()
              if state == "used" and not spares.TIE.match(cells[name]))
if not used:
    sys.exit(f"cut_spare: no spare in use in {def_file}")
name = used[0]
text = Path(netlist).read_text()
statement = re.compile(r"(\b" + re.escape(cells[name]) + r"\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
match = statement.search(text)
if not match:
    sys.exit(f"cut_spare: {name} not found in {netlist}")
body, count = re.subn(r"\.(" + "|".join(spares.OUTPUT_PINS) + r")\s*\(\s*[^()]*?\s*\)", r".\1()", match.group(2))
if count == 0:
    sys.exit(f"cut_spare: {name} has no output pin in {netlist}")
Path(out).write_text(text[:match.start(2)] + body + text[match.end(2):])
print(f"cut_spare: {name} ({cells[name]}) left with its output open in {out}")
