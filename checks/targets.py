#!/usr/bin/env python3
import argparse
import functools
import json
import os
import re
import sys
import tomllib

UTILIZATION_PCT = 53.0
# The routed slice holds every cell, so the 1.5 points that the placement check leaves for the
# clock tree and the hold buffers no longer apply, and the routed figure must lie within 1 point.
# A point is about 129 um2 of cells on the 59.184 um core, or 1.1 um (21 sites) of width.
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 12.0
SLVT_SUFFIX = "_SL"
SLVT_MAX_PCT = 25.0
IR_MAX_PCT = 3.0
IR_SHARE_PCT = {"slice": 2.0, "top": 1.0}

# Fill and decap (CORE_SPACER in the kit's LEF), taps and end caps are left out of the SLVT count.
# Their number follows the free row length rather than the logic, and thousands of them would
# dilute the share.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}

# The specification's size estimates. The `cells` figure in each limits file is the size check's
# ceiling, set at twice the estimate, so it is not the figure to compare against.
CELLS_ESTIMATE = {"otoro_slice": 24000, "otoro_cgra": 15000}
PLACED_ESTIMATE = 207000
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
BUFFER_MASTER = re.compile(r"^(BUF|HB)[0-9x]")
LIMITS_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff")

tables = []


class Table:
    def __init__(self, target, source):
        self.target = target
        self.source = source
        self.rows = []
        tables.append(self)

    def add(self, item, figure, limit="", passed=None):
        verdict = "" if passed is None else ("PASS" if passed else "FAIL")
        self.rows.append({"item": item, "figure": figure, "limit": limit, "verdict": verdict})

    def failed(self):
        return any(row["verdict"] == "FAIL" for row in self.rows) or not any(row["verdict"] for row in self.rows)

    def show(self):
        print(f"\n{self.target}: {self.source}")
        header = {"item": "item", "figure": "figure", "limit": "limit", "verdict": "verdict"}
        widths = {key: max(len(row[key]) for row in self.rows + [header]) for key in header}
        for row in [header] + self.rows:
            print("  " + "  ".join(row[key].ljust(widths[key]) for key in header).rstrip())


def guarded(target):
    """Turns any failure to read an input into a failing row of the target's table."""

    def wrap(function):
        def run(*args, source=None):
            table = Table(target, source or args[0])
            try:
                function(table, *args)
            except Exception as error:  # noqa: BLE001, an unread input is a miss
                table.add("inputs", f"could not be read ({type(error).__name__}: {error})", "", False)

        return run

    return wrap


@functools.cache
def open_block(path):
    import odb

    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


# UTILIZATION
@guarded("utilization")
def check_utilization(table, path):
    from openroad import Design, Tech

    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    # Keep the Tech in a name: the Design holds no reference to it, and readDb crashes once it is gone.
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise ValueError(f"{path} holds no block")

    # routed
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
            and net.getITermCount() + net.getBTermCount() >= 2]
    unwired = [net for net in nets if net.getWire() is None]
    table.add("routing", f"{len(nets) - len(unwired)} of {len(nets)} connected nets wired",
              "all", bool(nets) and not unwired)

    # area by kind
    parts = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            part = "macros"
        elif master.isFiller() or master.getName().startswith("DECAP"):
            part = "fill"
        elif master.getType() == "CORE_WELLTAP":
            part = "taps"
        else:
            part = "cells"
        parts[part][0] += 1
        parts[part][1] += um2(block, master)
    for part, label in (("cells", "standard cells"), ("taps", "taps"), ("macros", "macros"),
                        ("fill", "fill and decap, left out")):
        table.add(label, f"{parts[part][1]:.1f} um2 ({parts[part][0]} instances)")

    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu / dbu
    table.add("core", f"{core_area:.1f} um2")

    # rsz gives the area in m2; its sum must be ours, or the two definitions differ
    counted = parts["cells"][1] + parts["taps"][1] + parts["macros"][1]
    design_area = float(design.evalTclString("rsz::design_area")) * 1e12
    table.add("report_design_area", f"{design_area:.1f} um2, counted {counted:.1f} um2", "same",
              abs(design_area - counted) <= 0.01)

    value = 100.0 * float(design.evalTclString("rsz::utilization"))
    table.add("utilization", f"{value:.3f}%", f"{UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}%",
              abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE)


