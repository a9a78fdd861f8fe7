#!/usr/bin/env python3
"""Summary of the ECO layout against the routed release layout."""

import argparse
import hashlib
import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Cells with master and place, and a digest of each net's wiring."""
    cells = {}
    wiring = {}
    section = None
    net = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    if not master.startswith(("FILLER", "TAPCELL")):
                        cells[name] = (master, (x, y, orientation))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    lines = []
                if net is not None:
                    if "ROUTED" in stripped or lines:
                        lines.append(stripped)
                    if stripped.endswith(";"):
                        wiring[net] = hashlib.sha1("\n".join(lines).encode()).hexdigest()
                        net = None
    return cells, wiring


def lines_of(path, prefix):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.startswith(prefix)]


def timing(path):
    figures = {}
    for line in lines_of(path, "timing:"):
        match = re.match(r"timing: (\w+) (SS|FF) setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps", line)
        if match:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)), float(match.group(5)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_cells, start_wiring = read_def(arguments.start)
    final_cells, final_wiring = read_def(arguments.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    new_nets = sorted(set(final_wiring) - set(start_wiring))
    changed_nets = sorted(net for net in set(final_wiring) & set(start_wiring) if final_wiring[net] != start_wiring[net])

    reports = arguments.reports
    out = []
    out.append("eco: registers taken")
    out.extend("  " + line[len("eco: register "):] for line in lines_of(f"{reports}/eco_1_netlist.rpt", "eco: register"))
    out.extend(lines_of(f"{reports}/eco_1_netlist.rpt", "eco: cells"))
    out.extend(lines_of(f"{reports}/eco_3_place.rpt", "eco:"))
    out.extend(lines_of(f"{reports}/eco_4_route.rpt", "eco:"))
    out.append(f"eco: against the release layout, cells added {len(added)}, removed {len(removed)}, "
               f"resized {len(resized)}, moved {len(moved)}")
    out.append(f"eco: against the release layout, nets rerouted {len(changed_nets)}, new nets {len(new_nets)}, "
               f"nets gone {len(set(start_wiring) - set(final_wiring))}")
    if removed:
        out.append("eco: removed " + " ".join(removed))
    if resized or moved:
        out.append("eco: resized or moved " + " ".join(resized + moved))

    out.append("")
    out.append(f"{'mode':6} {'corner':6} {'setup WNS before':>17} {'after':>8} {'hold WNS before':>16} {'after':>8}")
    for mode in ("func", "shift"):
        before = timing(f"{reports}/timing_start_{mode}.rpt")
        after = timing(f"{reports}/timing_final_{mode}.rpt")
        for corner in ("SS", "FF"):
            out.append(f"{mode:6} {corner:6} {before[corner][0]:17.1f} {after[corner][0]:8.1f} "
                       f"{before[corner][2]:16.1f} {after[corner][2]:8.1f}")
    out.append("")
    for mode in ("func", "shift"):
        out.extend(lines_of(f"{reports}/timing_final_{mode}.rpt", f"timing: {mode} patched"))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
