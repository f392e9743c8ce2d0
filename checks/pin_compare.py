import argparse
import sys

import odb

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def read_pins(path):
    """Signal pins as name -> (side, layer, box in dbu)."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = chip.getBlock()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise ValueError(f"{path}: {bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        sides = [side for side, on in edges.items() if on]
        if len(sides) != 1:
            raise ValueError(f"{path}: {bterm.getName()} lies on {len(sides)} die edges")
        pins[bterm.getName()] = (sides[0], box.getTechLayer().getName(),
                                 (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return pins, block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser(
        description="Compares the narrowed revision's pins with the base revision's.")
    parser.add_argument("--base", required=True, help="base revision's database")
    parser.add_argument("--narrow", required=True, help="narrowed revision's database")
    args = parser.parse_args()
    try:
        base, dbu = read_pins(args.base)
        narrow, _ = read_pins(args.narrow)
    except Exception as error:  # noqa: BLE001, an unread database is a miss
        print(f"FAIL inputs: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    only_base = sorted(set(base) - set(narrow))
    only_narrow = sorted(set(narrow) - set(base))
    report(not only_base and not only_narrow, "same pins",
           f"{len(base)} and {len(narrow)} signal pins, {len(only_base)} only in base, "
           f"{len(only_narrow)} only in narrow" + (": " + ", ".join((only_base + only_narrow)[:5])
                                                   if only_base or only_narrow else ""))
    common = sorted(set(base) & set(narrow))

    moved = [name for name in common if base[name][0] != narrow[name][0]]
    report(not moved, "same sides", f"{len(moved)} pins on another edge" + (": " + ", ".join(moved[:5]) if moved else ""))

    # North: same layer, x and west-to-east order. Only y follows the die's height.
    north = [name for name in common if base[name][0] == "north" and narrow[name][0] == "north"]
    order_base = sorted(north, key=lambda name: (base[name][2][0], name))
    order_narrow = sorted(north, key=lambda name: (narrow[name][2][0], name))
    report(bool(north) and order_base == order_narrow, "north order",
           f"{len(north)} pins" + ("" if order_base == order_narrow else
                                   f", first difference at {next(i for i, (a, b) in enumerate(zip(order_base, order_narrow)) if a != b)}"))
    shifted = [f"{name} x {base[name][2][0] / dbu:.3f} and {narrow[name][2][0] / dbu:.3f}" for name in north
               if base[name][1] != narrow[name][1] or base[name][2][0] != narrow[name][2][0]
               or base[name][2][2] != narrow[name][2][2]]
    report(not shifted, "north x and layer", f"{len(shifted)} pins differ" + (": " + ", ".join(shifted[:4]) if shifted else ""))

    # West, east and south: the same shape on the same layer.
    for side in ("west", "east", "south"):
        names = [name for name in common if base[name][0] == side and narrow[name][0] == side]
        differ = [f"{name} {base[name][1]} {tuple(v / dbu for v in base[name][2])} and "
                  f"{narrow[name][1]} {tuple(v / dbu for v in narrow[name][2])}"
                  for name in names if base[name][1:] != narrow[name][1:]]
        report(bool(names) and not differ, f"{side} exact",
               f"{len(names)} pins, {len(differ)} differ" + (": " + "; ".join(differ[:3]) if differ else ""))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