# CHANNELS
@guarded("channels")
def check_channels(table, path, block_name, count):
    block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getMaster().getName() == block_name]
    table.add("slices", f"{len(slices)} of {block_name}", str(count), len(slices) == count)
    if not slices:
        return

    # row and order
    slices.sort(key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in slices]
    boxes = [[value / dbu for value in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
             for b in (inst.getBBox() for inst in slices)]
    expected = [f"u_slice_{index}" for index in range(len(slices))]
    order = f"{names[0]} to {names[-1]} by index" if names == expected else ", ".join(names)
    table.add("order west to east", order, "u_slice_0 first", names == expected)
    rows = {(round(box[1], 3), round(box[3], 3)) for box in boxes}
    table.add("one row", "y " + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(rows)), "one",
              len(rows) == 1)

    # channels
    for west, east, west_box, east_box in zip(names, names[1:], boxes, boxes[1:]):
        gap = east_box[0] - west_box[2]
        pitch = east_box[0] - west_box[0]
        figure = f"{gap:.3f} um, pitch {pitch:.3f} um" + (", overlap" if gap < 0 else "")
        table.add(f"{west} to {east}", figure, f"0 to {CHANNEL_MAX_UM} um", 0 <= gap <= CHANNEL_MAX_UM)


# SLVT
@guarded("slvt")
def check_slvt(table, path, label=None):
    block = open_block(path)
    logic = 0
    slvt = 0
    physical = 0
    physical_slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        is_slvt = master.getName().endswith(SLVT_SUFFIX)
        if master.getType() in PHYSICAL_TYPES or master.isFiller():
            physical += 1
            physical_slvt += is_slvt
        else:
            logic += 1
            slvt += is_slvt
    table.add("fill, decap, taps, left out", f"{physical} instances, {physical_slvt} SLVT")
    share = 100.0 * slvt / logic if logic else 100.0
    table.add(f"SLVT share of {label or block.getName()}", f"{share:.2f}% ({slvt} of {logic} cells)",
              f"at most {SLVT_MAX_PCT}%", logic > 0 and share <= SLVT_MAX_PCT)


