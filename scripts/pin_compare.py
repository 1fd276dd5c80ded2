#!/usr/bin/env python3
# ==============================================================
# pin_compare.py : reduced outline's pins against the base's
# ==============================================================

import argparse
import sys

FIXED_EDGES = ("west", "north", "south")
SHOWN = 6


class PinList:
    def __init__(self, path):
        self.path = path
        self.outline = None
        self.die = None
        self.notch = None
        self.pins = {}
        in_table = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                where = f"{path}:{number}"
                if not in_table:
                    if fields[0] == "outline" and len(fields) == 2:
                        self.outline = fields[1]
                    elif fields[0] in ("die", "notch") and len(fields) == 5:
                        setattr(self, fields[0], tuple(nanometres(value, where) for value in fields[1:]))
                    elif fields[0] == "name":
                        in_table = True
                    else:
                        raise ValueError(f"{where}: unexpected line")
                    continue
                if len(fields) != 6:
                    raise ValueError(f"{where}: a pin needs name, direction, edge, layer, x and y")
                name, direction, edge, layer = fields[:4]
                if name in self.pins:
                    raise ValueError(f"{where}: {name} is listed twice")
                x, y = (nanometres(value, where) for value in fields[4:])
                self.pins[name] = {"direction": direction, "edge": edge, "layer": layer, "x": x, "y": y}
        if self.die is None or self.notch is None or not self.pins:
            raise ValueError(f"{path}: die, notch or pins missing")

    def edge_at(self, x, y):
        """Edge of the outline through a point, or None."""
        west, south, east, north = self.die
        _, notch_south, notch_east, _ = self.notch
        if x == west and south <= y < notch_south:
            return "west"
        if x == east and south <= y <= north:
            return "east"
        if y == south and west <= x <= east:
            return "south"
        if y == north and notch_east < x <= east:
            return "north"
        if (x == notch_east and y >= notch_south) or (y == notch_south and x <= notch_east):
            return "notch"
        if x == west or y == north:
            return "notch"
        return None


