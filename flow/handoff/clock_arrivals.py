"""Gathers each revision's clock arrivals at every corner from the top views' sessions
(flow/handoff/top_views.tcl writes one table a session) into one CSV of the hand-off, and prints
it as a table for the integration notes."""
import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True, help="the views' work folder (HANDOFF_WORK)")
parser.add_argument("--out", required=True, help="CSV to write")
parser.add_argument("--slews", required=True, help="CSV of the mean arrivals against the clock pins' slew, to write")
parser.add_argument("--run", default="", help="name of the run, for the table's title")
args = parser.parse_args()

REVISIONS = ("base", "narrow")
CORNERS = ("slow", "typical", "fast")
FIELDS = ("clock", "corner", "mean_arrival_ps", "min_rise_ps", "max_rise_ps")

rows = []
for revision in REVISIONS:
    for corner in CORNERS:
        path = Path(args.work) / f"{revision}_{corner}.clocks.tsv"
        if not path.is_file():
            sys.exit(f"clock arrivals: {path} is missing")
        with open(path, newline="") as stream:
            table = list(csv.DictReader(stream, delimiter="\t"))
        if tuple(table[0].keys() if table else ()) != FIELDS:
            sys.exit(f"clock arrivals: {path} has no header {FIELDS}")
        clocks = {row["clock"]: row for row in table}
        if set(clocks) != {"clk", "axil_clk"} or len(table) != 2:
            sys.exit(f"clock arrivals: {path} holds {sorted(clocks)}, not clk and axil_clk once each")
        for row in table:
            if row["corner"] != corner:
                sys.exit(f"clock arrivals: {path} names corner {row['corner']}")
            values = [float(row[key]) for key in FIELDS[2:]]
            if values[1] > values[2]:
                sys.exit(f"clock arrivals: {path}: {row['clock']} earliest {values[1]} ps after its latest {values[2]} ps")
            rows.append({"revision": revision, **row})

with open(args.out, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=("revision",) + FIELDS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)

corner_name = {"slow": "SS", "typical": "TT", "fast": "FF"}
print(f".. list-table:: Clock arrivals, {args.run or 'run not named'}\n   :header-rows: 1\n")
for head in ("revision", "corner", "``clk`` earliest (ps)", "``clk`` latest (ps)", "``clk`` mean (ps)",
             "``axil_clk`` earliest to latest (ps)", "``axil_clk`` mean (ps)"):
    print(f"   {'*' if head == 'revision' else ' '} - {head}")
for revision in REVISIONS:
    for corner in CORNERS:
        clk, axil = (next(row for row in rows if row["revision"] == revision and row["corner"] == corner
                          and row["clock"] == name) for name in ("clk", "axil_clk"))
        cells = [revision if revision == "base" else "narrowed", corner_name[corner],
                 f"{float(clk['min_rise_ps']):.1f}", f"{float(clk['max_rise_ps']):.1f}",
                 f"{float(clk['mean_arrival_ps']):.1f}",
                 f"{float(axil['min_rise_ps']):.1f} to {float(axil['max_rise_ps']):.1f}",
                 f"{float(axil['mean_arrival_ps']):.1f}"]
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print(f"     - {cell}")
print(f"\nclock arrivals: {len(rows)} rows written to {args.out}", file=sys.stderr)

# MEAN ARRIVAL AGAINST THE CLOCK PIN'S SLEW
SLEW_FIELDS = ("clock", "corner", "slew_ps", "mean_arrival_ps")
slews = []
for revision in REVISIONS:
    for corner in CORNERS:
        path = Path(args.work) / f"{revision}_{corner}.slews.tsv"
        if not path.is_file():
            sys.exit(f"clock arrivals: {path} is missing")
        with open(path, newline="") as stream:
            table = list(csv.DictReader(stream, delimiter="\t"))
        if tuple(table[0].keys() if table else ()) != SLEW_FIELDS:
            sys.exit(f"clock arrivals: {path} has no header {SLEW_FIELDS}")
        for row in table:
            if row["corner"] != corner or row["clock"] not in ("clk", "axil_clk"):
                sys.exit(f"clock arrivals: {path} names {row['clock']} at corner {row['corner']}")
            slews.append({"revision": revision, **row})
steps = sorted({int(row["slew_ps"]) for row in slews})
if not steps or steps[0] != 0 or len(slews) != len(REVISIONS) * len(CORNERS) * 2 * len(steps):
    sys.exit(f"clock arrivals: the slew tables do not hold every clock at the same slews, starting at 0 ps")

with open(args.slews, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=("revision",) + SLEW_FIELDS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(slews)

def mean(revision, corner, clock, slew):
    return next(float(row["mean_arrival_ps"]) for row in slews if row["revision"] == revision
                and row["corner"] == corner and row["clock"] == clock and int(row["slew_ps"]) == slew)

print(f"\n.. list-table:: Mean register arrival against the slew at the clock pin, ps later than with none, {args.run or 'run not named'}\n   :header-rows: 1\n")
print("   * - revision\n     - corner\n     - clock")
for slew in steps[1:]:
    print(f"     - slew {slew} ps")
for revision in REVISIONS:
    for corner in CORNERS:
        for clock in ("clk", "axil_clk"):
            print(f"   * - {revision if revision == 'base' else 'narrowed'}\n     - {corner_name[corner]}\n     - ``{clock}``")
            for slew in steps[1:]:
                print(f"     - {mean(revision, corner, clock, slew) - mean(revision, corner, clock, 0):.1f}")
print(f"clock arrivals: {len(slews)} rows written to {args.slews}", file=sys.stderr)
