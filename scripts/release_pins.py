#!/usr/bin/env python3
"""Writes the signal pins of a DEF as a table (name, layer, box in um, status) for a layout that must keep them."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit("release pins: %s has no units or no PINS section" % args.def_file)
    scale = float(units.group(1))

    rows = []
    for match in PIN.finditer(section.group(1)):
        name, body = match.groups()
        if "USE SIGNAL" not in body:
            continue
        shapes = SHAPE.findall(body)
        point = POINT.search(body)
        if len(shapes) != 1 or not point:
            sys.exit("release pins: pin %s has %d shapes and %s placement, one of each expected"
                     % (name, len(shapes), "a" if point else "no"))
        layer, x1, y1, x2, y2 = shapes[0]
        status, x, y = point.groups()
        box = [(int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale, (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale]
        rows.append("%s %s %s %s" % (name, layer, " ".join("%.3f" % value for value in box), status))
    if not rows:
        sys.exit("release pins: no signal pin in %s" % args.def_file)
    with open(args.table, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("release pins: %d signal pins from %s" % (len(rows), args.def_file))


if __name__ == "__main__":
    main()
