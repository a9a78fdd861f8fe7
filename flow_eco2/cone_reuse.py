#!/usr/bin/env python3
"""Cone edits of a functional ECO on a routed database that already holds most of the new logic.

flow_eco/cone_diff.py takes the registers whose next state changed, and the new ones, and copies their whole fan-in
cones from the new netlist, back to registers, ports and macros. Where the start is a routed database, most of those
cones already exist in it: the next state of a new register reads the same set pointers, sweep conditions and
decodes that the routed logic computes. This script runs cone_diff.py, then walks each copied cone from its root
and stops at every net whose function over the shared leaves (registers, clock gates, macros, ports) equals a net of
the routed netlist, proven by a SAT sweep of their miter; such a net is read from the database, through the output
pin of its driver, and the copied cells behind it are dropped. The edits keep cone_diff's form, so that
flow_eco/netlist_edit.tcl makes them unchanged.
"""

import argparse
import importlib.util
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CONE_DIFF = os.path.join(HERE, "..", "flow_eco", "cone_diff.py")
_spec = importlib.util.spec_from_file_location("cone_diff", CONE_DIFF)
cone_diff = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cone_diff)

ROUTED_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
ROUTED_PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


class RoutedNetlist(cone_diff.Netlist):
    """The netlist that the layout flow writes (write_verilog): pins on the instance line, fill and taps with no
    pins, and assigns that join the scan outputs to their inner nets."""

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        header, body = text.split(");", 1)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = cone_diff.plain(name.strip())
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, pins_text in ROUTED_INSTANCE.findall(body):
            if master in ("input", "output", "wire", "assign", "module") or master.startswith(PHYSICAL_ONLY):
                continue
            pins = {}
            for pin, value in ROUTED_PIN.findall(pins_text):
                value = value.strip()
                if value.startswith("{"):
                    nets = [cone_diff.plain(net.strip()) for net in value[1:-1].split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif value:
                    pins[pin] = cone_diff.plain(value)
            self.cells[cone_diff.plain(name)] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in cone_diff.OUTPUT_PINS:
                    self.driver[net] = (name, pin)


def tcl_words(text):
    """Words of a Tcl list as cone_diff writes them: each word bare or in balanced braces."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def tcl(words):
    return " ".join("{" + word + "}" for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database that the edits patch")
    parser.add_argument("--prefix", default="", help="put before the names of the new netlist's cells and nets, so "
                        "that they never meet the names that an earlier ECO gave the database")
    parser.add_argument("--keep-unproven", default=None, metavar="PATTERN",
                        help="registers whose name matches keep their routed cones where the SAT sweep leaves their "
                        "next state unproven; the equivalence of the routed netlist with the RTL decides them")
    arguments = parser.parse_args()

    # the cones as cone_diff takes them
    os.makedirs(arguments.work, exist_ok=True)
    copied = os.path.join(arguments.work, "cone_diff_edits.tcl")
    result = subprocess.run([sys.executable, CONE_DIFF, "--old", arguments.old, "--new", arguments.new,
                             "--edits", copied, "--work", arguments.work, "--liberty", *arguments.liberty])
    if result.returncode != 0:
        return result.returncode

    registers, cells, outputs = [], {}, []
    order = []
    with open(copied) as handle:
        for line in handle:
            words = tcl_words(line.strip())
            if not words:
                continue
            if words[0] == "register":
                registers.append(words)
            elif words[0] == "cell":
                connections = tcl_words(words[3])
                pins = [(connections[i], connections[i + 1].split()) for i in range(0, len(connections), 2)]
                cells[words[1]] = (words[2], pins)
                order.append(words[1])
            elif words[0] == "output":
                outputs.append(words)
            else:
                raise SystemExit(f"cone_reuse: cannot read {line!r}")

    # Registers that no patch changes, but whose next state the sweep cannot prove equal (a line divider
    # synthesized in another structure), keep their routed cones, and only the cells that the remaining roots
    # reach are copied.
    if arguments.keep_unproven:
        pattern = re.compile(arguments.keep_unproven)
        kept_cones = [words for words in registers
                      if words[3].endswith("not proven equal by SAT") and pattern.search(words[1])]
        registers = [words for words in registers if words not in kept_cones]
        print(f"cone_reuse: {len(kept_cones)} registers matching {arguments.keep_unproven} keep their routed cones, "
              f"their next state unproven by the sweep")
        for words in kept_cones:
            print(f"cone_reuse: keep {words[1]}")
        output_of = {}
        for name, (master, pins) in cells.items():
            for pin, reference in pins:
                if pin in cone_diff.OUTPUT_PINS:
                    output_of[reference[1]] = name
        reached = set()
        pending = [words[5].split() for words in registers] + [words[2].split() for words in outputs]
        while pending:
            reference = pending.pop()
            if reference[0] != "net" or reference[1] not in output_of or output_of[reference[1]] in reached:
                continue
            name = output_of[reference[1]]
            reached.add(name)
            pending.extend(inner for pin, inner in cells[name][1] if pin not in cone_diff.OUTPUT_PINS)
        cells = {name: cells[name] for name in cells if name in reached}
        order = [name for name in order if name in reached]

    # nets that the copied cells drive
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, reference in pins:
            if pin in cone_diff.OUTPUT_PINS:
                driven[reference[1]] = name

    functions = cone_diff.read_functions(arguments.liberty)
    new = cone_diff.Netlist(arguments.new)
    routed = RoutedNetlist(arguments.routed)
    new_cones = cone_diff.Cones(new, functions)
    routed_cones = cone_diff.Cones(routed, functions)

    # every net of the routed database that a logic cell drives, by its function over the leaves; a delay cell
    # or a clock buffer is read only where nothing else gives the same function
    by_signature = {}
    for net, (cell, pin) in sorted(routed.driver.items()):
        if routed.kind(cell) != "logic":
            continue
        master = routed.cells[cell][0]
        try:
            signature = routed_cones.signature(net)
        except SystemExit:
            continue
        if signature in (0, cone_diff.MASK):
            continue
        rank = 1 if master.startswith(("HB", "BUFx12f", "BUFx16f")) or net.startswith("clknet") else 0
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    candidates = []
    for net in sorted(driven):
        signature = new_cones.signature(net)
        if signature in by_signature:
            candidates.append((net, by_signature[signature][1]))
    proof = os.path.join(arguments.work, "reuse")
    os.makedirs(proof, exist_ok=True)
    unproven = cone_diff.prove_equal(routed_cones, new_cones, [pair[1] for pair in candidates],
                                     [pair[0] for pair in candidates], proof) if candidates else set()
    reused = {candidates[index][0]: candidates[index][1] for index in range(len(candidates)) if index not in unproven}
    print(f"cone_reuse: {len(driven)} nets of the copied cones, {len(candidates)} match a routed net on patterns, "
          f"{len(reused)} proven equal by SAT")

    # the copied cones again, from their roots, stopping at the reused nets
    kept = set()
    read = set()

    def resolve(reference):
        if reference[0] != "net" or reference[1] not in driven:
            return reference
        net = reference[1]
        if net in reused:
            read.add(net)
            cell, pin = routed.driver[reused[net]]
            return ["gate", cell, pin]
        pending = [driven[net]]
        while pending:
            name = pending.pop()
            if name in kept:
                continue
            kept.add(name)
            for pin, inner in cells[name][1]:
                if pin not in cone_diff.OUTPUT_PINS and inner[0] == "net" and inner[1] in driven:
                    if inner[1] in reused:
                        continue
                    pending.append(driven[inner[1]])
        return reference

    for words in registers:
        words[5] = " ".join(resolve(words[5].split()))
    for words in outputs:
        words[2] = " ".join(resolve(words[2].split()))

    def connection(pin, reference):
        if pin in cone_diff.OUTPUT_PINS or reference[0] != "net" or reference[1] not in reused:
            return reference
        read.add(reference[1])
        cell, driver_pin = routed.driver[reused[reference[1]]]
        return ["gate", cell, driver_pin]

    def named(reference):
        if reference[0] == "net":
            return ["net", arguments.prefix + reference[1]]
        return reference

    with open(arguments.edits, "w") as out:
        for words in registers:
            words[5] = " ".join(named(words[5].split()))
            words[6] = arguments.prefix + words[6]
            out.write(tcl(words) + "\n")
        for name in order:
            if name not in kept:
                continue
            master, pins = cells[name]
            text = " ".join(f"{pin} {{{' '.join(named(connection(pin, reference)))}}}" for pin, reference in pins)
            out.write(tcl(["cell", arguments.prefix + name, master]) + " {" + text + "}\n")
        for words in outputs:
            words[2] = " ".join(named(words[2].split()))
            out.write(tcl(words) + "\n")

    print(f"cone_reuse: {len(kept)} of {len(cells)} cells copied, {len(read)} nets of the routed database read "
          f"in their place")
    for net in sorted(read):
        print(f"cone_reuse: read {reused[net]} for {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
