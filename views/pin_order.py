#!/usr/bin/env python3
import csv
import re
import sys

# a pin shape given for orientation N, turned as DEF places it
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
EDGES = ["south", "east", "north", "west"]


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            sys.exit(f"pin order: pin {name.group(1)} is not placed")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            corners = [TURNS[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            pins.append({
                "name": name.group(1),
                "direction": direction.group(1).lower() if direction else "",
                "use": use.group(1).lower() if use else "signal",
                "layer": layer,
                "box": [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units],
            })
    return die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touches = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py FINAL.def PINS.csv")
    die, pins = read_pins(sys.argv[1])
    rows = []
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        edge = edge_of(pin["box"], die)
        if edge is None and pin["use"] in ("power", "ground"):
            # supply straps that lie inside the die are listed as the top face, by their offset from the west edge
            rows.append(("top", pin, (x0 + x1) / 2 - die[0], x1 - x0))
            continue
        if edge is None:
            sys.exit(f"pin order: pin {pin['name']} does not lie on exactly one edge of the die")
        if edge in ("south", "north"):
            rows.append((edge, pin, (x0 + x1) / 2 - die[0], x1 - x0))
        else:
            rows.append((edge, pin, (y0 + y1) / 2 - die[1], y1 - y0))

    rows.sort(key=lambda row: ((EDGES + ["top"]).index(row[0]), row[2], row[1]["name"]))
    with open(sys.argv[2], "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["edge", "order", "pin", "direction", "layer", "offset_um", "width_um"])
        order = {}
        for edge, pin, offset, width in rows:
            order[edge] = order.get(edge, 0) + 1
            table.writerow([edge, order[edge], pin["name"], pin["direction"], pin["layer"],
                            f"{offset:.3f}", f"{width:.3f}"])
    counts = ", ".join(f"{count} {edge}" for edge, count in order.items())
    print(f"pin order: {len(rows)} shapes of {len({pin['name'] for _, pin, _, _ in rows})} pins, {counts}")


if __name__ == "__main__":
    main()