def nanometres(text, where):
    """A length in um, exactly, as an integer count of nm."""
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: {text} is not a length")
    return round(value * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def east_order(pin_list):
    east = [(pin["y"], name) for name, pin in pin_list.pins.items() if pin["edge"] == "east"]
    return [name for _, name in sorted(east)]


def report(results, name, faults, detail):
    results.append(not faults)
    if faults:
        shown = "; ".join(faults[:SHOWN]) + ("; ..." if len(faults) > SHOWN else "")
        print(f"FAIL  {name}: {len(faults)} fault(s): {shown}")
    else:
        print(f"PASS  {name}: {detail}")


def compare_same(before, after, results):
    """An ECO keeps the outline and every pin exactly."""
    faults = []
    if after.die != before.die:
        faults.append("the die differs")
    if after.notch != before.notch:
        faults.append("the notch differs")
    report(results, "outline", faults, f"die and notch equal, east edge at {um(before.die[2])} um")

    faults = [f"{name} only in the first list" for name in sorted(set(before.pins) - set(after.pins))]
    faults += [f"{name} only in the second list" for name in sorted(set(after.pins) - set(before.pins))]
    common = sorted(set(before.pins) & set(after.pins))
    for name in common:
        for key in ("direction", "edge", "layer", "x", "y"):
            if before.pins[name][key] != after.pins[name][key]:
                shown = [um(pin[key]) if key in ("x", "y") else pin[key] for pin in (before.pins[name], after.pins[name])]
                faults.append(f"{name} {key} {shown[0]} -> {shown[1]}")
    report(results, "pins", faults, f"{len(common)} pins with the same direction, edge, layer and position")

    verdict = "PASS" if all(results) else "FAIL"
    print(f"PIN COMPARE {verdict}")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the reduced outline's pin list with the base outline's.")
    parser.add_argument("base")
    parser.add_argument("reduced")
    parser.add_argument("--same", action="store_true",
                        help="the second list is an ECO of the first's outline and must equal it")
    arguments = parser.parse_args()

    try:
        base = PinList(arguments.base)
        reduced = PinList(arguments.reduced)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        print("PIN COMPARE FAIL")
        return 1
    results = []
    if arguments.same:
        return compare_same(base, reduced, results)

    # Outlines
    faults = []
    if reduced.notch != base.notch:
        faults.append("the notch differs")
    if reduced.die[:2] != base.die[:2] or reduced.die[3] != base.die[3]:
        faults.append("the west, south or north edge moved")
    if reduced.die[2] >= base.die[2]:
        faults.append("the east edge did not move in")
    shift = base.die[2] - reduced.die[2]
    report(results, "outline", faults, f"east edge moves in by {um(shift)} um, from {um(base.die[2])} to {um(reduced.die[2])}")

    # Pin set
    faults = [f"{name} only in the base" for name in sorted(set(base.pins) - set(reduced.pins))]
    faults += [f"{name} only in the reduced" for name in sorted(set(reduced.pins) - set(base.pins))]
    common = sorted(set(base.pins) & set(reduced.pins))
    faults += [f"{name} changes direction" for name in common
               if base.pins[name]["direction"] != reduced.pins[name]["direction"]]
    report(results, "pin set", faults, f"{len(common)} pins in both, same directions")

    # Edges as listed against the positions, and nothing on the notch
    faults = []
    for pin_list in (base, reduced):
        for name, pin in sorted(pin_list.pins.items()):
            found = pin_list.edge_at(pin["x"], pin["y"])
            if found is None:
                faults.append(f"{name} at ({um(pin['x'])}, {um(pin['y'])}) of the {pin_list.outline} outline is on no edge")
            elif found == "notch" or pin["edge"] == "notch":
                faults.append(f"{name} of the {pin_list.outline} outline is on a notch edge")
            elif found != pin["edge"]:
                faults.append(f"{name} of the {pin_list.outline} outline is listed {pin['edge']} but lies {found}")
    report(results, "edges", faults, "every pin lies on its listed edge, none on the notch edges")

    # North, west and south pins stay exactly
    faults = []
    fixed = [name for name in common if base.pins[name]["edge"] in FIXED_EDGES]
    for name in fixed:
        before, after = base.pins[name], reduced.pins[name]
        for key in ("edge", "layer", "x", "y"):
            if before[key] != after[key]:
                shown = (um(before[key]), um(after[key])) if key in ("x", "y") else (before[key], after[key])
                faults.append(f"{name} {key} {shown[0]} -> {shown[1]}")
    report(results, "north, west and south pins", faults, f"{len(fixed)} at the same position and layer")

    # East pins move with the edge
    faults = []
    east = [name for name in common if base.pins[name]["edge"] == "east"]
    for name in east:
        before, after = base.pins[name], reduced.pins[name]
        if after["edge"] != "east" or after["x"] != reduced.die[2]:
            faults.append(f"{name} is not on the reduced east edge")
        if after["layer"] != before["layer"]:
            faults.append(f"{name} layer {before['layer']} -> {after['layer']}")
        if after["y"] != before["y"]:
            faults.append(f"{name} y {um(before['y'])} -> {um(after['y'])}")
    report(results, "east pins", faults, f"{len(east)} on the new edge with the same y and layer")

    # East order by y
    faults = []
    before, after = east_order(base), east_order(reduced)
    for position, (old, new) in enumerate(zip(before, after)):
        if old != new:
            faults.append(f"place {position} from the south holds {new}, was {old}")
    if len(before) != len(after):
        faults.append(f"{len(before)} east pins before, {len(after)} after")
    report(results, "east order", faults, f"{len(after)} east pins in the same order from the south")

    verdict = "PASS" if all(results) else "FAIL"
    print(f"PIN COMPARE {verdict}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
