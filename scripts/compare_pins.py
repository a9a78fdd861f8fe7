#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts and two pin-order tables of one macro.

usage: compare_pins.py REFERENCE.lef OTHER.lef REFERENCE.csv OTHER.csv
       compare_pins.py --move-pin NAME IN.lef OUT.lef
"""
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    shapes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            shapes = []
        elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
            pins[name] = shapes
            name = None
        elif name is not None:
            shapes.append(" ".join(words))
    return pins


def read_outline(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            return " ".join(words)
    return None


def compare(reference_lef, other_lef, reference_csv, other_csv):
    faults = []
    reference = read_pins(reference_lef)
    other = read_pins(other_lef)
    if not reference:
        faults.append(f"{reference_lef}: no pins read")
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            faults.append(f"{name}: missing from {other_lef}")
        elif name not in reference:
            faults.append(f"{name}: not in {reference_lef}")
        elif reference[name] != other[name]:
            faults.append(f"{name}: shapes differ")
    if read_outline(reference_lef) is None or read_outline(reference_lef) != read_outline(other_lef):
        faults.append(f"size: {read_outline(reference_lef)} against {read_outline(other_lef)}")

    reference_rows = open(reference_csv).read().splitlines()
    other_rows = open(other_csv).read().splitlines()
    if len(reference_rows) < 2:
        faults.append(f"{reference_csv}: no pins read")
    for number, (a, b) in enumerate(zip(reference_rows, other_rows), 1):
        if a != b:
            faults.append(f"pin order line {number}: {a} against {b}")
    if len(reference_rows) != len(other_rows):
        faults.append(f"pin order: {len(reference_rows)} lines against {len(other_rows)}")

    for fault in faults:
        print(f"pins: FAIL {fault}")
    print(f"pins: {'FAIL' if faults else 'PASS'} {len(reference)} pins and {len(reference_rows) - 1} pin-order rows "
          f"compared, {len(faults)} differences")
    return 1 if faults else 0


def move_pin(name, source, target):
    inside = False
    moved = 0
    with open(target, "w") as out:
        for line in open(source):
            words = line.split()
            if words[:2] == ["PIN", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                line = re.sub(r"RECT.*;", f"RECT  {x1} {y1 + 0.144:.3f} {x2} {y2 + 0.144:.3f} ;", line)
                moved += 1
            out.write(line)
    if moved == 0:
        print(f"pins: pin {name} not found in {source}")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--move-pin":
        sys.exit(move_pin(*sys.argv[2:]))
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    sys.exit(compare(*sys.argv[1:]))
