#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: shift_arc.py SOURCE.lib TARGET.lib PIN TIMING_TYPE PS")
    source, target, pin, timing_type, shift = sys.argv[1:6]
    shift = float(shift)
    lines = open(source).read().split("\n")

    start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"{re.escape(pin)}"\s*\)', line)), None)
    if start is None:
        sys.exit(f"shift_arc: no pin {pin}")
    arc = next((i for i in range(start, len(lines)) if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", lines[i])), None)
    if arc is None:
        sys.exit(f"shift_arc: pin {pin} has no {timing_type} arc")

    # every table of the arc, up to the end of its timing group
    depth = 0
    shifted = 0
    in_values = False
    for i in range(arc, len(lines)):
        line = lines[i]
        if "values" in line:
            in_values = True
        if in_values:
            lines[i] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                              lambda number: f"{float(number.group(0)) + shift:g}", line.replace("values", "VALUES"))
            lines[i] = lines[i].replace("VALUES", "values")
            shifted += 1
            if ");" in line:
                in_values = False
            continue
        depth += line.count("{") - line.count("}")
        if depth < 0:
            break
    open(target, "w").write("\n".join(lines))
    print(f"shift_arc: {timing_type} of {pin} moved by {shift:g} ps in {shifted} table lines")


if __name__ == "__main__":
    main()
