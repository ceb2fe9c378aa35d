"""Global-route overflow left by the flow's global route stage, read from the router's log."""
import re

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


# Hottest gcell: the router's figure for the tightest area of the stage's first global route, in
# percent of what detailed routing can fill there. Incremental routes print none.
TIGHTEST = re.compile(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% of what "
                      r"detailed routing can fill; ([\d.]+)% of the die is above 100%\.$")


def hottest_gcell(path):
    """Percent use and box (um) of the tightest area, from the log's last GRT-9011 line."""
    found = None
    for line in path.read_text().splitlines():
        if "GRT-9011" in line:
            match = TIGHTEST.search(line)
            if not match:
                raise ValueError(f"unparsed GRT-9011 line: {line.strip()}")
            found = match
    if found is None:
        raise ValueError("no GRT-9011 line")
    box = tuple(float(found.group(index)) for index in range(1, 5))
    return int(found.group(5)), box, float(found.group(6))
