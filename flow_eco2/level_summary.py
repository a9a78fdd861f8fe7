#!/usr/bin/env python3
"""Summary of an ECO level: the ECO stages, the clock slew stage and the hold repair after them, against the routed
layout that the level starts from."""

import argparse
import importlib.util
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
_spec = importlib.util.spec_from_file_location("eco_summary", os.path.join(HERE, "..", "flow_eco", "summary.py"))
eco_summary = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(eco_summary)


def compare(start, final):
    start_cells, start_wiring = start
    final_cells, final_wiring = final
    common = set(start_cells) & set(final_cells)
    return {
        "added": sorted(set(final_cells) - set(start_cells)),
        "removed": sorted(set(start_cells) - set(final_cells)),
        "resized": sorted(name for name in common if start_cells[name][0] != final_cells[name][0]),
        "moved": sorted(name for name in common if start_cells[name][1] != final_cells[name][1]),
        "rerouted": sorted(net for net in set(final_wiring) & set(start_wiring)
                           if final_wiring[net] != start_wiring[net]),
        "new_nets": sorted(set(final_wiring) - set(start_wiring)),
        "gone_nets": sorted(set(start_wiring) - set(final_wiring)),
    }


def timing(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    for line in eco_summary.lines_of(path, "timing:"):
        match = re.match(r"timing: (\w+) (\w+) setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps", line)
        if match:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(5)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--start", required=True, help="final DEF of the level the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO stages")
    parser.add_argument("--slew", required=True, help="DEF after the clock slew stage")
    parser.add_argument("--final", required=True, help="DEF after the hold repair")
    parser.add_argument("--eco-reports", required=True, help="reports of the ECO stages")
    parser.add_argument("--hold-reports", required=True, help="reports of the hold repair and its timing")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = eco_summary.read_def(arguments.start)
    eco = eco_summary.read_def(arguments.eco)
    slew = eco_summary.read_def(arguments.slew)
    final = eco_summary.read_def(arguments.final)
    at_eco = compare(start, eco)
    at_slew = compare(start, slew)
    at_final = compare(start, final)
    slew_cells = sorted(set(slew[0]) - set(eco[0]))
    hold_cells = sorted(set(final[0]) - set(slew[0]))

    out = [f"{arguments.name}: ECO stages, then clock slew stage and hold repair, against {arguments.start}"]
    cone_log = os.path.join(arguments.eco_reports, "..", "logs", "cone_diff.log")
    if os.path.exists(cone_log):
        out.extend(line for line in eco_summary.lines_of(cone_log, "cone_")
                   if not line.startswith(("cone_diff: take ", "cone_reuse: read ")))
    out.extend(eco_summary.lines_of(os.path.join(arguments.eco_reports, "eco_1_netlist.rpt"), "eco: cells"))
    scan_log = os.path.join(arguments.eco_reports, "..", "logs", "eco_2_scan.log")
    if os.path.exists(scan_log):
        out.extend(eco_summary.lines_of(scan_log, "eco: scan links") + eco_summary.lines_of(scan_log, "eco: drive repair"))
    out.extend(eco_summary.lines_of(os.path.join(arguments.eco_reports, "eco_3_place.rpt"), "eco:"))
    out.extend(eco_summary.lines_of(os.path.join(arguments.eco_reports, "eco_4_route.rpt"), "eco:"))
    slew_lines = [line for line in eco_summary.lines_of(os.path.join(arguments.hold_reports, "9_clock_slew.rpt"),
                                                        "clock slew: ") if re.match(r"clock slew: \d", line)]
    if len(slew_lines) != 2:
        raise SystemExit(f"level_summary: {len(slew_lines)} summary lines in the clock slew report, 2 expected")
    out.extend(slew_lines)
    out.extend(eco_summary.lines_of(os.path.join(arguments.hold_reports, "10_hold_eco.rpt"), "hold eco:"))
    for stage, figures in (("after the ECO stages", at_eco), ("after the clock slew stage", at_slew),
                           ("after the hold repair", at_final)):
        out.append(f"{arguments.name}: {stage}, cells added {len(figures['added'])}, removed {len(figures['removed'])}, "
                   f"resized {len(figures['resized'])}, moved {len(figures['moved'])}; nets rerouted "
                   f"{len(figures['rerouted'])}, new nets {len(figures['new_nets'])}, nets gone "
                   f"{len(figures['gone_nets'])}")
    out.append(f"{arguments.name}: the clock slew stage added {len(slew_cells)} cells, the hold repair {len(hold_cells)}")
    if at_final["removed"]:
        out.append(f"{arguments.name}: removed " + " ".join(at_final["removed"]))
    if at_final["resized"]:
        out.append(f"{arguments.name}: resized " + " ".join(at_final["resized"]))
    if at_final["moved"]:
        out.append(f"{arguments.name}: moved " + " ".join(at_final["moved"]))

    out.append("")
    out.append(f"{'mode':6} {'corner':6} {'setup start':>12} {'ECO':>8} {'hold eco':>9} "
               f"{'hold start':>11} {'ECO':>8} {'hold eco':>9}")
    for mode in ("func", "shift"):
        before = timing(os.path.join(arguments.eco_reports, f"timing_start_{mode}.rpt"))
        after_eco = timing(os.path.join(arguments.eco_reports, f"timing_final_{mode}.rpt"))
        after_hold = timing(os.path.join(arguments.hold_reports, f"timing_final_{mode}.rpt"))
        for corner in sorted(set(before) | set(after_hold), key=lambda name: ("SS", "TT", "FF").index(name)):
            row = [before.get(corner), after_eco.get(corner), after_hold.get(corner)]
            setup = [f"{figure[0]:.1f}" if figure else "-" for figure in row]
            hold = [f"{figure[1]:.1f}" if figure else "-" for figure in row]
            out.append(f"{mode:6} {corner:6} {setup[0]:>12} {setup[1]:>8} {setup[2]:>9} "
                       f"{hold[0]:>11} {hold[1]:>8} {hold[2]:>9}")
    out.append("")
    for mode in ("func", "shift"):
        out.extend(eco_summary.lines_of(os.path.join(arguments.hold_reports, f"timing_final_{mode}.rpt"),
                                        f"timing: {mode} patched"))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
