#!/usr/bin/env python3
"""Holds a placed or routed rau to the layout targets of the specification that sign-off does not measure."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLVT_LIMIT = 0.28
VT_FLAVORS = ("R", "L", "SL")
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s", re.M)

# the load that the constraints put on thru_e, in fF, which the neighbour's thru_w pin must not exceed
THRU_E_LOAD = 3.0
LIBERTY_PIN = re.compile(r'pin\s*\(\s*"?(thru_w_\w+\[\d+\])"?\s*\)\s*\{(.*?)\n\s*\}', re.S)

# tap, fill and decap cells carry no logic, so they are left out of the Vt mix
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def vt_counts(netlist):
    counts = Counter()
    for base, flavor in CELL.findall(open(netlist).read()):
        if not PHYSICAL_ONLY.match(base):
            counts[flavor] += 1
    return counts


def thru_w_capacitance(liberty):
    """Largest input capacitance of a thru_w pin in a timing model, and the number of such pins."""
    text = open(liberty).read()
    largest = None
    count = 0
    for name, body in LIBERTY_PIN.findall(text):
        match = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
        if not match:
            raise SystemExit("target check: %s has no capacitance for %s" % (liberty, name))
        largest = max(largest or 0.0, float(match.group(1)))
        count += 1
    return largest, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", default="build/phys/2_scan_swap.def", help="DEF of the netlist entering global placement")
    parser.add_argument("--layout", default="build/phys/5_repair.def", help="placed or final routed DEF")
    parser.add_argument("--netlist", default="build/phys/5_repair.v", help="netlist of the same layout")
    parser.add_argument("--liberty", nargs="*", default=[], help="timing models of the same layout")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="the release's settings, then a derivative's, whose outline is then held")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in VT_FLAVORS]
    lefs += [os.path.join(platform, name + ".lef") for name in (floorplan.DATA_SRAM, floorplan.TAG_SRAM)]
    sizes = floorplan.read_lef_sizes(lefs)
    results = []

    # starting utilization, by the floorplan check's own measure
    start = floorplan.utilization(floorplan.Def(args.start), sizes)
    target = floorplan.TARGET_UTILIZATION
    tolerance = floorplan.UTILIZATION_TOLERANCE
    results.append(("starting utilization", "%.2f%%" % (100 * start),
                    "%.0f%% +- %.0f" % (100 * target, 100 * tolerance), abs(start - target) <= tolerance))

    # vt mix
    counts = vt_counts(args.netlist)
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    results.append(("SLVT share of cells", "%.2f%% (%d of %d)" % (100 * share, counts["SL"], cells),
                    "at most %.0f%%" % (100 * SLVT_LIMIT), cells > 0 and share <= SLVT_LIMIT))

    # outline, a derivative's own where its settings give one
    floorplan.read_settings(args.settings)
    layout = floorplan.Def(args.layout)
    ratio = layout.die[2] / layout.die[3]
    target = floorplan.ASPECT_RATIO
    tolerance = floorplan.ASPECT_TOLERANCE
    results.append(("die aspect ratio", "%.4f (%.3f x %.3f um)" % (ratio, layout.die[2], layout.die[3]),
                    "%.1f +- %.0f%%" % (target, 100 * tolerance), abs(ratio - target) <= tolerance * target))
    outline_fault = floorplan.check_outline(layout)
    results.append(("die outline on the routing grid", "%.3f x %.3f um" % (layout.die[2], layout.die[3]),
                    "%.3f x %.3f um" % floorplan.DIE_SIZE, not outline_fault))

    # through-bus pins, by the floorplan check, which also holds every pin to its side and layers
    before = len(floorplan.faults)
    floorplan.check_pins(layout, None)
    pin_faults = len(floorplan.faults) - before
    pairs = sum(1 for name in layout.pins if name.startswith("thru_w_"))
    results.append(("west and east through-bus pins", "%d pairs, %d faults" % (pairs, pin_faults),
                    "same offset and layer", pairs > 0 and pin_faults == 0))

    # the neighbour's thru_w pin within the load that the constraints give thru_e
    for liberty in args.liberty:
        largest, count = thru_w_capacitance(liberty)
        results.append(("thru_w pin load, %s" % os.path.basename(liberty),
                        "%d pins, at most %s fF" % (count, "--" if largest is None else "%.2f" % largest),
                        "at most %.1f fF" % THRU_E_LOAD, count == 272 and largest <= THRU_E_LOAD))

    widths = [max(len(row[column]) for row in results) for column in range(3)]
    for name, measured, limit, passed in results:
        print("%-*s  %-*s  %-*s  %s" % (widths[0], name, widths[1], measured, widths[2], limit,
                                        "pass" if passed else "FAIL"))
    missed = [name for name, _, _, passed in results if not passed]
    print("target check: %s" % ("FAIL, " + ", ".join(missed) if missed else "PASS"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
