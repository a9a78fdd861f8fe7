#!/usr/bin/env python3
"""Groups the paths of a timing_paths.tcl report by the registers at their two ends, worst first."""
import argparse
import re
import sys
from collections import defaultdict


def group(name):
    name = re.sub(r"\$_\w+", "", name)
    name = re.sub(r"/\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20, help="groups to print")
    parser.add_argument("--below", type=float, default=0.0, help="slack in ps under which an end is grouped")
    args = parser.parse_args()

    header = None
    paths = []
    for line in open(args.report):
        if line.startswith("paths:"):
            header = line.strip()
        elif line.startswith("path "):
            fields = line.split()
            if len(fields) != 5:
                sys.exit("path groups: cannot read %r" % line)
            paths.append((float(fields[1]), fields[3], fields[4]))
    if header is None:
        sys.exit("path groups: %s has no summary line" % args.report)

    failing = [path for path in paths if path[0] < args.below]
    groups = defaultdict(list)
    for slack, start, end in failing:
        groups[(group(start), group(end))].append(slack)
    print(header)
    print("%d paths read, %d ends under %.1f ps" % (len(paths), len(failing), args.below))
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:args.count]:
        print("%8.1f %6d  %s -> %s" % (min(slacks), len(slacks), start, end))


if __name__ == "__main__":
    main()
