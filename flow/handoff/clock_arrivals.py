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
