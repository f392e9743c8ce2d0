import argparse
import bisect
import fnmatch
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

import odb

TOLERANCE = 0.001  # um, the manufacturing grid
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP"}

# every key a target table may hold; any other is a miss, so that no target goes unchecked
SCHEMA = {
    "outline": {"height", "narrowed_pct", "settings"},
    "utilization": {"target_pct", "cells_um2", "tolerance_pct"},
    "layers": {"top_signal", "top_supply", "supply_pins"},
    "supply": {"power", "ground"},
    "macros": {"order", "edge", "pins_face", "halo_x", "halo_y", "orient", "row"},
    "pins": {"ports", "side", "layer", "clear_of_north_pct"},
    "centered": {"port", "within"},
    "straight": {"rows", "pairs"},
    "scan": {"flops", "scan_flops", "swap_hook", "dont_use"},
    "taps": {"masters", "distance"},
    "vt": {"slvt_suffix", "slvt_max_pct"},
}

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def check(item):
    """Run one group of items; a group that raises is a miss, never a pass."""

    def wrap(function):
        def run(*args):
            try:
                function(*args)
            except Exception as error:  # noqa: BLE001, any failure to read is a miss
                report(False, item, f"could not be checked ({type(error).__name__}: {error})")

        return run

    return wrap


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            found = re.match(r"^([A-Z][A-Z0-9_]*): ?(.*)$", line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            settings[found.group(1)] = found.group(2).strip()
    return settings


class Block:
    def __init__(self, path, legal):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.legal = legal
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def level(self, name):
        layer = self.tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise ValueError(f"no routing layer {name}")
        return layer.getRoutingLevel()

    def signal_pins(self):
        return [b for b in self.block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]

    def pin_boxes(self, bterm):
        return [(box.getTechLayer().getName(), self.box(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]

    def supply_shapes(self, net_name=None):
        """Supply wires and vias as (top layer name, bottom layer name, box), of one net or all."""
        shapes = []
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND") or net_name not in (None, net.getName()):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        shapes.append((via.getTopLayer().getName(), via.getBottomLayer().getName(), self.box(box)))
                    else:
                        name = box.getTechLayer().getName()
                        shapes.append((name, name, self.box(box)))
        return shapes


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def touches(a, b):
    return a[0] <= b[2] + TOLERANCE and b[0] <= a[2] + TOLERANCE and a[1] <= b[3] + TOLERANCE and b[1] <= a[3] + TOLERANCE


def bloat(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def check_schema(targets):
    unknown = []
    for section, value in targets.items():
        if section not in SCHEMA:
            unknown.append(section)
            continue
        for table in value if isinstance(value, list) else [value]:
            unknown += [f"{section}.{key}" for key in table if key not in SCHEMA[section]]
    report(not unknown, "targets keys", f"unknown: {', '.join(unknown)}" if unknown else "all known")


@check("outline")
def check_outline(design, targets, settings):
    die = design.box(design.die)
    core = design.box(design.core)
    height = die[3] - die[1]
    if "height" in targets["outline"]:
        want = targets["outline"]["height"]
        report(abs(height - want) <= TOLERANCE, "outline height", f"{height:.3f} um, target {want:.3f} um")
    elif "row" not in targets.get("macros", {}):
        raise ValueError("the outline needs a height, or a macro row to take it from")
    if targets["outline"].get("settings", False):
        for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
            given = tuple(float(v) for v in settings[key].split())
            same = len(given) == 4 and all(abs(a - b) <= TOLERANCE for a, b in zip(given, box))
            report(same, f"outline {key}", f"database {' '.join(f'{v:.3f}' for v in box)}, flow {settings[key]}")


@check("utilization")
def check_utilization(design, targets, settings):
    # as report_design_area counts it: every instance but fill, over the core
    area = 0.0
    for inst in design.insts:
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        area += design.um(master.getWidth()) * design.um(master.getHeight())
    core = design.box(design.core)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = 100.0 * area / core_area
    spec = targets["utilization"]
    if ("target_pct" in spec) == ("cells_um2" in spec):
        raise ValueError("utilization needs exactly one of target_pct and cells_um2")
    if "cells_um2" in spec:
        # the macros as the database has them, from their views, and the planned standard cells
        macro_area = sum(design.um(m.getMaster().getWidth()) * design.um(m.getMaster().getHeight())
                         for m in design.macros)
        want = round(100.0 * (macro_area + spec["cells_um2"]) / core_area, 2)
        basis = f"macros {macro_area:.0f} um2 and cells {spec['cells_um2']} um2, "
    else:
        want = spec["target_pct"]
        basis = ""
    tolerance = spec["tolerance_pct"]
    report(abs(value - want) <= tolerance, "utilization",
           f"{value:.2f}% ({area:.0f} of {core_area:.0f} um2), target {basis}{want}% +- {tolerance}")


@check("macros")
def check_macros(design, targets, settings):
    spec = targets["macros"]
    die = design.box(design.die)
    core = design.box(design.core)
    found = Counter(inst.getMaster().getName() for inst in design.macros)
    want = Counter(spec["order"])
    report(found == want, "macro count", f"{dict(found)}, target {dict(want)}")

    ranked = sorted(design.macros, key=lambda inst: -design.box(inst.getBBox())[3])
    sequence = [inst.getMaster().getName() for inst in ranked]
    report(sequence == spec["order"], "macro order north to south", ", ".join(sequence))

    grid = design.tech.getManufacturingGrid() if design.tech.hasManufacturingGrid() else 1
    for inst in ranked:
        name = f"{inst.getName()} ({inst.getMaster().getName()})"
        box = design.box(inst.getBBox())
        x, y = inst.getLocation()
        report(box[0] >= die[0] - TOLERANCE and box[1] >= die[1] - TOLERANCE and box[2] <= die[2] + TOLERANCE
               and box[3] <= die[3] + TOLERANCE, f"macro {name} inside die",
               f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
        report(x % grid == 0 and y % grid == 0, f"macro {name} on the manufacturing grid",
               f"origin ({x}, {y}) dbu, grid {grid}")
        if "orient" in spec:
            report(inst.getOrient() in spec["orient"], f"macro {name} orientation",
                   f"{inst.getOrient()}, allowed {', '.join(spec['orient'])}")

    # A row of equal blocks west to east. Its place and pitch and the die's outline follow from
    # the block's own size in the database and the planned bands: x on the grid of the blocks'
    # vertical pins, y on the top's rows. A narrowed revision gives away a strip at the north.
    if "row" in spec:
        row = spec["row"]

        def up(value, step):
            return step * math.ceil(round(value / step, 6))

        blocks = sorted(design.macros, key=lambda inst: inst.getBBox().xMin())
        sizes = {(design.um(inst.getMaster().getWidth()), design.um(inst.getMaster().getHeight())) for inst in blocks}
        if len(sizes) != 1:
            raise ValueError(f"the row holds blocks of {len(sizes)} sizes")
        width, height = sizes.pop()
        start = up(row["west"], row["grid"])
        bottom = up(row["south"], row["row_grid"])
        pitch = up(width + row["channel"], row["grid"])
        misplaced = []
        for column, inst in enumerate(blocks):
            box = design.box(inst.getBBox())
            if abs(box[0] - (start + column * pitch)) > TOLERANCE or abs(box[1] - bottom) > TOLERANCE:
                misplaced.append(f"{inst.getName()} at ({box[0]:.3f}, {box[1]:.3f})")
        report(not misplaced, "macro row positions",
               f"{len(blocks)} blocks of {width:.3f} x {height:.3f} um from ({start:.3f}, {bottom:.3f}) at pitch {pitch:.3f}"
               + (": " + ", ".join(misplaced[:4]) if misplaced else ""))
        die_width = up(start + (len(blocks) - 1) * pitch + width + row["east"], row["grid"])
        report(abs((die[2] - die[0]) - die_width) <= TOLERANCE, "outline width from the row",
               f"{die[2] - die[0]:.3f} um, target {die_width:.3f} um")
        die_height = up(bottom + height + row["north"], row["row_grid"])
        narrowed = targets["outline"].get("narrowed_pct", 0.0)
        if narrowed:
            die_height -= up(narrowed / 100.0 * die_height, row["row_grid"])
        report(abs((die[3] - die[1]) - die_height) <= TOLERANCE, "outline height from the row",
               f"{die[3] - die[1]:.3f} um, target {die_height:.3f} um"
               + (f" with {narrowed}% given away" if narrowed else ""))

    edge_index = {"west": 0, "south": 1, "east": 2, "north": 3}
    for inst in ranked:
        name = f"{inst.getName()} ({inst.getMaster().getName()})"
        box = design.box(inst.getBBox())
        if "edge" in spec:
            side = edge_index[spec["edge"]]
            report(abs(box[side] - die[side]) <= TOLERANCE, f"macro {name} flush {spec['edge']}",
                   f"at ({box[0]:.3f}, {box[1]:.3f}) {inst.getOrient()}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} fixed",
               inst.getPlacementStatus())
        report(box[1] >= core[1] - TOLERANCE and box[3] <= core[3] + TOLERANCE, f"macro {name} inside core",
               f"y {box[1]:.3f} to {box[3]:.3f}, core {core[1]:.3f} to {core[3]:.3f}")
        if "pins_face" not in spec:
            continue
        facing = edge_index[spec["pins_face"]]
        stray = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = design.box(iterm.getBBox())
            if abs(pin[facing] - box[facing]) > 0.05:
                stray.append(iterm.getMTerm().getName())
        report(not stray, f"macro {name} pins face {spec['pins_face']}",
               f"{len(stray)} signal pins elsewhere{': ' + ', '.join(stray[:5]) if stray else ''}")

    for i, a in enumerate(ranked):
        for b in ranked[i + 1:]:
            if overlaps(design.box(a.getBBox()), design.box(b.getBBox())):
                report(False, "macro overlap", f"{a.getName()} and {b.getName()}")

    # keep-out: no row and no standard cell inside a macro's halo
    halo_x, halo_y = spec["halo_x"], spec["halo_y"]
    for inst in ranked:
        keep_out = bloat(design.box(inst.getBBox()), halo_x, halo_y)
        rows = [row for row in design.block.getRows() if overlaps(design.box(row.getBBox()), keep_out)]
        cells = [cell.getName() for cell in design.cells
                 if cell.isPlaced() and overlaps(design.box(cell.getBBox()), keep_out)]
        if design.legal:
            report(not rows and not cells, f"macro {inst.getName()} halo {halo_x} x {halo_y}",
                   f"{len(rows)} rows and {len(cells)} cells inside{': ' + ', '.join(cells[:5]) if cells else ''}")
        else:
            # Global placement may still overlap a halo, which has no rows, so legalization clears it.
            report(not rows, f"macro {inst.getName()} halo {halo_x} x {halo_y}", f"{len(rows)} rows inside")
            print(f"NOTE macro {inst.getName()} halo: {len(cells)} cells inside, judged only after legalization")
    for key, value in (("MACRO_ROWS_HALO_X", halo_x), ("MACRO_ROWS_HALO_Y", halo_y)):
        report(float(settings[key]) >= value - TOLERANCE, f"macro halo setting {key}", f"{settings[key]}, target {value}")


@check("pins")
def check_pins(design, targets, settings):
    die = design.box(design.die)
    groups = targets["pins"]
    misses = defaultdict(list)
    counts = Counter()
    positions = {}
    for bterm in design.signal_pins():
        name = bterm.getName()
        owners = [g for g in groups if matches(base_name(name), g["ports"])]
        if len(owners) != 1:
            misses["group"].append(f"{name} in {len(owners)} groups")
            continue
        group = owners[0]
        counts[group["side"]] += 1
        boxes = design.pin_boxes(bterm)
        if not bterm.getFirstPinPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "FIXED")) or not boxes:
            misses["placed"].append(name)
            continue
        for layer, box in boxes:
            if layer != group["layer"]:
                misses["layer"].append(f"{name} on {layer}")
            if "clear_of_north_pct" in group:
                limit = die[3] - group["clear_of_north_pct"] / 100.0 * (die[3] - die[1])
                if box[3] > limit + TOLERANCE:
                    misses["north strip"].append(f"{name} up to {box[3]:.3f}, limit {limit:.3f}")
            on_side = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
                       "south": abs(box[1] - die[1]), "north": abs(box[3] - die[3])}[group["side"]]
            if on_side > TOLERANCE:
                misses["side"].append(f"{name} off the {group['side']} edge")
        layer, box = boxes[0]
        positions[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for group in groups:
        report(counts[group["side"]] > 0, f"pins {group['side']}", f"{counts[group['side']]} on {group['layer']}")
    kinds = ["group", "placed", "layer", "side"]
    if any("clear_of_north_pct" in group for group in groups):
        kinds.append("north strip")
    for kind in kinds:
        report(not misses[kind], f"pins {kind}",
               f"{len(misses[kind])} misses{': ' + ', '.join(misses[kind][:6]) if misses[kind] else ''}")

    for item in targets.get("centered", []):
        x, y = positions[item["port"]]
        middle = (die[0] + die[2]) / 2
        report(abs(x - middle) <= item["within"], f"pin {item['port']} centered",
               f"x {x:.3f}, middle {middle:.3f}, within {item['within']}")

    straight = targets.get("straight")
    if straight:
        rows = straight["rows"]
        band = (die[3] - die[1]) / rows
        for west, east in straight["pairs"]:
            west_bits = {bit_index(n): p for n, p in positions.items() if base_name(n) == west}
            east_bits = {bit_index(n): p for n, p in positions.items() if base_name(n) == east}
            bad = []
            if not west_bits or set(west_bits) != set(east_bits) or len(west_bits) % rows:
                report(False, f"pins {west}/{east} straight", f"{len(west_bits)} and {len(east_bits)} bits")
                continue
            width = len(west_bits) // rows
            for bit, (x, y) in west_bits.items():
                if abs(y - east_bits[bit][1]) > TOLERANCE:
                    bad.append(f"[{bit}] at {y:.3f} and {east_bits[bit][1]:.3f}")
                row = bit // width
                top, bottom = die[3] - row * band, die[3] - (row + 1) * band
                if not bottom <= y <= top:
                    bad.append(f"[{bit}] at {y:.3f} outside row {row}")
            report(not bad, f"pins {west}/{east} straight", f"{len(west_bits)} bits, {len(bad)} misses"
                   + (": " + ", ".join(bad[:4]) if bad else ""))

    # signal pins clear of the supply straps on their layer
    supply = defaultdict(list)
    for top, bottom, box in design.supply_shapes():
        if top == bottom:
            supply[top].append(box)
    if not supply:
        report(False, "pins clear of supply", "no supply wiring in the database")
        return
    touching = []
    for bterm in design.signal_pins():
        for layer, box in design.pin_boxes(bterm):
            if any(overlaps(bloat(box, 0.04, 0.04), strap) for strap in supply[layer]):
                touching.append(bterm.getName())
    report(not touching, "pins clear of supply", f"{len(touching)} pins within 0.04 um of a strap"
           + (": " + ", ".join(touching[:5]) if touching else ""))


@check("layers")
def check_layers(design, targets, settings):
    spec = targets["layers"]
    top = design.level(spec["top_signal"])
    report(settings["MAX_ROUTING_LAYER"] == spec["top_signal"], "layers top routing setting",
           f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, target {spec['top_signal']}")
    report(design.level(settings["MIN_ROUTING_LAYER"]) <= top, "layers bottom routing setting",
           f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}")

    high_pins = [b.getName() for b in design.signal_pins()
                 for layer, _ in design.pin_boxes(b) if design.level(layer) > top]
    report(not high_pins, "layers signal pins", f"{len(high_pins)} above {spec['top_signal']}")

    high_wires = set()
    wired = 0
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                high_wires.add(net.getName())
    report(not high_wires, "layers signal wires",
           f"{wired} nets wired, {len(high_wires)} above {spec['top_signal']}"
           + (": " + ", ".join(sorted(high_wires)[:5]) if high_wires else ""))

    supply_top = design.level(spec["top_supply"])
    shapes = design.supply_shapes()
    high_supply = [s for s in shapes if design.level(s[0]) > supply_top]
    report(bool(shapes) and not high_supply, "layers supply",
           f"{len(shapes)} shapes, {len(high_supply)} above {spec['top_supply']}")
    supply_pins = Counter(layer for b in design.block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
                          for layer, _ in design.pin_boxes(b))
    report(set(supply_pins) == {spec["supply_pins"]}, "layers supply pins", f"{dict(supply_pins)}")


@check("supply")
def check_supply(design, targets, settings):
    spec = targets["supply"]
    nets = {}
    for kind, sig_type in (("power", "POWER"), ("ground", "GROUND")):
        net = design.block.findNet(spec[kind])
        good = net is not None and net.getSigType() == sig_type
        report(good, f"supply net {spec[kind]}", f"{net.getSigType() if net else 'missing'}, target {sig_type}")
        if not good:
            continue
        nets[sig_type] = net
        pins = [b for b in net.getBTerms() if design.pin_boxes(b)]
        report(bool(pins), f"supply net {spec[kind]} pins", f"{len(pins)} placed block pins")

    # every supply pin of every instance on the net of its kind
    open_pins = []
    for inst in design.insts:
        for iterm in inst.getITerms():
            sig_type = iterm.getSigType()
            if sig_type not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or sig_type not in nets or net.getName() != nets[sig_type].getName():
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(not open_pins, "supply pins connected", f"{len(open_pins)} instance supply pins off their net"
           + (": " + ", ".join(open_pins[:5]) if open_pins else ""))

    # every supply pin shape of every macro reached by a via of its own net on the pin's layer
    vias = defaultdict(list)
    for net in nets.values():
        for top, bottom, box in design.supply_shapes(net.getName()):
            if top != bottom:
                vias[net.getName(), top].append(box)
                vias[net.getName(), bottom].append(box)
    # A shape that only touches a reached shape of its own pin, such as the stub that ends a strap
    # at the block's edge, is reached through it.
    for inst in design.macros:
        unreached = []
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            shapes = [(layer.getName(), design.box(rect)) for layer, rect in iterm.getGeometries()]
            reached = [any(overlaps(pin, box) for box in vias[iterm.getNet().getName(), layer])
                       for layer, pin in shapes]
            grown = True
            while grown:
                grown = False
                for i, (layer, pin) in enumerate(shapes):
                    if not reached[i] and any(reached[j] and shapes[j][0] == layer and touches(pin, shapes[j][1])
                                              for j in range(len(shapes))):
                        reached[i] = grown = True
            unreached += [f"{iterm.getMTerm().getName()} on {layer} at {pin[0]:.3f} {pin[1]:.3f}"
                          for (layer, pin), hit in zip(shapes, reached) if not hit]
        report(not unreached, f"supply vias on macro {inst.getName()}",
               f"{len(unreached)} supply pin shapes without a via" + (": " + ", ".join(unreached[:3]) if unreached else ""))


@check("scan")
def check_scan(design, targets, settings):
    spec = targets["scan"]
    flops = [inst for inst in design.cells if matches(inst.getMaster().getName(), spec["flops"])]
    plain = [inst for inst in flops if not matches(inst.getMaster().getName(), spec["scan_flops"])]
    report(bool(flops) and not plain, "scan flops", f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
           + (": " + ", ".join(f"{i.getName()} ({i.getMaster().getName()})" for i in plain[:5]) if plain else ""))
    floating = [inst.getName() for inst in flops if inst not in plain
                and any(inst.findITerm(pin).getNet() is None for pin in ("SE", "SI"))]
    report(not floating, "scan pins connected", f"{len(floating)} scan flops with SE or SI open")
    hook = settings.get(spec["swap_hook"], "")
    report(bool(hook) and os.path.isfile(hook), f"scan swap hook {spec['swap_hook']}", hook or "not set")
    dont_use = settings["DONT_USE_CELLS"].split()
    missing = [p for p in spec["dont_use"] if p not in dont_use]
    report(not missing, "scan dont-use", f"DONT_USE_CELLS lacks {missing}" if missing else "present")


@check("taps")
def check_taps(design, targets, settings):
    spec = targets["taps"]
    taps = defaultdict(list)
    for inst in design.cells:
        if matches(inst.getMaster().getName(), spec["masters"]):
            box = design.box(inst.getBBox())
            taps[round(box[1], 3)].append((box[0] + box[2]) / 2)
    # A legal cell sits on its row. Before legalization a cell is judged in the row that holds its
    # centre, and one whose centre lies in no row (in a halo or over a macro) waits for legalization.
    segments = defaultdict(list)
    for row in design.block.getRows():
        box = design.box(row.getBBox())
        segments[round(box[1], 3)].append((box[0], box[2]))
    bottoms = sorted(segments)
    far = []
    waiting = 0
    for inst in design.cells:
        master = inst.getMaster()
        if matches(master.getName(), spec["masters"]) or master.getType() in PHYSICAL_TYPES or not inst.isPlaced():
            continue
        box = design.box(inst.getBBox())
        middle = (box[0] + box[2]) / 2
        if design.legal:
            bottom = round(box[1], 3)
        else:
            index = bisect.bisect_right(bottoms, (box[1] + box[3]) / 2) - 1
            bottom = bottoms[index] if index >= 0 else None
            if bottom is None or not any(low <= middle <= high for low, high in segments[bottom]):
                waiting += 1
                continue
        row = taps.get(bottom, [])
        if not row or min(abs(middle - x) for x in row) > spec["distance"]:
            far.append(inst.getName())
    if not design.legal:
        print(f"NOTE taps: {waiting} cells outside every row, judged only after legalization")
    untapped = [r.getName() for r in design.block.getRows() if not taps.get(round(design.box(r.getBBox())[1], 3))]
    report(bool(taps) and not far, f"taps within {spec['distance']} um",
           f"{sum(len(v) for v in taps.values())} taps, {len(far)} cells too far"
           + (": " + ", ".join(far[:5]) if far else ""))
    report(not untapped, "taps in every row", f"{len(untapped)} rows without a tap")


@check("vt")
def check_vt(design, targets, settings):
    spec = targets["vt"]
    logic = [inst for inst in design.cells if inst.getMaster().getType() not in PHYSICAL_TYPES]
    slvt = [inst for inst in logic if inst.getMaster().getName().endswith(spec["slvt_suffix"])]
    share = 100.0 * len(slvt) / len(logic) if logic else 100.0
    report(bool(logic) and share <= spec["slvt_max_pct"], "vt SLVT share",
           f"{len(slvt)} of {len(logic)} cells, {share:.1f}%, at most {spec['slvt_max_pct']}%")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed block to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, help="block name, for checks/floorplan_targets/LEVEL.toml")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="the flow's 'make print-VAR' output")
    parser.add_argument("--targets", help="target table in place of the level's own")
    parser.add_argument("--stage", choices=("placed", "global"), default="placed",
                        help="global: a global placement, whose cells are not legalized yet")
    args = parser.parse_args()
    targets_path = args.targets or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                "floorplan_targets", f"{args.level}.toml")
    try:
        with open(targets_path, "rb") as text:
            targets = tomllib.load(text)
        settings = read_settings(args.settings)
        design = Block(args.db, legal=args.stage == "placed")
    except Exception as error:  # noqa: BLE001
        print(f"FAIL inputs: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    print(f"{args.level}: {args.db}, {args.stage}")
    check_schema(targets)
    for group in (check_outline, check_utilization, check_pins, check_layers, check_supply, check_scan,
                  check_taps):
        group(design, targets, settings)
    if "macros" in targets:
        check_macros(design, targets, settings)
    if "vt" in targets:
        check_vt(design, targets, settings)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
