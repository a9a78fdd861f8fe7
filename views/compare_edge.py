#!/usr/bin/env python3
import argparse
import sys

BITS = 272


def read_slacks(file_name):
    slacks = {}
    for line in open(file_name):
        fields = line.split()
        if len(fields) == 3:
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("views")
    parser.add_argument("report")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=10.0)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    views = read_slacks(args.views)
    failures = 0
    largest = {"setup": (0.0, ""), "hold": (0.0, "")}
    lines = [f"corner {args.corner}, shared edge slack with the views against flat timing, tolerance {args.tolerance:g} ps",
             f"{'bit':<12} {'check':<6} {'views':>9} {'flat':>9} {'diff':>7}"]

    for bit in sorted(set(flat) | set(views)):
        if bit not in flat or bit not in views:
            lines.append(f"{bit:<12} timed only {'flat' if bit in flat else 'with the views'}  FAIL")
            failures += 1
            continue
        for index, check in enumerate(("setup", "hold")):
            difference = views[bit][index] - flat[bit][index]
            if abs(difference) > abs(largest[check][0]):
                largest[check] = (difference, bit)
            verdict = ""
            if abs(difference) > args.tolerance:
                verdict = "  FAIL"
                failures += 1
            lines.append(f"{bit:<12} {check:<6} {views[bit][index]:9.1f} {flat[bit][index]:9.1f} {difference:7.1f}{verdict}")

    # a cut or renamed bus would otherwise shrink both tables alike
    if len(flat) != BITS or len(views) != BITS:
        lines.append(f"{len(flat)} bits timed flat and {len(views)} with the views, {BITS} expected  FAIL")
        failures += 1
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    for check in ("setup", "hold"):
        difference, bit = largest[check]
        print(f"views: {args.corner} shared edge {check:<5} largest difference {difference:6.1f} ps ({bit})")
    if failures:
        print(f"views: {args.corner} shared edge FAIL, {failures} differences over {args.tolerance:g} ps or bits without a match")
        sys.exit(1)
    print(f"views: {args.corner} shared edge PASS, {len(flat)} paths within {args.tolerance:g} ps of flat timing in setup and hold")


if __name__ == "__main__":
    main()