# IR DROP
def read_ir(folder, rails):
    """Drop and supply per rail from one sign-off run's report.json and ir/ logs."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no ir figures: {path} is missing")
    with open(path) as text:
        report = json.load(text)
    check = report.get("checks", {}).get("ir")
    if check is None:
        skipped = " (listed as not run)" if "ir" in report.get("not_run", []) else ""
        raise ValueError(f"no ir figures: {path} has no ir check{skipped}")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"no ir figures: the ir check in {path} is '{check.get('status')}'")

    # drop per rail
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV", item["text"])
        if not found:
            raise ValueError(f"{path}: unparsed ir item '{item['name']}: {item['text']}'")
        drops[item["name"][5:]] = float(found.group(1))

    figures = {}
    supply = 0.0
    for rail in rails:
        if rail not in drops:
            raise ValueError(f"no ir figures for {rail} in {path}")
        log = os.path.join(folder, "ir", f"{rail}.log")
        if not os.path.isfile(log):
            raise FileNotFoundError(f"no ir figures: {log} is missing")
        with open(log) as text:
            content = text.read()
        lines = {}
        for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
            found = re.search(rf"^{key}\s*:\s*([0-9.eE+-]+)\s*(V|%)\s*$", content, re.MULTILINE)
            if not found:
                raise ValueError(f"{log}: no '{key}' line")
            lines[key] = float(found.group(1))
        # the log rounds to 0.01 %, report.json keeps five digits
        if abs(lines["Percentage drop"] - drops[rail]) > 0.006:
            raise ValueError(f"{path} gives {rail} {drops[rail]} %, {log} {lines['Percentage drop']} %")
        figures[rail] = {"pct": drops[rail], "mv": 1000.0 * lines["Worstcase IR drop"]}
        # a ground log gives 0 V, and its drop is a share of the power rail's supply
        supply = max(supply, lines["Supply voltage"])
    if supply <= 0:
        raise ValueError(f"no power rail among {', '.join(rails)} in {folder}/ir")
    return report.get("top", "?"), check["status"], supply, figures


@guarded("ir")
def check_ir(table, slice_folder, top_folder, rails):
    levels = {}
    supplies = {}
    for level, folder in (("slice", slice_folder), ("top", top_folder)):
        design, status, supplies[level], levels[level] = read_ir(folder, rails)
        table.add(f"{level} run", f"{design}, sign-off ir {status}")

    # percentages add only on one supply
    table.add("supply", f"{supplies['slice']:.3f} V in the slice, {supplies['top']:.3f} V in the top", "the same",
              abs(supplies["slice"] - supplies["top"]) <= 1e-6)
    for rail in rails:
        slice_rail, top_rail = levels["slice"][rail], levels["top"][rail]
        total = slice_rail["pct"] + top_rail["pct"]
        over = [level for level in levels if levels[level][rail]["pct"] > IR_SHARE_PCT[level]]
        figure = (f"{slice_rail['pct']:.3f}% slice + {top_rail['pct']:.3f}% top = {total:.3f}%"
                  f" ({slice_rail['mv'] + top_rail['mv']:.2f} mV)"
                  + "".join(f", {level} over its {IR_SHARE_PCT[level]}% share" for level in over))
        table.add(rail, figure, f"at most {IR_MAX_PCT}%", total <= IR_MAX_PCT)


# SIZE
def percent_from(value, estimate):
    share = 100.0 * (value - estimate) / estimate
    return f"{abs(share):.1f}% {'over' if share >= 0 else 'under'}"


def level_block(path, level):
    block = open_block(path)
    if block.getName() != level:
        raise ValueError(f"{path} holds {block.getName()}, not {level}")
    return block


# Logic is counted on the synthesized netlist, because the flow removes unused cells at floorplan and
# the netlist's buffers at global placement, then adds repair, tree and hold buffers of its own.
def logic_cells(path, level):
    block = level_block(path, level)
    count = 0
    for inst in block.getInsts():
        if inst.isPlaced():
            raise ValueError(f"{path} is placed, not a synthesized netlist")
        master = inst.getMaster()
        if (master.isBlock() or master.isFiller() or master.getType() in PHYSICAL_TYPES | TIE_TYPES
                or BUFFER_MASTER.match(master.getName())):
            continue
        count += 1
    if not count:
        raise ValueError(f"no logic cells in {path}")
    return count


def standard_cells(path, level):
    block = level_block(path, level)
    cells = 0
    unplaced = 0
    slices = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            slices += master.getName() == "otoro_slice"
        elif not master.isFiller() and master.getType() not in PHYSICAL_TYPES:
            cells += 1
            unplaced += not inst.isPlaced()
    if not cells or unplaced:
        raise ValueError(f"{unplaced} of {cells} standard cells in {path} are not placed")
    return cells, slices


def block_total(slice_path, top_path):
    slice_cells, _ = standard_cells(slice_path, "otoro_slice")
    top_cells, slices = standard_cells(top_path, "otoro_cgra")
    if not slices:
        raise ValueError(f"no otoro_slice instance in {top_path}")
    return slices, slice_cells, top_cells, slices * slice_cells + top_cells


def die_area_goal(path):
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise ValueError(f"{path} has no single die_area_um2 goal with a max")
    return float(goals[0]["max"])


@guarded("size")
def check_size(table, synth, placed, final, limits):
    # Each row is read on its own, so that one bad database fails its own rows and no others.
    def row(item, measure):
        try:
            figure, limit, passed = measure()
        except Exception as error:  # noqa: BLE001, an unread input is a miss
            figure, limit, passed = f"could not be read ({type(error).__name__}: {error})", "", False
        table.add(item, figure, limit, passed)

    # logic against the estimate
    for level in ("otoro_slice", "otoro_cgra"):
        def logic(level=level):
            count = logic_cells(synth[level], level)
            estimate = CELLS_ESTIMATE[level]
            return f"{count}, {percent_from(count, estimate)} ({synth[level]})", f"{estimate} (estimate)", None

        row(f"{level} logic cells", logic)

    # whole block, placed and routed
    def placed_total():
        slices, slice_cells, top_cells, total = block_total(placed["otoro_slice"], placed["otoro_cgra"])
        figure = (f"{slices} x {slice_cells} + {top_cells} = {total}, {percent_from(total, PLACED_ESTIMATE)}"
                  f" ({placed['otoro_slice']}, {placed['otoro_cgra']})")
        return figure, f"about {PLACED_ESTIMATE} (estimate)", None

    def routed_total():
        slices, slice_cells, top_cells, total = block_total(final["otoro_slice"], final["otoro_cgra"])
        figure = f"{slices} x {slice_cells} + {top_cells} = {total} ({final['otoro_slice']}, {final['otoro_cgra']})"
        return figure, "", None

    row("placed cells", placed_total)
    row("routed cells with trees and hold buffers", routed_total)

    # die area against the goal
    for name, level, path in (("otoro_slice", "otoro_slice", final["otoro_slice"]),
                              ("otoro_cgra", "otoro_cgra", final["otoro_cgra"]),
                              ("otoro_cgra narrow", "otoro_cgra", final["narrow"])):
        def die(level=level, path=path):
            goal = die_area_goal(limits[level])
            block = level_block(path, level)
            dbu = block.getDbUnitsPerMicron()
            box = block.getDieArea()
            area = box.dx() * box.dy()
            figure = f"{box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um = {area / dbu / dbu:.1f} um2 ({path})"
            return figure, f"at most {goal} um2 ({limits[level]})", 0 < area <= round(goal * dbu * dbu)

        row(f"{name} die area", die)


def size_arguments(command, routed=True):
    if routed:
        command.add_argument("--slice-db", required=True, help="routed slice")
        command.add_argument("--top-db", required=True, help="routed top, base revision")
    command.add_argument("--narrow-db", required=True, help="routed top, narrowed revision")
    command.add_argument("--slice-synth-db", required=True, help="the slice's synthesized netlist")
    command.add_argument("--top-synth-db", required=True, help="the top's synthesized netlist")
    command.add_argument("--slice-placed-db", required=True)
    command.add_argument("--top-placed-db", required=True, help="placed top, base revision")
    command.add_argument("--slice-limits", default=os.path.join(LIMITS_FOLDER, "otoro_slice.limits.toml"))
    command.add_argument("--top-limits", default=os.path.join(LIMITS_FOLDER, "otoro_cgra.limits.toml"))


def main():
    parser = argparse.ArgumentParser(description="Holds the built levels to the targets that sign-off does not judge.")
    parser.add_argument("--json", help="summary of every table")
    commands = parser.add_subparsers(dest="target", required=True)

    command = commands.add_parser("utilization", help="utilization of the routed slice")
    command.add_argument("--db", required=True)

    command = commands.add_parser("channels", help="channels between the slices in the top")
    command.add_argument("--db", required=True)
    command.add_argument("--block", default="otoro_slice")
    command.add_argument("--count", type=int, default=8)

    command = commands.add_parser("slvt", help="SLVT share of each level")
    command.add_argument("--db", required=True, action="append", help="one level's database, repeatable")

    command = commands.add_parser("ir", help="static IR drop of both levels added per rail")
    command.add_argument("--slice-report", required=True, help="the slice's sign-off --out folder")
    command.add_argument("--top-report", required=True, help="the top's sign-off --out folder")
    command.add_argument("--rails", nargs="+", default=["VDD", "VSS"])

    command = commands.add_parser("size", help="cells against the estimates, die area against the goals")
    size_arguments(command)

    command = commands.add_parser("all", help="every target")
    command.add_argument("--slice-db", required=True, help="routed slice")
    command.add_argument("--top-db", required=True)
    command.add_argument("--slice-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    size_arguments(command, routed=False)
    args = parser.parse_args()

    # The database targets need OpenROAD's Python, so a plain interpreter hands the command over.
    if args.target != "ir":
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-threads", "2", "-no_splash", "-python", "-no_init", "-exit",
                       os.path.abspath(__file__)] + sys.argv[1:]
            try:
                os.execvp(command[0], command)
            except OSError as error:
                print(f"FAIL inputs: openroad could not be started ({error})")
                sys.exit(1)

    # targets
    if args.target in ("utilization", "all"):
        check_utilization(args.db if args.target == "utilization" else args.slice_db)
    if args.target in ("channels", "all"):
        check_channels(args.db if args.target == "channels" else args.top_db,
                       getattr(args, "block", "otoro_slice"), getattr(args, "count", 8))
    if args.target in ("slvt", "all"):
        if args.target == "slvt":
            for path in args.db:
                check_slvt(path)
        else:
            # each level, and each revision of the top
            for path, label in ((args.slice_db, "otoro_slice"), (args.top_db, "otoro_cgra base"),
                                (args.narrow_db, "otoro_cgra narrow")):
                check_slvt(path, label)
    if args.target in ("ir", "all"):
        check_ir(args.slice_report, args.top_report, args.rails, source=f"{args.slice_report} and {args.top_report}")
    if args.target in ("size", "all"):
        check_size({"otoro_slice": args.slice_synth_db, "otoro_cgra": args.top_synth_db},
                   {"otoro_slice": args.slice_placed_db, "otoro_cgra": args.top_placed_db},
                   {"otoro_slice": args.slice_db, "otoro_cgra": args.top_db, "narrow": args.narrow_db},
                   {"otoro_slice": args.slice_limits, "otoro_cgra": args.top_limits},
                   source="synthesized, placed and routed databases of both levels")

    # tables and summary
    for table in tables:
        table.show()
    failed = [table for table in tables if table.failed()]
    print(f"\n{len(tables) - len(failed)} targets passed, {len(failed)} failed"
          + (f": {', '.join(table.target for table in failed)}" if failed else ""))

    if args.json:
        summary = {"verdict": "fail" if failed else "pass",
                   "targets": [{"target": table.target, "input": table.source,
                                "verdict": "fail" if table.failed() else "pass", "rows": table.rows}
                               for table in tables]}
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as text:
            json.dump(summary, text, indent=1)
            text.write("\n")
    sys.exit(1 if failed or not tables else 0)


main()
